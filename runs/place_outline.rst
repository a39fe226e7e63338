================================================
Run record: outline at 2.93:1 and placement
================================================

1. Result
=========

The base outline was brought from 2.64:1 to 2.93:1 at the same 43%, and the
placement taken from run J's 200 overflowing global-route cells to 68 (trial
O16), with setup met at ss and shift-mode setup at -0.082 ns after repair.
Every trial below started from the netlist of commit f8f4ff9 (55,357 cells,
633,407 um2 entering the floorplan), ran in a build folder of its own on
seven threads from a copy of the scripts, and was judged at the global route
after the repair on the global routes, with the adjustments of run J (0.15,
0.15, 0.1 and 0.1 on met1 to met4). The settings of O16 are those of commit
433907e. Trials O17 and O18 repeat O16 on the netlist whose register arrays
keep their names (runs/rtl_check.rst).

The outline keeps its area, so the height shrinks as the width grows. The
centre channel, which holds most of the logic, is the dimension that binds:
at 3.0:1 with run J's density caps and a 45 um input strip it was 170 um
tall and the global route overflowed in 4,350 cells (O1). The trials show
three causes, each removed by one change.

* Density caps. The caps hold rows back from the global placer, which then
  places the rest at a uniform density of its own. With the narrower channel
  that density rose to 0.72 (O1) and 0.67 (O3). Without caps and at a
  target of 0.62 the overflow fell to about 1,000 (O2).
* Cells out of their place. At a target of 0.58 the placer spread the fit
  engine's projection into the input strip above ``u_dly_v1`` and the fit
  vector unit into the tracker's gap (O5), and 2,273 of the overflowing cells
  lay over the north macros, where the router has no capacity at all. The
  input strip, which held 11 to 18% of its rows in cells at global placement,
  was therefore cut from a 45 um setting to 21 um (27 um between the north
  row and the core edge), which gave the centre channel 211 um.
* The hot spot above ``u_template``. With the wide north-row gap between the
  polarizations, the tracker and the ring's sample side met in the centre
  channel above ``u_template``, where the slot tables (``cfg_slot_pri``,
  ``cfg_slot_dwell``, ``cfg_track_tol``, ``cfg_slot_rot``) and the template
  write data crossed it. Moving the wide gap west, between ``u_dly_h0`` and
  ``u_dly_h1``, took O8's 882 overflowing cells to 278 (O10).

2. Trials
=========

The table below gives each trial's change, the global placer's density,
the height of the centre channel, the overflow after the repair on the
global routes (before it in parentheses), setup at ss and hold at ff on the
global routes after repair, and shift-mode setup at ss after its repair.

=====  ===============================================  =======  =======  ==============  =========  ========  =========
Trial  Change                                           Placer   Channel  Overflow        Setup ss   Hold ff   Shift ss
                                                        density  (um)                     (ns)       (ns)      (ns)
=====  ===============================================  =======  =======  ==============  =========  ========  =========
O1     3.0:1, run J's caps, pin-edge keep-outs, scan    0.72     170.0    4,350 (4,555)   -0.246     -0.038    -0.486
       lanes
O2     2.9:1, no caps, target 0.62, 55 um strip         0.62     176.9    1,036 (1,035)   0.000      0.000     -0.374
O3     O2 with run J's caps, strip cap 75%              0.67     176.9    4,611 (4,524)   -0.077     -0.196    -0.645
O4     2.93:1, routability-driven placement             0.71     170.0    5,780 (5,741)   -0.401     -0.010    -1.037
O5     2.93:1, target 0.58                              0.58     170.0    3,592 (3,315)   -3.677     -0.048    -1.256
O6     O5 at 0.66, strip setting 49 um                  0.66     176.9    917 (866)       -0.134     0.000     -0.826
O7     unit fences (input side, tracker)                (1)      176.9    stopped         n/a        n/a       n/a
O8     O6, strip setting 42 um, south margin 5 um       0.66     190.7    882 (895)       -0.216     0.000     -0.583
O9     O8 at 0.70                                       0.70     190.7    1,427 (1,393)   -0.365     0.000     -0.606
O10    O8, wide gap west of ``u_dly_h1``                0.66     190.7    278 (320)       -1.554     -0.095    -0.652
O11    O8, cap of 50% over the west of the channel      0.66     190.7    811 (783)       -1.034     0.000     -1.178
O13    O10, cap of 50% over the west of the channel     0.66     190.7    2,120 (2,139)   -0.979     -0.064    -0.668
O14    O10, strip setting 28 um                         0.66     204.5    176 (167)       -0.170     0.000     -0.386
O15    O10, strip setting 21 um, gate branch at root    0.66     211.4    231 (237)       -1.219     0.000     -0.106
O16    O15 at 0.62                                      0.62     211.4    68 (76)         0.000      -0.112    -0.082
O17    O16 on the netlist with named register arrays    0.62     211.4    129 (147)       -1.019     0.000     -0.159
O18    O17 at 0.58                                      0.58     211.4    184 (174)       -0.760     -0.024    0.000
=====  ===============================================  =======  =======  ==============  =========  ========  =========

(1) The global placer took the two fences as regions of their own and set
their target density to -0.02 and -0.03 (GPL-0302, "Automatically adjusting
to uniform density"). The fenced units landed in their boxes, but the rest of
the logic was spread evenly over the die, the fit engine's projection and the
canceller in the input strip among it. The run was stopped at detailed
placement. The fence code stays in flow/regions.tcl behind
``FENCE_STRIP_UNITS`` and ``FENCE_GAP_UNITS``, which are empty.

O12, O10 at a target of 0.64, was stopped to make room for O14. Trials O1 to
O14 ran before the clock gates' scan-enable branch was hung from the root of
the scan-enable tree: in O4 to O14 it hung three levels down the register
tree, which made shift-mode setup worse, not better.

3. Pin-edge keep-outs and scan lanes
====================================

Each macro keeps 4 um free on every side, and one met3 track (0.68 um) more
for every four connected signal pins on an edge. The floorplan log gives the
depths:

.. code-block:: text

   keep-out u_capture.u_cap_h.u_sram   pins W 9 S 34 E 4 N 74, depth W 4.00 S 6.12 E 4.00 N 12.92 um
   keep-out u_delay.u_dly_h0.u_sram    pins W 10 S 35 E 6 N 72, depth W 4.00 S 6.12 E 4.00 N 12.24 um

A scan chain that ran through its band of flops as a single U left links of
47 um on average in run R5 (11,652 links, 550 mm of Manhattan length, 13% of
the routed wire). Each band is now split into six lanes by height, which the
chain runs through eastward and back westward in turn.

4. Not checked
==============

O17 is routed in detail as runs R6 and R7 (runs/route_base.rst); no other
trial was. Run J's record is the last one on the old
outline; the density of each region after repair (review R6 asks for at most
60%) was read at global placement only, where ``make check-floorplan`` gave
the centre channel 60.1% in O14.
