=====================================================================
Run record: the repaired RTL laid out and signed off (R20)
=====================================================================

1. Run
======

R20 lays out the RTL after four repairs (the event link's beat spacing
after a stall, the fit engine's check after a TIME_SET, the noise floor
after a change of FLOOR_SHIFT, and one synchronizer for the release of
both sample-domain reset nets) and signs it off with every macro counted
at the full 4 mW. It ran in a fresh clone of 96c4522, with build/ linked
to an empty folder, at the committed settings (seven threads), from 18:22. The clone
carried one more commit of its own, the testbench and model with the new
release figure (E + 4), so that the sign-off's bench ran on the repaired
RTL. The testbench of the final commit has the same release figure and
adds the tests of the four repairs (section 6).

The base's global-route stage stopped on the router's wrapped edge usage
(section 2). 81dc706 catches that stop, and the clone took the commit
and went on from the global-route stage, the earlier stages being
unchanged in content. The base's part of ``make signoff`` was then run as
its steps (``make gds``, the ``signoff`` command with ``--record``, ``make
clock-report``, ``make scan-sim`` and ``make views`` with their bad-input
cases, ``make xcheck``), the four after ``make gds`` side by side. The thin
revision was built from the base's new scan-inserted netlist by ``make
gds-thin`` beside it, and stopped in its route stage (section 4).

The stages and their results are given below, with the time each ended.

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis to the scan repair        18:33  55,423 cells, shift at ss after the scan
                                           repair -1.025 ns
Base global route, first try        18:44  stopped on GRT-0229
Base global route                   19:05  overflow 0, incremental reroute after the
                                           antenna repair replaced by a full reroute
Thin global route                   18:48  overflow 117, 497 after its antenna repair
Thin route stage                    19:14  stopped before detailed routing: overflow
                                           658 against the gate of 100
Base route (11 router passes)       21:21  1,173 router violations, 280 antenna
                                           violations
Base ECO, two rounds                23:05  4,966 after the first round, 4,776 after
                                           the second
Fill, extraction, timing, GDS       23:12  shift at ss -3.141 ns on the flow's own
                                           extraction
Sign-off and scripts                23:35  see section 5
==================================  =====  ==============================================

2. Base global route
====================

The stage's incremental reroute after the antenna repair stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (75, 71) usage=65535 limit=2200
   Error: global_route.tcl, 150 GRT-0229

A usage of 65,535 is the router's 16-bit edge usage wrapped below zero,
not congestion, which the stage had just measured at zero overflow. The
reroute after the stage's first repair already caught the same stop and
routed again in full (the thin revision in R11 and R12); the reroute
after the antenna repair did not. 81dc706 gives it the same treatment.
The stage then ended with no overflow. Its timing on the full reroute
(setup -2.386 ns, hold -2.952 ns at ss) is an estimate on detoured
routes, which the route stage replaces with its own full global route.

3. Base route
=============

The route stage's full global route had no overflow. Its antenna repair
put in 1,435 diodes and left 7 nets (overflow 16, 0 after routing again
with the diodes), and 26 clock nets that ran over 1.5 times their pin box
(59.9 mm beyond it) were routed again alone, leaving 14 (52.2 mm), as in
R12. Functional setup at ss on its guides is -13.824 ns (R19: -0.351 ns).

Router passes (violations after each, elapsed minutes), R20 against R19:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   R20    83,705  61,394  56,996  19,656  9,015  5,507  3,733  2,992  2,694  2,214  1,173
   min      12.0    12.1    11.7    18.6   10.8    8.3    7.1    5.7    6.4   14.6    9.8
   R19    83,453  59,042  56,432  19,037  7,716  4,609  2,969  1,982  1,440  1,199    670

The router ran alone after the thin revision's stop, and its first
passes took about half of R19's minutes, when the thin revision's route
ran beside it. It converged more slowly than in R19 from pass 4 on and
left 1,173 violations. 280 antenna violations remained, above the 200 at
which the antenna round after the router runs, so it did not run.

4. Thin revision
================

The thin revision was rebuilt from the base's new scan-inserted netlist
(73,302 instances). Its floorplan kept the outline rule (utilization
47.14%, die 3224.14 x 1060.80 um, 3,420,168 um2 against the goal of at
most 3,428,938), and its eight chains have the base's order. Its global
route overflowed in 117 gcells, and in 497 after its antenna repair (R17:
18 and 31). The route stage's own full global route overflowed in 434
gcells, 696 after its antenna repair and 658 after routing again with the
diodes (R17: 63, 116 and 11), so the stage stopped before detailed
routing on its gate:

.. code-block:: text

   route guides overflow 434
   route guides antenna repair: 1365 diodes, 9 nets left, overflow 696 (before 434)
   route guides routed again with the diodes: overflow 658, antenna nets 280
   Error: detail_route.tcl, 156 global route overflow 658, detailed routing not started

The thin revision therefore has no route, ECO, GDS or sign-off in R20, and
no power or IR figure with the new macro count. Its cause was not
analysed further: the repairs add only a few cells, and the placement
of the thin outline was not compared with R17's.

5. Base ECO
===========

