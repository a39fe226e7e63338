=====================================================
Run record: first full sign-off run of the base block
=====================================================

1. Result
=========

The first full ``signoff`` run judged the routed base outline of run R5
(runs/route_base.rst), which ends after pass 8 of detailed routing with
6,779 router violations. It ran both modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 from commit 0739994 with

.. code-block:: text

   make gds BUILD=build/route8 ROUTE_ITERATIONS=8 ROUTE_THREADS=8 ECO_REPAIR=0
   signoff run signoff/gurla_rfi.toml -D build=build/route8 --record

The first run, with ``--record``, wrote runs/signoff.csv and ended in
SIGNOFF FAIL. Thirteen of its failures said only that a row of
signoff/pending had nothing left to fail (gatesim, equiv, structure,
crossings, placement, macros, grid, power, ir, corners, parasitics, goals
and record), so those rows were removed and the other rows given this run's
figures. The run was then repeated without ``--record`` on the same database,
with signoff/pending as it now stands:

.. code-block:: text

   SIGNOFF OPEN gurla_rfi (not signed off): 22 passed; open: rtl, routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The table gives every check that did not pass, with the command's own
figure. Both runs gave the same figures.

===========  =======  ==============================================================================
Check        Status   The command's figure
===========  =======  ==============================================================================
routing      open     1 via cut short, 22 mcon and 2 via cut spacing, 1,459 met1, 508 met2 and 139
                      met3 spacing, 2,994 met1, 1,123 met2, 146 met3 and 31 met4 shorts; 1,656
                      shorts between nets
antenna      open     994 nets break an antenna rule, worst ratio 618.8 against 400 at
                      ``u_capture.u_cap_v.u_sram/wmask0[2]``
lvs          open     147 shorts, among them VPWR with VGND
drc          open     10 rules broken: m1.2 1,066, m2.2 348, m3.2 88, m1.7 39, ct.2 27, m1.1 26,
                      m2.7 22, npc.2 7, m2.1 4, via.2 2
slack        open     func setup -7.243 ns at ss (1,184 of 23,787 endpoints), hold -0.602 ns at
                      ss, -0.376 ns at tt, -0.175 ns at ff; shift setup -4.486 ns at ss and
                      -0.263 ns at tt
electrical   open     13,516 pins over the 1.5 ns slew limit at ss (worst 6.096 ns at
                      ``u_fit.u_model.u_sram/din0[6]``), 1,960 over their capacitance
clocks       open     clock pin slew 477.78 ps at tt against 150 (243 pins), port skew
                      1.698 ns against 1.5 in shift at ss (11 port registers)
rtl          open     1 output, 355 of 11,719 registers and 18 macro inputs unpaired
                      (runs/rtl_check.rst)
===========  =======  ==============================================================================

The checks lock, design, size, bench, coverage, mutants, gatesim, equiv,
structure, crossings, constrained, exceptions, sdc, placement, macros, grid,
parasitics, corners, power, ir, goals and record passed, and frozen,
rebuilt, levels and faults had nothing to judge. Power from the workload
run on the final netlist is 81.5 mW at tt, and the static drop is 0.38% on VPWR and
0.32% on VGND, each rail fed only at its met5 pin shapes on the west and
east edges (82 on VPWR, 84 on VGND), against a limit of 3%. The
command's figures line:

.. code-block:: text

   figures: bench_latency_cycles=1040 bench_samples_per_cycle=1 bench_pulse_spacing_cycles=1300
   synth_cells=55349 die_area_um2=3.5488e+06 core_area_um2=3.4696e+06 cell_area_um2=7.0684e+05
   wire_length_um=4.0629e+06 power_mw=81.499 period_ns=13.333 setup_slack_ns=-7.2431
   hold_slack_ns=-0.6015 timed_endpoints=68431 exceptions=13 excepted_endpoints=9548
   max_delays_ns=13.333

2. The project's own scripts
============================

Each of the project's scripts in ``make signoff`` ran on the same database,
as its own make target with the same build folder, beside the sign-off run:

=========================  ======  ==============================================================
Target                     Result  Lines
=========================  ======  ==============================================================
``clock-report``           fails   clock-pin slew 1.759 ns at ``clkbuf_0_clk/A`` at ss (limit 1.5)
``clock-report-bad``       passes  refused the copy with a 0.05 ns limit
``scan-sim``               passes  all eight chains shifted and captured (``SCAN PASS``)
``scan-sim-bad``           passes  refused the netlist with two scan inputs swapped
``xcheck``                 passes  2,266 samples after reset, none X or Z (``XCHECK PASS``)
``xcheck-bad``             passes  refused the RTL with ``ev_valid`` out of reset
``views``                  passes  GDS, LEF, Liberty and SPEF at ss and ff, netlist and SDC
=========================  ======  ==============================================================

The clock report gives, with the routed parasitics:

.. code-block:: text

   clk      func   ss  sinks 10568 insertion  5.224 to  7.543 ns, mean  5.816 ns, skew  2.320 ns
   ring_clk func   ss  sinks  1100 insertion  2.288 to  2.558 ns, mean  2.435 ns, skew  0.270 ns
   clock pins func   ss  13195 pins, worst slew  1.759 ns at clkbuf_0_clk/A, limit 1.500 ns, 2 over
   clk      func   ff  sinks 10568 insertion  1.852 to  2.645 ns, mean  2.087 ns, skew  0.794 ns
   ring_clk func   ff  sinks  1100 insertion  0.834 to  0.946 ns, mean  0.893 ns, skew  0.112 ns
   clock pins func   ff  13195 pins, worst slew  0.803 ns at clkbuf_0_clk/A, limit 1.500 ns, 0 over

Shift mode gives the same figures, since both modes time the same trees.

3. Diagnosis
============

The misses follow from the unfinished route. The router left 6,779
violations, most of them met1 shorts and spacing in the crowded spots that
the global route showed, and its detours lengthen the clock trunk and many
signal nets: the clock's insertion at ss grew from 3.3 ns after the tree to
5.8 ns, its skew to 2.3 ns, and 13,516 pins break the 1.5 ns slew limit at
ss. The setup miss of -7.24 ns at ss and the clock skew come from those
wires, not from the logic, which met setup on the global routes. The
antenna rounds were left out with that many violations, so 994 nets break
the antenna rule, most of them on the SRAM inputs, whose copies of the LEF
give each pin a gate area. No ECO was run (``ECO_REPAIR=0``) for the same
reason.

The next pass must finish detailed routing to zero violations. R4 showed
that the count falls to about 6,000 in nine passes and then by a sixth or
less a pass at up to 18 minutes each, so the route needs less met1 demand
first: a placement with more room where the cells crowd, which lets global
routing hold back more of met1.

4. Not checked
==============

The run judged a database that is known to be unroutable as it stands, so
its timing, slew and clock figures describe the detours rather than the
design. The typical corner is timed by the command alone; the project's own
reports cover ss and ff. ``make signoff`` itself was not run as one target:
its parts ran as listed above on the build folder of run R5.
