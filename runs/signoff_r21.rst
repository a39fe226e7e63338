====================================================================
Run record: the thin revision routed on the repaired RTL (R21)
====================================================================

1. Cause
========

In R20 the thin revision stopped at the route stage's gate (Run record: the
repaired RTL laid out and signed off (R20), section 4). Its overflow came
from diodes. The thin revision is not repaired on its global routes
(``GLOBAL_ROUTE_REPAIR`` 0), so the global-route stage's routes served only
its report, yet the stage still repaired antennas on them. Its 3,536 diodes
took that route from 117 to 497 overflowing gcells and stayed in the
placement. The route stage then routed the design again (434), repaired
antennas on its own guides with 1,365 more diodes (696) and routed again
with them (658).

``make overflow-sites`` on the route stage's congestion reports of R20
places the overflow in the west end of the centre channel, between
``u_dly_h0`` and ``u_template``, where the cells beside the macros fill 72 to
87% of the rows, and over those two macros, across which the router pushed
nets once the channel was full:

.. code-block:: text

   report                          tracks   over macros   bins x = 250 to 750 um
   route stage, first route           434   154 (35.5%)   419 (96.5%)
   after its repair and reroute       664   340 (51.2%)   640 (96.4%)

The base, whose channel is 38 um taller, has the same two repairs and
routes them without overflow.

2. Trials
=========

Each trial ran at seven threads in a copy of the repository, on R20's
databases. T1 and T3 start from the thin revision's scan-repair database,
T2 from its power grid, T4 from the base's databases. The overflow is the
route stage's count on its first route, after its antenna repair, and after
routing again with the diodes.

=====  ====================================================  ===============  ==============  =============
Trial  Change                                                Global route     Route stage     Diodes
=====  ====================================================  ===============  ==============  =============
R20    as committed before                                   117, 497         434, 696, 658   3,536 + 1,365
T1     no antenna repair in the global-route stage           117              151, 391, 343   3,410
T2     T1 and a density screen of 55% over the channel's     1,488            not run         n/a
       west end (x = 250 to 720 um)
T3     T1 and the route stage's repair at a margin of 0      117              151, 248, 105   2,860
       instead of 10
=====  ====================================================  ===============  ==============  =============

T1 halved the overflow. T2's screen changed the whole placement: the
overflow moved over ``u_dly_h1`` and ``u_model`` (1,200 of 1,488 tracks over
macros), and it was stopped at its global route. T3's repair left 373 nets
over the rule on the rerouted guides against T1's 358, with 550 fewer
diodes and a third of the overflow. Its gate still reads 151, the count
before the repair.

For the base, T4 ran the route stage at a margin of 0 on R20's global
route (four threads): 1,037 diodes instead of 1,435, 1 net left, overflow
16 and then 6 after routing again (R20: 16 and 0), and 272 antenna nets on
the rerouted guides (R20: 266). Its first attempt, the global-route stage
at four threads with both margins at 0, stopped in the timing repair on
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(153, 60) usage=65535 limit=3000``, the router's wrapped edge usage again,
this time inside ``repair_timing``, where the stage does not catch it. The
base keeps its settings, so R20's base stands.

3. Changes
==========

* 9f6ba5f: the global-route stage repairs antennas only where it repairs
  timing (the base). The thin revision's gate before detailed routing,
  ``ROUTE_MAX_OVERFLOW_THIN``, is wider than the base's, since its router
  stops after six passes and sign-off judges the route as it stands.
* f2a2bce: the thin revision's route stage repairs antennas at a margin of
  0 (``ROUTE_ANTENNA_MARGIN_THIN``), and its gate is 200.
* 2e2a812: a density screen's coordinates may have a decimal point (found
  by T2; no committed setting uses a screen).

4. Run
======

R21 is ``make gds-thin`` in a fresh clone of f2a2bce, with build/ linked to
an empty folder, at the committed settings (seven threads), started at
01:01 and restarted at 01:30 on f2a2bce after the route stage's margin
changed (the stages before it were unchanged in content and kept). It
built the base from synthesis to its global placement, which the thin
netlist takes its chain order from, and the thin revision from its
scan-inserted netlist to GDS. The sign-off command then ran on the thin
revision with ``--record``, beside ``make views-thin``, ``make pin-compare``
against R20's final base database and ``make picture-routed``. The base was
not built past its global placement: its figures stay R20's, whose layout
flow differs from f2a2bce's only in the thin revision's settings and in the
order of the global-route stage's steps for the thin revision. No other run
shared the machine during the thin revision's detailed routing.

