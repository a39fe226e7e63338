===========================================================================
Run record: make signoff of both revisions from a clean checkout (R17)
===========================================================================

1. Run
======

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
13a24b4, with build/ linked to an empty folder, as one command at the
committed settings, not touched while it ran. Its flow is R16's (Run
record: make signoff of both revisions from a clean checkout (R16)) with
the changes committed after R16 started: ``repair_design`` after the clock
tree (``CLOCK_REPAIR_DESIGN``), the clock gates' scan-enable taps on a
line of repeaters of their own (``SCAN_GATE_SPINE``), delay cells in front
of early clock gates (``CLOCK_GATE_LIFT`` 0.5) and extraction without the
date in the SPEF header (Run record: clock gate trees and ring clock
alignment, sections 5 and 6). It started at 19:36 and ended at 22:06 with ``make signoff: done`` (exit
status 0), 2 h 30 min.

No trial ran beside R17, while trials ran at low priority beside R16, so
the router's minutes of the two runs are not strictly comparable (R16's
first passes took about 15% longer per pass).

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Both global routes                  19:46  as trials GL3 and GL3t
Base route (11 router passes)       20:52  670 router violations, 146 antenna nets
Thin route (6 router passes)        21:13  18,998 router violations
Base ECO, two rounds                21:24  726 after the first round, 587 after the
                                           second
Base GDS                            21:28
Thin ECO, two rounds, GDS           21:43  35,980 router violations
Base sign-off                       21:43  SIGNOFF OPEN, 21 checks passed
Base clock report, scan simulation  21:51  pass, each refusing its bad input
Thin sign-off                       22:05  SIGNOFF OPEN, 22 checks passed
Views of both, pin comparison       22:06  views written; pin comparison passes (161
                                           pins) and refuses the moved-pin copy
==================================  =====  ==============================================

Up to the scan repairs and through the global routes both revisions
repeated trials GL3 and GL3t to the figure (GL3's global-route stage
ended at -11.871 ns on one long u_tracker gate-enable net; the route
stage's full reroute read -0.351 ns functional setup at ss on its guides,
against R16's -1.112).

2. Base
=======

Router passes (violations after each, elapsed minutes), R17 against R16:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   R17    83,453  59,042  56,432  19,037  7,716  4,609  2,969  1,982  1,440  1,199    670
   min       8.3     8.5     8.7    10.4    4.8    3.5    2.5    1.9    3.2    4.9    3.2
   R16    83,466  59,742  57,290  18,485  7,606  4,703  2,882  1,889  1,579  1,404    938

The eleven passes took 60 minutes at seven threads (R16 68). The route
stage's full global route had no overflow, repaired antennas on its guides
(1,291 diodes, 3 nets left) and routed 26 clock nets again alone.

ECO: the first (functional) round planned on the route's extraction
(-0.488 ns at ss, TNS -5.9, hold -0.037 ns), and its router went from 670
to 726 violations; on its extraction the functional miss was -3.605 ns
(TNS -742.7). The round had resized ``u_tracker._996_`` (``mux2i_4``) and
the legalizer had moved it 46 um, and the router took its output net
``_40604_`` from 223.5 um of wire on the route to 2,079 um (OpenROAD's
``report_wire_length`` on route.odb and final.odb), so that it drives
377 fF with 4.3 ns of slew at ss. The second (shift) round changed 12
cells and its router ended at 587 violations; shift setup on its
extraction -1.246 ns (TNS -2,121), against R16's -1.870.

Sign-off of the base: SIGNOFF OPEN, 21 checks passed, the same 21 as in
R16. Against R16:

.. code-block:: text

                                       R16                  R17
   router violations (route / ECO)     938 / 605            670 / 587
   routing faults, shorts              573, 152             555, 125
   antenna nets                        137                  151
   DRC markers (rules)                 155 (7)              138 (6)
   LVS shorts                          40, VPWR with        52, VGND with signal
                                       signal nets          nets
   func setup ss (endpoints, TNS)      -1.045 (262, -73.1)  -3.630 (340, -751.6)
   shift setup ss (endpoints, TNS)     -1.907 (4,038,       -1.303 (4,264, -2,331)
                                       -2,433)
   hold ss, tt, ff; setup tt           met                  met
   port skew func ss                   0.393                0.499
   clock-pin slew tt (pins over)       203.4 ps (48)        190.9 ps (61)
   pins over slew / cap at ss          188 / 4              213 / 8
   power, IR                           83.79 mW, 6.53 mV    83.98 mW, 6.56 mV

The worst functional path runs from ``u_tracker.unit_slot[0]_reg`` through
``u_tracker._996_`` to ``u_tracker.offset_large_reg``; without the ECO's
detour the route stood at -0.488 ns. The worst shift path now ends at an
east-end register's scan enable, ``u_canceller.data[108]_reg/SCE``, no
longer at a clock gate's test enable: the gate lift and the gates' spine
did what they were for, and the miss fell from -1.907 to -1.303 ns. All
555 located routing faults lie west of x = 500 um. The port skew passes
by 1 ps.

3. Thin revision
================

Six router passes: 18,998 violations after them in 73 minutes (R16
19,500 in 79). The route stage's full global route overflowed in 63
gcells, 116 after its antenna repair and 11 after routing again with the
diodes in place (R16: 80, then 53). The ECO's first round planned on the
unfinished route's extraction (-15.639 ns at ss) and ended at -15.140 ns on
its own, with 35,729 router violations; the second round ended at 35,980,
shift -1.754 ns on its extraction.

Sign-off: SIGNOFF OPEN, 22 checks passed, the same as in R16. Against R16:

.. code-block:: text

                                       R16                  R17
   router violations (route / ECO)     19,500 / 39,671      18,998 / 35,980
   routing faults, shorts              24,012, 10,721       22,377, 9,648
   antenna nets                        204                  299
   DRC markers (rules)                 7,872 (18)           7,598 (19)
   LVS shorts, SRAM edge faults        583, 7,957           623, 7,264
   func setup ss / tt                  -7.926 / met         -15.173 / -1.215
   shift setup ss / tt                 -2.778 / met         -1.790 / met
   hold ss, tt, ff                     met                  met
   port skew func ss (over 0.5)        0.755 (5)            0.829 (14)
   clock-pin slew tt (pins over)       239.8 ps (173)       235.0 ps (156)
   pins over slew / cap at ss          862 / 54             1,247 / 69

The worst functional path runs again through ``u_canceller``'s
``head[0]_reg`` to ``at_end_reg``, now with ``u_canceller._7406_`` driving
659 fF with 19.7 ns of slew at ss: an unfinished route's long net that
the ECO does not mend. The worst shift path ends at an east-end register's
scan enable (``u_canceller.data[181]_reg/SCE``), as in the base.

4. Not run or not checked
=========================

The router's violations by region and ``make density-map`` were not run
on R17's databases, and the detour of ``_40604_`` was read on that one net
only; whether the ECO's router detours other nets in the same way was not
measured. The README's tables, signoff/pending and runs/signoff.csv were
not redone from R17 (they come from R16); the ``--record`` of R17 wrote
runs/signoff.csv in its own checkout only.