The route's extraction gave -12.767 ns of functional setup at ss (TNS
-978.1 ns), most of it from 99 slew and 14 capacitance violations, which
the ECO's repair_design took first. Its plan then took the estimate to
-0.044 ns with 235 new or changed cells on 170 nets. Rerouting them took
the router from 1,173 to 16,750 violations in its first pass and to 4,966
after its last (R19: 670 to 719):

.. code-block:: text

   eco func: 33 signal nets detoured after the route (52.9 mm beyond their boxes), 6 of them touched
   eco func: 59483 untouched nets kept their wires, 1714 changed by the router
   eco func route violations 4966
   eco func antenna violations 280 before, 282 after

The router changed 1,714 untouched nets to fit the 170, which is how the
count grew. Why this route reacted so much more than R19's to a plan of
about the same size was not analysed.

The shift round planned 8 changes on 10 nets for -3.109 ns at ss (TNS
-17,311 ns), which it could not improve, and the router ended at 4,776.

Sign-off of the base: SIGNOFF OPEN, 21 checks passed, the same as in
R19; open are routing, antenna, drc, lvs, slack, clocks and electrical. The
full run with ``--record`` ended at 23:35. Two partial runs with ``--only``
and their own ``--out`` folders, started beside it to have the timing
figures early, gave the same figures. Against R19:

.. code-block:: text

                                       R19                  R20
   router violations (route / ECO)     670 / 490            1,173 / 4,776
   routing faults, shorts              462, 81              4,414, 1,492
   antenna nets                        148                  282
   DRC markers (rules)                 115 (6)              860 (10)
   LVS shorts                          35                   49
   func setup ss (endpoints, TNS)      -0.158 (16, -1.15)   -2.178 (326, -279.3)
   shift setup ss (endpoints)          -1.297 (4,224)       -3.179 (9,827)
   hold ss, tt, ff; setup tt           met                  met
   clock-pin slew tt (pins over)       191 ps (61)          166.6 ps (19)
   port skew func ss (bar 0.5)         0.498                0.519 (5 registers over)
   pins over slew / cap at ss          209 / 7              227 / 3
   power, IR                           83.98 mW, 6.56 mV    98.43 mW, 7.64 mV (0.42%)
   synthesized cells, cell area        55,494, 756,881 um2  55,415, 756,815 um2

``equiv``, ``gatesim`` (twelve runs on the synthesized and the final
netlist), ``rtl``, ``crossings``, ``mutants`` and ``coverage`` pass. The
DRC markers are m1.2 (384), m2.2 (372), m3.2 (52), m1.7 (17), npc.2 (13),
m2.7 (11), m1.1 (5), ct.2 (3), via.1a_b (2) and via.2 (1).

The worst functional path is the same as in R19 (``u_tracker.unit_slot[0]_reg``
to ``u_tracker.offset_large_reg``), and the worst shift path runs from
``scan_en`` to ``u_canceller.data[39]_reg/SCE``. Of the 4,414 located routing faults,
4,375 lie west of x = 500 um, in the congested west end of the centre
channel as in R19, where met2 and met3 wires run against VGND and VPWR.
The reset pair's new paths
meet recovery and removal (removal 0.054 ns at ff from
``u_rst_sync.stage2_reg`` to ``u_rst_sync.async_hold[0]_reg``), and the
crossing check passes ``reset/rst_n`` with the one synchronizer.

Power rose from 83.98 to 98.43 mW because every macro now adds the full
4 mW (macro power 51.89 mW). The IR drop stays at 0.42% against 3%, worst
at ``u_delay.u_dly_h1.u_sram``.

``make clock-report`` passed (13,762 clock-tree pins within the SDC's limit
at ss and ff in both modes) and refused its bad input. ``make scan-sim``
passed its eight chains on the final netlist and refused the swapped copy.
``make views`` wrote the block views. ``make xcheck`` passed; ``make
xcheck-bad`` failed, because its bad-input copy removed both of the event
unit's ``ev_valid`` clears and stopped on its own line count. 4b483af
removes only the reset's clear, and xcheck then refuses the copy.

6. Function
===========

The sign-off command's function groups ran on the final commit in CI
(8b119d9, fresh clone, empty HOME): ``lock,design,bench,coverage,mutants``
passed, with the twelve bench runs holding the tests of the four repairs.
``make reset-skew`` passes and ``make reset-skew-bad`` refuses a copy that
releases ``rst_sram_n`` one edge early. Each new test failed on the RTL of
9a52cc0 with the lines quoted in the commit message of 8b119d9.

7. Not run or not checked
=========================

- The thin revision stopped before detailed routing, so it has no sign-off,
  power or IR on the repaired RTL, and ``make pin-compare`` was not run.
- The sign-off's bench, coverage and mutants ran on the clone's testbench
  with the new release figure but without the tests of the four repairs;
  CI ran them with those tests on 8b119d9.
- The cause of the ECO's growth from 1,173 to 4,966 router violations, of
  the wider shift miss and of the thin revision's overflow was not
  analysed.
- The bench runs only the default ``FIT_WIDTH`` of 12, because sign-off
  takes no parameter override, so the repairs were not simulated at 16.
