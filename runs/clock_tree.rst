==================================
Run record: clock tree skew of clk
==================================

1. Result
=========

The clock tree of clk spread its 10,526 register clock pins from 4.21 to
6.03 ns at ss, and the registers on port paths lay 0.30 ns before to 0.44 ns
after the mean. With the skew trim of trial Q2 the same pins arrive between
4.75 and 5.01 ns on the clock-tree database, the port registers lie within
0.10 ns of the mean, no clock pin is over 0.15 ns of slew at tt, the hold
repair of the stage inserts 199 buffers instead of 783, and shift-mode setup
at ss after the scan repair improves from -2.57 to -1.95 ns.

The balance did not survive global routing. Single branches of Q2's tree
took up to 2 ns longer on the global routes than in the placement estimate,
hold still missed by 0.53 ns at ss and 0.45 ns at ff after the repair
there, and setup ended at -2.22 ns against -1.79 ns for Q0's tree at the
same global-route settings (run R10). The first global route overflowed in
fewer gcells (172 against 359), the route after the repairs in more (2,169
against 1,780). The trim is therefore in ``flow/cts.tcl`` behind the setting ``CLOCK_TRIM``,
which is 0, and the flow builds Q0's tree.

All trials start from the same detailed placement, rebuilt at four threads
from the flow of commit c872e55. Q0's clock-tree stage at four threads
reproduced the seven-thread run of G13 to the last digit, so Q0's figures
after the scan repair are those of G13's reports, and its figures on the
global routes are those of R10, which routed the same database at the
settings of commit c872e55 (Run record: estimates, global route and route
R8, section 10).

2. Cause
========

The tree builder splits clk into a tree for the 143 clock gates and a
register tree for the 5,706 free registers, gives each gate's registers a
small tree of their own, and then chains buffers in front of the branches
that it estimates early:

.. code-block:: text

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
   [INFO CTS-0101]  Average sink wire length 3025.80 um
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 48 delay buffers

The estimate is taken before the root buffer, the trunk repeaters and the
legalizer. The spread of Q0's register arrivals at ss was measured after
each later step of ``flow/cts.tcl``, as given below.

==========================================  ==============  ===========
Step                                        Arrival (ns)    Spread (ns)
==========================================  ==============  ===========
Tree built, SRAM pins joined                5.78 to 7.07    1.29
Root buffer at the port                     3.86 to 5.15    1.29
``repair_clock_nets -max_wire_length 500``  4.37 to 5.73    1.35
Legalized                                   4.24 to 6.05    1.81
==========================================  ==============  ===========

``repair_clock_nets`` puts repeaters on every clock net over 500 um, not
only on the trunk (34 buffers in 25 nets), and each adds about 0.4 ns to
the branches below it. The latest register of Q0
(``u_canceller.data[275]_reg``, 6.03 ns) sits behind two of them, and the
legalizer moved one clock buffer by 208 um. The gated registers spread over
the whole range, because the delay chains left their branches between 10
and 16 stages deep, against 13 for the free ones. The table below gives
Q0's arrivals at ss by depth, counting the buffers and repeaters from the
port to the register and leaving the clock gate out.

======  ===============  ==================  ===============  ==================
Depth   Gated registers  Gated arrival (ns)  Free registers   Free arrival (ns)
======  ===============  ==================  ===============  ==================
10      68               4.21 to 4.38        0                n/a
11      529              4.37 to 4.56        0                n/a
12      439              4.43 to 4.96        1                4.76
13      1,768            4.55 to 5.37        5,250            4.78 to 5.26
14      1,623            5.03 to 5.46        454              5.20 to 5.55
15      378              5.11 to 5.66        1                6.03
16      15               5.74                0                n/a
======  ===============  ==================  ===============  ==================

Within one gate the registers lay within 0.02 ns of each other (median),
but the gates' means ranged from 4.36 ns (``u_detector._2840_``, the
multiplier registers) to 5.74 ns (the ring sample side's ``point_next``
registers). The SRAM clock pins, joined to the nearest register leaf after
the tree, lay between 4.44 and 5.49 ns and are not a cause.

Clock-pin slew over 0.15 ns at tt came from nets that the tree builder
stops dividing at fifteen sinks however wide they are. The leaf nets of the
small gate trees spanned up to 480 um, and the gate of ``u_fit.u_template``
at drive 2 gave its SRAM clock pin 0.163 ns.

3. Skew trim
============

With ``CLOCK_TRIM=1``, ``flow/cts.tcl`` makes the following changes.

* The tree builder's delay chains (``delaybuf_*``, 53 buffers) are taken
  out after the tree is built. ``-balance_levels``, which does nothing in
  this release, is left out in both settings.
* ``repair_clock_nets -max_wire_length 500`` is replaced by repeaters on the
  trunk only, one every 800 um where a load of the root buffer lies over
  1 mm away (two for clk).
* Leaf nets whose sinks and driver span over 250 um get a buffer per group
  of sinks within 250 um (61 buffers).
* The four SRAM clock gates are taken at drive 4.
* The trim times the finished, legalized tree at ss and puts delay cells
  (``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s15_2``,
  ``clkbuf_2``) in front of every branch or gate whose latest register is
  early, top down, and a ``clkbuf_8`` in front of early leaf groups, until
  every register lies within one cell of the latest register of the first
  round. It runs for clk and ring_clk, and once more after the legalizer.

