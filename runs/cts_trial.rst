==========================================================
Run record: clock tree and global route trial on the base
==========================================================

1. Result
=========

``flow/cts.tcl`` and ``flow/global_route.tcl`` were run once on a copy of an
earlier base placement (func ss -0.088 ns before the tree, overflow 21,016 at
placement). The tree and its repair met setup and hold at both corners.
Global routing overflowed, so the stage stopped before detailed routing, as it
is written to do.

.. code-block:: text

   repaired   ss  worst slack setup    0.119 ns, hold    0.301 ns
   repaired   ff  worst slack setup    4.754 ns, hold    0.050 ns
   [INFO RSZ-0032] Inserted 215 hold buffers.
   met1 5725, met2 14431, met3 2943, met4 4623 overflow
   Total           868830        539688           62.12%    12 / 21 / 27722

The clock latencies are given in the table below.

==============  =======================  ==========
Clock, corner   Latency (ns)             Skew (ns)
==============  =======================  ==========
clk, ss         2.46 to 3.26             0.81
clk, ff         0.96 to 1.28             0.31
ring_clk, ss    1.68 to 2.03             0.35
ring_clk, ff    0.63 to 0.77             0.14
==============  =======================  ==========

2. Diagnosis
============

The SRAM clock pins are taken off the clock net before the tree is built and
joined to the nearest register leaf afterwards, so they arrive at 2.38 to
3.08 ns at ss against 2.59 to 3.11 ns for the registers. The tree builder
places the 142 clock gates on a separate tree. A ``clkbuf_16`` at each clock
port on the west edge drives the tree roots. With 30 congestion iterations the
global route ended worse (42,758) after 11 minutes, so the stage uses 10.

Of the 27,722 overflowing cells, 54% lie inside the SRAM outlines. The cause
is the floorplan (run record of the base placement), not the tree.

3. Not checked
==============

The shift mode was not timed after the tree. Slew at the tied ``wmask0`` and
at some ``din0`` pins of the SRAMs was up to 2.75 ns against the 0.5 ns of the
flow's Liberty copy, already at placement. No detailed routing was run.