The base's synthesis repeated R20's netlist (73,302 instances in the thin
revision's scan netlist, utilization 47.14%, die 3224.14 x 1060.80 um), and
the thin revision's global route and route stage repeated T1 and T3 to the
figure.

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis to the thin scan repair   01:10  shift at ss after the scan repair -1.086 ns
Thin global route                   01:15  overflow 117, no antenna repair
Thin route stage                    01:55  overflow 151, 248 after its antenna repair
                                           (2,860 diodes), 105 after routing again
Thin route (6 router passes)        03:37  23,351 router violations, 423 antenna
                                           violations
Thin ECO, two rounds                04:20  49,387 after the first round, 50,024 after
                                           the second
Fill, extraction, timing, GDS       04:27  func setup at ss -2.888 ns, hold -0.155 ns
Sign-off, views, pin comparison     04:49  SIGNOFF OPEN, 22 checks passed; views
                                           written; pin comparison passes
==================================  =====  ==============================================

Router passes (violations after each), R21 against R17 on the RTL before
the repairs:

.. code-block:: text

   pass         0        1        2        3        4        5
   R21    110,354   84,498   79,794   43,164   28,950   23,351
   R17          -        -        -        -        -   18,998

The six passes took about 100 minutes, 15 to 19 each. The ECO's functional
round planned 1,001 new or changed cells on 749 nets (30 removals) for the
route's -5.309 ns at ss, and its extraction read -2.888 ns (R17 -15.140).
Its router left 49,387 violations after two passes, and the shift round
(62 cells, -3.094 ns at ss before and -3.090 after) 50,024.

5. Sign-off
===========

The sign-off command ended in SIGNOFF OPEN for the thin revision with 22
checks passed, as in R17: ``frozen``, ``equiv``, ``gatesim``, ``rtl``,
``crossings``, ``power``, ``ir`` and ``goals`` among them. Open are routing,
antenna, drc, lvs, slack, clocks and electrical. Against R17, on the RTL
before the repairs:

.. code-block:: text

                                       R17                  R21
   router violations (route / ECO)     18,998 / 35,980      23,351 / 50,024
   routing faults, shorts              22,377, 9,648        26,108, 14,586
   antenna nets                        299                  413
   DRC markers (rules)                 7,598 (19)           8,951 (19)
   LVS shorts, SRAM edge faults        623, 7,264           525, 2,689
   func setup ss / tt                  -15.173 / -1.215     -2.941 / met
   shift setup ss / tt                 -1.790 / met         -3.210 / met (0.144)
   hold (worst, where)                 met                  -0.087 shift ss, -0.034 tt,
                                                            -0.001 shift ff
   port skew func ss (over 0.5)        0.829 (14)           0.736 (43)
   port skew shift ss (bar 1.5)        n/r                  1.603 (32 registers)
   clock-pin slew tt (pins over)       235.0 ps (156)       195.6 ps (97)
   pins over slew / cap at ss          1,247 / 69           621 / 37
   power, IR                           n/r                  98.82 mW, 7.84 mV (0.44%)

The functional miss is the base's path (``u_tracker.unit_slot[0]_reg`` to
``u_tracker.offset_large_reg``), and no longer a long net of the unfinished
route. The hold misses are new: in shift at ss from ``scan_en`` to the
scan enable of ring registers at the west end (66 endpoints, worst
``u_ring.u_sample.cfg_slot_dwell[11]_reg/SCE``), and at tt
from ``u_capture.write_word_h[0]_reg`` into the capture SRAM's ``din0[0]``
(5 endpoints in func, 28 in shift); the ECO's own extraction read shift hold at ss -0.077 ns
before fill. Power counts every macro at the full 4 mW (macro power 51.90
mW), and the IR drop is worst at ``u_delay.u_dly_h1.u_sram``.

``make views-thin`` wrote the block views. ``make pin-compare`` with
``PIN_BASE_ODB`` set to R20's final base database passed (161 pins, north
42, south 45, west 40, east 34; 152 met5 strap ends kept) and ``make
pin-compare-bad`` refused the copy with ``clk`` moved by one met3 track.
runs/gurla_rfi_thin_routed.png is R21's final DEF (``make picture-routed``).

6. The base ECO's growth in R20
===============================

R20's base ECO took the router from 1,173 to 4,966 violations (section 5
of R20's record). ``make overflow-sites`` with ``OVERFLOW_KIND=route`` on the
route's and the ECO's violation reports, and the positions of the ECO's 235
new and resized cells on its database, put both in one bin of 250 x 110 um
at the west end of the centre channel (x = 250 to 500 um, y = 440 to
550 um), where the cells fill 79.5% of the rows:

.. code-block:: text

   bin (um)                 cells of the   route    after the ECO's   after the ECO's
                            ECO's plan     (1,173)  func round        shift round
   250-500, 440-550          77            620      3,263             3,352
   250-500, 550-660          39            143      1,121             1,012
   every other bin          119            410        582               412

The route had already left half of its violations in that bin. The ECO
placed a third of its cells there, its legalizer moved 191 of the 235, and
the router changed 1,714 untouched nets to fit them. Its first pass left
16,750 violations and its seven passes 4,966, 88% of them in the two west
bins. The cause is the same crowding that keeps the thin revision's
overflow above zero, and a fix belongs in the placement of that stretch of
the channel rather than in the ECO. No such run was made.

7. Not run or not checked
=========================

- R21 is not one ``make signoff``: the base was built only to its global
  placement, and its routed figures, views and scripts are R20's, from a
  clean clone of 96c4522 with 81dc706. The pin comparison pairs R20's base
  with R21's thin revision.
- ``make clock-report`` and ``make scan-sim`` were not run on the thin
  revision, as ``make signoff`` does not run them there either.
- The thin revision's router still stops after six passes
  (``ROUTE_ITERATIONS_THIN``), far from converging, and its gate before
  detailed routing is 200 gcells against the base's 100.
- Whether an antenna margin of 0 in the route stage helps the base's
  detailed router was not tried (T4 measured only its guides), and the
  crowding at the channel's west end was not changed (section 6).
- The stop on GRT-0228 inside ``repair_timing`` (T4's first attempt) is not
  caught by the flow; the committed base at seven threads did not meet it.