The trim of Q2 logged, for clk:

.. code-block:: text

   trim clk      round 1: target 4.993 ns, latest 4.993 ns, 69 delay cells
   trim clk      round 2: target 4.993 ns, latest 4.941 ns, 187 delay cells
   trim clk      round 3: target 4.993 ns, latest 4.994 ns, 150 delay cells
   trim clk      round 4: target 4.993 ns, latest 5.016 ns, 55 delay cells
   trim clk      round 5: target 4.993 ns, latest 5.023 ns, 14 delay cells
   trim clk      round 6: target 4.993 ns, latest 5.023 ns, 1 delay cells

Trial Q1 had the trunk repeaters (one every 450 um), the leaf buffers and
the trim, but kept the tree builder's chains. Its chained gate branches set
the trim's target at 5.84 ns, so the mean arrival rose to 5.73 ns, and both
functional setup after the tree and shift setup came out worse than Q0's.
Taking the chains out brought the target down to 4.99 ns.

4. Trials
=========

The figures of each trial are given below. Arrivals are the latest
arrivals at ss of the register clock pins of clk on the clock-tree database.
Skew is ``report_clock_latency``'s at ss, which sets the early arrival of
the first register against the late arrival of the last. Setup and hold are
the functional worst slacks at ss and ff after each stage's repair, and
shift setup is the shift-mode worst slack at ss after ``scan_repair``.

=========================================  ================  ================  ================
Figure                                     Q0 (c872e55)      Q1                Q2
=========================================  ================  ================  ================
Register arrival at ss (ns)                4.21 to 6.03      5.59 to 5.85      4.75 to 5.01
Arrival spread at ss (ns)                  1.82              0.26              0.25
Mean arrival at ss (ns)                    5.05              5.73              4.88
Port registers from the mean (ns)          -0.30 to +0.44    -0.11 to +0.10    -0.09 to +0.10
ring_clk arrival spread at ss (ns)         0.30              not measured      0.26
Skew, ``report_clock_latency`` (ns)        2.22              0.79              0.71
Clock pins over 0.15 ns at tt              35                not measured      0
Setup after the tree, ss (ns)              -0.019            -0.240            -0.080
Hold after the tree, ff (ns)               0.042             0.041             0.046
Hold buffers, clock-tree stage             783               391               199
Shift setup at ss (ns)                     -2.573            -2.828            -1.948
Shift setup TNS at ss (ns)                 -12,894           -11,748           -7,996
Hold buffers, scan repair                  30                25                21
Setup on the global routes, ss (ns)        -1.790            not run           -2.216
Setup TNS on the global routes (ns)        -58.9             not run           -144.3
Hold on the global routes, ss and ff (ns)  0.000, -0.060     not run           -0.530, -0.447
Hold buffers, global route                 not recorded      not run           70
Overflow, first global route               359               not run           172
Overflow after the repairs                 1,780             not run           2,169
Cells added to the tree by the flow        87                560               580
=========================================  ================  ================  ================

The last row counts the tree builder's delay chains, repeaters, leaf
buffers and trim cells. Before the repair on the global routes Q2 read
-14.88 ns of setup and -1.54 ns of hold at ss, against -10.68 and -1.06 ns
for Q0's tree in R10. Its worst hold path after the repair shows where the balance went.
On the capture side, two stages of the gate tree took 3.6 ns:

.. code-block:: text

   2.05    5.49 ^ clkbuf_leaf_18_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.61    6.10 ^ u_detector._2840_/GCLK (sky130_fd_sc_hd__sdlclkp_2)
   0.52    6.61 ^ clkbuf_0__11825_/X (sky130_fd_sc_hd__clkbuf_16)
   1.58    8.19 ^ clktrim_176_buffer1582/X (sky130_fd_sc_hd__clkbuf_2)
          -0.53   slack (VIOLATED)

The placement estimate takes every clock wire on met4 (``flow/rc.tcl``),
while the global router routes clock nets on met1 to met4 and round the
congested centre channel. The gate tree's leaf nets, which the tree builder
lets span up to 1,366 um, and the trim's weak ``clkbuf_2`` cells suffer
most. The worst functional setup path after the tree is the same in all
three trials, from ``u_tracker.unit_slot`` or ``u_tracker.unit_step`` to
``u_tracker.offset_large_reg`` through 12 ns of logic.

5. Not checked
==============

The arrivals by group, the port-register offsets and the slew at tt were
measured in separate sessions on the stage databases, the slew with the tt
library and the slow corner's wire estimates. The flow's own report gives
only each clock's arrival range (``cts_timing.txt``). Q0's figures after the
scan repair are those of G13 and on the global routes those of R10, both at
seven threads; their reports do not give the hold buffers of the
global-route stage. Q1 was not
taken to global routing. No detailed route, extraction or sign-off was run
on any trial. Routing the clock nets on met3 and met4 only, or with a
non-default rule, which might keep the trim's balance on the global routes,
was not tried. Shift-mode setup still misses at ss at the test enable of
the ring's clock gates (``u_ring.u_node._1983_/SCE``), whose budget in the
shift SDC is taken from clk's mean arrival while the gates are clocked by
ring_clk.
