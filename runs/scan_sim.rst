==========================================
Run record: scan shift and four-state runs
==========================================

1. Scan shift
=============

``make scan-sim`` wrote the netlist of the placed base database (run P5 of the
base placement) and simulated it in Icarus with the kit's cell models (flops
with a 1 ns unit delay) and the SRAM models. Both clocks ran at 50 ns with
``test_mode`` high. The run took about 6.5 minutes.

.. code-block:: text

   scan flops in netlist 11542, in chains 11542
   flush: 0 errors
   capture on clk: 0 errors
   capture on ring_clk: 0 errors
   reset after test mode: 0 errors
   chain 0: length 1100, 2476 bits compared   (chains 1-7: 1494/1493/1494/1494/1494/1479/1494)
   SCAN PASS

A random pattern was shifted through all eight chains and compared at every
``scan_out`` after exactly each chain's length. After one capture that pulsed
only ``clk``, chain 0 (``ring_clk``) shifted out its loaded pattern unchanged,
and after one that pulsed only ``ring_clk``, chains 1 to 7 did. After
``test_mode`` fell, both resets were held for their minimum length, and
``ring_out_valid``, ``ev_valid`` and ``ch_valid`` stayed 0 during and after the
release.

``make scan-sim-bad`` swaps the scan inputs of two flops in a copy of the
netlist, and the simulation refused it at the flush (74 errors).

2. Four-state reset check
=========================

``make xcheck`` runs the RTL in Icarus with the sample, ring and scan data
inputs left unknown, holds both resets for their minimum length and checks
every control output afterwards.

.. code-block:: text

   2266 samples after release over 2000 clk cycles, 0 with X or Z
   XCHECK PASS

``make xcheck-bad`` removes the reset of ``ev_valid`` in a copy of the RTL,
and the check refused it.

3. Not checked
==============

The values captured in the clocked domain are not compared with a model, the
flop order of each chain is not compared with the database, and the run
does not time the race between the two clocks that the capture rule avoids.
The scan simulation is not part of CI, because it needs the placed database.
