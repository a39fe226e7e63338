===========================================================================
Run record: make signoff of both revisions from a clean checkout (R16)
===========================================================================

1. Run
======

R16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
7c91be9, with build/ linked to an empty folder, as one command at the
committed settings, not touched while it ran. It is the first full run
with the gate-tree sizing (``CLOCK_GATED_SLEW`` 0.20), the ring_clk
alignment (``CLOCK_RING_LAG`` 0.5) and the ECO's restart on DRT-1231
(da6a100) (Run record: clock gate trees and ring clock alignment). It
started at 16:53 and ended at 19:30 with ``make signoff: done`` (exit
status 0), 2 h 37 min for both revisions side by side (R13 took 4 h 6 min).

R15, the same command on ef5ef8d, had been started at 16:16 and was
stopped by hand at 16:53 during its detailed routing, so that R16 could
start from the commit with the two changes; its stages up to the global
route repeated R14b's figures (Run record: clock gate trees and ring clock
alignment, section 2).

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis to both scan repairs      16:59  as trials GR1 and GT1 at the scan repair
Both global routes                  17:02  base overflow 0, func setup at ss -0.334 ns,
                                           as GR1; thin overflow 6 / 33, as GT1
Base route (11 router passes)       18:17  938 router violations, 144 antenna nets
Thin route (6 router passes)        18:33  19,500 router violations
Base ECO, two rounds                18:49  1,032 after the first round, 605 after the
                                           second
Base fill, extraction, timing, GDS  18:53
Thin ECO, two rounds                18:59  39,671 router violations
Base sign-off                       19:08  SIGNOFF OPEN, 21 checks passed
Base clock report, scan simulation  19:12  pass, each refusing its bad input
Thin sign-off                       19:28  SIGNOFF OPEN, 22 checks passed
Views of both, pin comparison       19:30  views written; pin comparison passes (161
                                           pins) and refuses the moved-pin copy
==================================  =====  ==============================================

Up to the global routes both revisions repeated trials GR1 and GT1 to the
figure, although the trials ran at four threads and R16 at seven.
runs/signoff.csv holds both revisions' rows from this run (``--record``).

2. Base
=======

Router passes (violations after each, elapsed minutes), R16 against R14:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   R16    83,466  59,742  57,290  18,485  7,606  4,703  2,882  1,889  1,579  1,404    938
   min       9.9    10.3     9.6    12.3    5.0    3.8    3.1    2.2    3.1    5.9    3.4
   R14    83,823  60,114  56,066  17,888  8,203  4,598  3,007  2,524  1,854  1,603    763

The eleven passes took 68 minutes at seven threads (R14 84), within the
90-minute budget, beside the thin revision's router. The route stage's
full global route had no overflow and read functional setup at ss of
-1.112 ns on its guides (R14: -12.703 ns), and it routed 33 clock nets
again alone (19 still over 1.5 times their pin box after it).

ECO: the first (functional) round planned 85 changes on the route's
extraction (-0.972 ns at ss, TNS -35.0), put in 25 cells and resized 60,
and its router went from 938 to 1,032 violations; on its extraction the
functional miss was -1.016 ns (TNS -64.5), so the round made it no better.
The second (shift) round changed 9 cells and its router ended at 605
violations; shift setup on its extraction -1.870 ns (TNS -2,319).

Sign-off of the base: SIGNOFF OPEN, 21 checks passed (design, size,
bench, coverage, mutants, gatesim, equiv, rtl 7 of 7, structure,
crossings, placement, macros, grid, power, ir, corners, parasitics, sdc,
constrained, exceptions, goals). Not applicable: lock, frozen, rebuilt,
levels, faults, record (being recorded). Against R14b:

.. code-block:: text

                                       R14b                 R16
   router violations (route / ECO)     763 / 611            938 / 605
   routing faults, shorts              594, 148             573, 152
   antenna nets                        125                  137
   DRC markers (rules)                 204 (7)              155 (7)
   LVS shorts                          52, VGND with        40, VPWR with signal
                                       signal nets          nets
   func setup ss (endpoints, TNS)      -1.408 (324, -116)   -1.045 (262, -73.1)
   shift setup ss (endpoints, TNS)     -2.102 (4,995,       -1.907 (4,038, -2,433)
                                       -4,318)
   hold ss, tt, ff; setup tt           met                  met
   port skew func ss                   0.358                0.393
   clock-pin slew tt (pins over)       190.5 ps (61)        203.4 ps (48)
   pins over slew / cap at ss          158 / 4              188 / 4
   cap at tt / ff                      1 / none             2 / 2 (SRAM dout0)
   power, IR                           84.00 mW, 6.54 mV    83.79 mW, 6.53 mV

The worst functional path runs from ``u_tracker.unit_slot[0]_reg`` to
``u_tracker.offset_large_reg``. The worst shift path now ends at a clock
gate's test enable, ``scan_en`` to ``u_fit.u_project._10585_/SCE``, no
longer at the ring registers' scan enables, which the ring_clk alignment
took off the list. The worst slew is 3.212 ns at ``u_tracker._2803_/A``;
``u_fit.u_model.u_sram/dout0[26]`` drives 107.3 fF at ss against the
macro's 27.56 fF, and it is over at tt and ff too, the one electrical item
that got worse in kind. The LVS shorts listed by the command now name VPWR
with signal nets, where R14b's named VGND; both come from the unfinished
route at the west end.

