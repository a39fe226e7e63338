===========================================================================
Run record: make signoff from a clean checkout on a slower machine (R19)
===========================================================================

1. Run
======

R19 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
4a30946, with build/ linked to an empty folder, at the committed settings
(seven threads for each revision). Its flow is R17's (Run record: make
signoff of both revisions from a clean checkout (R17)) with the timing
ECO's router guides over the pin box of a net whose pin moved (Run
record: guides and detours of the timing ECO's router (EG1 to EG3)). R18, the same
command on the same commit, was ended by a shutdown of the machine during
its base ECO.

R19 ran on a replacement machine of the same size (15 cores, 47 GB, Intel
Xeon at 2.0 GHz), on which the detailed router took 2.2 to 2.7 times R17's
minutes for each pass, 2.3 times over all eleven. At that rate the thin revision's route, ECO and
sign-off would have ended after the time available for the run, so the
thin revision's make was stopped by hand at 02:29, during the second pass
of its route (its first pass: 108,558 violations in 29 minutes). The base
was not touched. ``make signoff`` therefore ends in ``FAILED`` for the
thin revision's part (exit status 2 at 06:10), and the thin revision has
no figures from R19. Its latest figures are R17's.

The stages and their results are given below, with the time each ended.

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis to both scan repairs      01:12  as in R17 (shift at ss after the scan repair
                                           -0.764 ns)
Both global routes                  01:22  as in R17: base overflow 0, functional WNS
                                           -11.871 ns at the stage; thin overflow 18,
                                           31 after its antenna repair
Thin route, stopped by hand         02:29  108,558 router violations after pass 0
Base route (11 router passes)       03:57  670 router violations, 146 antenna nets
Base ECO, two rounds                05:11  719 after the first round, 490 after the
                                           second
Base fill, extraction, GDS          05:20
Base sign-off                       05:54  SIGNOFF OPEN, 21 checks passed
Base clock report                   05:59  passes (0 of 13,753 clock-tree pins over the
                                           SDC's limit), refuses its bad input
Scan simulation, views, xcheck      06:10  scan simulation passes (eight chains) and
                                           refuses the swapped netlist; views written;
                                           xcheck passes and refuses its bad RTL; pin
                                           comparison of the global-route databases
                                           passes (161 pins); ``make signoff: FAILED``
==================================  =====  ==============================================

2. Base
=======

The route stage repeated R17 to the figure on the new machine: the same
full global route (no overflow, functional setup at ss -0.351 ns on its
guides, 1,291 diodes with 3 nets left, 26 clock nets routed again alone)
and the same router counts after every pass. Only the minutes differ.

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   R19    83,453  59,042  56,432  19,037  7,716  4,609  2,969  1,982  1,440  1,199    670
   min      22.2    21.8    21.2    23.2   10.7    6.7    4.4    3.5    6.6   11.6    5.7
   R17 min   8.3     8.5     8.7    10.4    4.8    3.5    2.5    1.9    3.2    4.9    3.2

The eleven passes took 138 minutes (R17 60); the first three ran beside
the thin revision's route, the others alone.

The ECO repeated trial EG1 and run R18 to the figure: its func round
planned 131 changes for the route's -0.488 ns at ss, 121 rerouted nets
with a pin outside their guides took the guides over their pin box, and
the router ended at 719 violations; the shift round planned 7 changes for
-1.245 ns and ended at 490. The detour check of 4a30946 reported no
touched net detoured, because it read dbWire::length (Run record: guides
and detours of the timing ECO's router (EG1 to EG3), section 2).

Sign-off of the base: SIGNOFF OPEN, 21 checks passed. Against R17:

.. code-block:: text

                                       R17                  R19
   router violations (route / ECO)     670 / 587            670 / 490
   routing faults, shorts              555, 125             462, 81
   antenna nets                        151                  148
   DRC markers (rules)                 138 (6)              115 (6)
   LVS shorts, SRAM edge faults        52, not recorded     35, 4
   func setup ss (endpoints, TNS)      -3.630 (340, -751.6)  -0.158 (16, -1.15)
   shift setup ss (endpoints, TNS)     -1.303 (4,264, -2,331)  -1.297 (4,224, -2,308)
   hold ss, tt, ff; setup tt           met                  met
   clock-pin slew tt (pins over)       190.9 ps (61)        191 ps (61)
   port skew func ss (bar 0.5)         0.499                0.498
   pins over slew / cap at ss          213 / 8              209 / 7
   power, IR                           83.98 mW, 6.56 mV    83.98 mW, 6.56 mV

The pin-box guides did what they were for: the functional miss is back at
the route's own level, -0.158 ns at 16 endpoints on the same
``u_tracker.unit_slot[0]_reg`` to ``u_tracker.offset_large_reg`` path,
against -3.630 ns in R17. They also cost one fault class. ``net3019``
(``wire3027``, a ``buf_16`` near the south edge at (316, 66) um, to
``u_tracker._956_/S`` and ``rebuffer3051`` at (480 to 503, 490 to 499)
um) has a pin box of 188 x 434 um that spans the 2 kbyte template SRAM
(``u_fit.u_template.u_sram``). Its guides over that box let the router run
it across the macro on met3 and met4, and all 25 routing faults on met3
and met4, the 4 LVS faults at the macro's edge and shorts with VPWR and
VGND there are on this net (the LVS faults at the places of its routing
faults); the route stage had left it without a marker.
A pin box that overlaps a macro needs guides that leave the macro out, or
the global router's own guides for that net; the flow does not do that
yet.

The DRC markers are m1.2 (84), m2.2 (20), npc.2 (6), m3.2 and m4.2 (2
each, at ``net3019``) and m1.7 (1). All 462 located routing faults lie
west of x = 500 um, 170 of them in the
100 um square at (300 to 400, 500 to 600) um. The worst shift path runs
from ``scan_en`` along the spine to the east-end register
``u_canceller.data[108]_reg/SCE``, as in R17.

3. Not run or not checked
=========================

- The pin comparison of the two final databases and its bad-input case
  (``make pin-compare``, ``make pin-compare-bad``) failed because the
  thin revision's final database does not exist; ``make signoff`` then
  compared the global-route databases, which passed.

- The thin revision was not built past the second pass of its route, so
  R19 gives no thin figures, no thin views and no pin comparison of the
  two final databases; ``make signoff`` compares the two global-route
  databases instead, and its last line is ``make signoff: FAILED``. The
  thin rows of runs/signoff.csv stay from R16 and its rows in
  signoff/pending from R17.
- The proposed fix for ``net3019`` (guides that leave out the macros that
  a pin box overlaps) was not written or tried.
- ``make density-map`` and the router's violations by region over the
  whole die were not run on R19's databases; the count by 100 um square
  above is of the sign-off's located routing faults.
- The ECO's corrected detour report (e1b1030) did not run in R19, which
  used 4a30946; its figures for R19's ECO databases (28 nets, 39.8 mm
  beyond their boxes, after the func round) come from its lines run by
  hand on the saved database.
