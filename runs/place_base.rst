=====================================================
Run record: placement of the base outline at 43%
=====================================================

1. Result
=========

The scan-inserted netlist of 53,757 cells (``FIT_WIDTH`` 12) was placed in a
3034.2 x 1153.3 um die at 42.94% utilization. After repair, setup and hold
are met in both modes at ss_100C_1v60 and ff_n40C_1v95 with placement
parasitics, ideal clocks, 5% derates and 0.4 ns of setup uncertainty. Global
routing of the placement overflows, so the floorplan is not ready for
detailed routing. The figures below come from ``make reports`` at commit
aca69f2 (RTL at f61505e).

.. code-block:: text

   func   ss  worst slack setup    0.474 ns, hold    0.272 ns
   func   ff  worst slack setup    5.291 ns, hold    0.042 ns
   shift  ss  worst slack setup    0.656 ns, hold    0.272 ns
   shift  ff  worst slack setup    2.883 ns, hold    0.042 ns
   region       area_mm2 rows_mm2   cells  cells_um2  density with_taps
   input_strip     0.155    0.141    3360      46824    33.2%     35.0%
   north_gaps      0.121    0.111    4151      43079    38.9%     40.4%
   centre          0.702    0.673   35631     438258    65.1%     66.8%
   south_logic     0.389    0.363   14911     167333    46.1%     47.7%
   Total           875394        633477           72.36%    15 / 25 / 50376

The worst functional path runs from ``u_fit.u_vector.slice_im`` through a
chain of eight ``or3`` cells (12.0 ns of 13.33 ns), and the worst shift path is
the ``scan_en`` tree (0.66 ns to spare).

2. Runs that decided the flow
=============================

The runs are listed in the table below in order. Each changed one cause.

====  ==============================================  ==========  ==========  ==========  ========
Run   Change                                          func ss     shift ss    Overflow    Centre
====  ==============================================  ==========  ==========  ==========  ========
P1    First placement, ``map`` netlist, width 16      +1.979      -235.7      49,234      52.8%
P2    ``&nf`` netlist, width 12, no timing repair     -4.338      -15.85      18,968      57.5%
P3    Setup repair after placement                    -0.011      -15.85      18,906      57.6%
P4    Ring node input paths, fanout limit of 24       +0.087      -4.791      20,548      57.4%
P5    Gain-based electrical repair                    +0.474      +0.656      50,376      65.1%
====  ==============================================  ==========  ==========  ==========  ========

P1 had no repair at all, so its slack is that of unbuffered logic, and the
shift mode failed by 236 ns on unbuffered high-fanout nets; its paths were not
analysed further. P2 shows the buffer
chains that ABC leaves on high-fanout selects (six ``clkbuf_1`` in series on
``u_tracker.unit_slot``); setup repair removed them in P3. In P3 the shift mode
failed by 15.85 ns because ``repair_design`` had strung ``scan_en`` through
twenty ``buf_16`` in series. P4 limited fanout to 24, which left a tree of
weak buffers 4.8 ns late, and showed that ``ring_in_valid`` reached
``ring_out_data`` through 7 ns of logic. The ring node was changed to choose
its output byte from registered state. P5 builds fanout trees by gain, which
meets both modes but adds 5,231 buffers, raises the centre channel from 57%
to 65% and more than doubles the overflow.

3. Congestion
=============

The congestion picture (``gurla_rfi_congestion.png``) shows three hot spots.
The west end between the die edge and ``u_template`` holds the ring node and
every chain end. The north-row gap between ``u_dly_h1`` and ``u_dly_v0``
carries the 40-bit sample buses and holds the tracker. The centre channel west
of ``u_cap_h`` collects the wiring to the template store and the capture
buffers. About half of the overflowing cells lie over macros, where the router
has no capacity below met4. Two floorplan changes were tried on P5 and judged at global route, as the
table below shows. A lower placement density spread cells into the 51 um
input strip, which rose to 55% and became a new hot spot. Widening the
north-row gap to 300 um and the west end to 250 um made the core wider and
the centre channel lower, and the overflow grew again.

====  ====================================================  ==========  ==========
Run   Change from P5                                        func ss     Overflow
====  ====================================================  ==========  ==========
F1    Placement density 0.50 instead of 0.60                +0.199      66,138
F2    F1, north-row gap 300 um, south row west end 250 um   +0.111      75,899
====  ====================================================  ==========  ==========

Neither run reduced the demand, which comes from long connections rather
than local density: the configuration registers fan out from the ring node
at the west end to every unit, and the placer mixes the units over the whole
centre channel instead of keeping them in the regions of the plan. The next
floorplan must place each unit in its region (detector in the input strip,
tracker in the north-row gap, fit engine in the south region, canceller and
projection in the centre channel), bring the configuration copy close to its
users, and cap the buffering that gain repair adds outside the high-fanout
nets. F1 and F2 were not kept.

4. Paths that the plan names
============================

``make paths`` reports the worst setup slack at ss into the groups below
(functional mode, placement parasitics, ideal clocks). The SRAM reads start
at the falling edge and rest on the macros' typical-only Liberty with a 10%
derate, so their figures are estimates.

==========================================================  =============
Group                                                       Slack (ns)
==========================================================  =============
Delay-line reads, port 1 (u_dly_h0, h1, v0, v1)             4.97 to 5.39
Capture reads, port 0 (u_cap_h, u_cap_v)                    5.43
Model and template reads, port 0 (u_model, u_template)      5.09, 5.33
SRAM address pins, from their pin registers                 9.93 to 11.37
Projection accumulators, one-cycle loops (6)                4.92 to 6.05
Projection multipliers, partial-product stage               3.18 to 3.89
Projection multipliers, product stage                       5.84 to 6.48
Canceller multipliers, partial-product stage                1.93 to 2.11
Canceller multipliers, product stage                        5.50 to 6.23
==========================================================  =============

5. Not checked
==============

The clock tree and global route stages ran only as a trial (run record of the
clock tree trial). No detailed routing, extraction, DRC, LVS, power or IR
analysis was run on this placement.