``make clock-report`` passed (clk skew 2.141 ns and ring_clk skew 0.327 ns
at ss in func; worst clock-pin slew 0.740 ns at ss at ``clkbuf_0_ring_clk/A``,
behind the ring_clk alignment's delay cells, against the SDC's 1.5 ns) and
refused its tight copy (0.05 ns limit);
``make scan-sim`` passed on all eight chains (11,626 scan flops) and
refused the copy with two scan inputs swapped; ``make views`` wrote the
base's views (GDS, LEF, netlist, pin file, SPEF and timing model per
corner, SDC per mode).

Where the route is long: of the 1,859 signal and clock nets with over
300 um of wire in R16's route, 32 run more than twice their pin box plus
200 um, 52 mm beyond their boxes in all; the longest, ``net197`` (a
``buf_6`` repeater's net of 10 pins), takes 2.76 mm for a 305 um box. All
six longest lie between x 125 and 612 um, in the congested west end.
Measured with OpenROAD's ``report_wire_length`` on the route database and
the pins' box from the database, outside the flow.

3. Thin revision
================

Six router passes (the budget), R16 against R14:

.. code-block:: text

   pass         0       1       2       3       4       5
   R16    110,449  83,259  78,285  39,417  25,066  19,500
   min       13.6    14.1    13.5    16.4    11.4     9.8
   R14    113,351  87,969  82,851  44,696  29,482  23,837

The six passes took 79 minutes (R14 105). The route stage's full global
route overflowed in 80 gcells, 53 after its antenna repair, and the stage
counts the larger, 80, against its gate of 100 (R14: 18, then 40 after
the repair and 12 after routing again with the diodes in place). So the
thin revision started detailed routing with more overflow than in R14 and
still ended its passes with fewer violations. The ECO's first round planned 736
changes on the unfinished route and took it to 38,901 violations, the
second to 39,671; on its extraction functional setup at ss went from
-15.503 to -7.857 ns, shift stayed at -2.7 ns, hold met.

Sign-off: SIGNOFF OPEN, 22 checks passed (design, bench, coverage,
mutants, gatesim, size, equiv, rtl 7 of 7, structure, crossings, frozen,
placement, macros, grid, power 83.77 mW, ir 6.81 mV or 0.38%, corners,
parasitics, sdc, constrained, exceptions, goals 6 of 6 with the die area).
Open, against R14:

.. code-block:: text

                                       R14                  R16
   router violations (route / ECO)     23,837 / 43,996      19,500 / 39,671
   routing faults, shorts              24,538, 12,156       24,012, 10,721
   antenna nets                        326                  204
   DRC markers (rules)                 10,049 (16)          7,872 (18)
   LVS shorts, SRAM edge faults        636, 11,524          583, 7,957
   func setup ss / tt                  -9.284 / -1.213      -7.926 / met (+2.206)
   shift setup ss / tt                 -2.615 / met         -2.778 / met (+0.459)
   hold ss, tt, ff                     met                  met
   port skew func ss (over 0.5)        0.714 (3)            0.755 (5)
   clock-pin slew tt (pins over)       227.0 ps (156)       239.8 ps (173)
   pins over slew / cap at ss          1,435 / 60           862 / 54

The worst functional path runs from ``u_canceller.head[0]_reg`` to
``u_canceller.at_end_reg`` through ``u_canceller._7509_``, which drives
752 fF with 7.7 ns of slew at ss; the worst shift path ends at
``u_fit.u_project._10585_/SCE``, as in the base. The LVS shorts listed by
the command include VPWR with VGND. 15,740 of the 24,012 located routing
faults (66%) lie west of x = 500 um. ``make views-thin`` wrote the thin
views (not for hand-off); ``make pin-compare`` passed on both final
databases (161 pins: north 42, south 45, west 40, east 34) and ``make
pin-compare-bad`` refused the copy with ``clk`` moved.

4. What R16 settles and what it does not
========================================

Settled: ``make signoff`` of the flow of 7c91be9 ran from a clean checkout
as one command in 2 h 37 min (R14 had stopped in the base's ECO); the
ECO's DRT-1231 restart was not needed in this run. The thin revision's
route converges further within its six passes (19,500 against 23,837),
its functional setup is met at tt for the first time, and its DRC, LVS,
antenna and slew figures fall. The gate-tree sizing and the ring_clk
alignment hold through routing and sign-off: the base's functional miss
falls from -1.408 to -1.045 ns, its shift miss from -2.102 to -1.907 ns
(4,038 endpoints against 4,995), DRC from 204 to 155 markers and LVS
shorts from 52 to 40; its router needs 68 minutes against 84.

Not settled: neither revision is signed off, and the thin revision's
route is still far from converging. The base's router left more
violations after its passes (938 against 763), though fewer after the ECO
(605 against 611); antenna nets, the slew and capacitance misses and the
clock-pin slew's worst value got worse while the count of pins over the
bar fell (48 against 61). The ECO's first round did not improve the
functional miss on its own extraction.

5. Not run or not checked
=========================

The flow changes committed after 7c91be9 (``CLOCK_REPAIR_DESIGN``,
``SCAN_GATE_SPINE``, ``CLOCK_GATE_LIFT``, the SPEF date) are not in R16;
they were judged at the global-route stage only. The router's violations
by region and ``make density-map`` were not run on R16's databases.
