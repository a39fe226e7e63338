===========================================================================
Run record: make signoff of both revisions from a clean checkout (R14)
===========================================================================

1. Run
======

R14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
102caee, with build/ linked to an empty folder, as one command at the
committed settings, not touched while it ran. It is the first full run
with ``clkbuf_8`` sink buffers in the clock tree and the scan enable spine
(Run record: clock tree buffers and scan enable spine). It started at 12:06
and ended at 15:19 with ``make signoff: FAILED``: the base's ECO stopped, so
the base had no sign-off in the command. The thin revision went through to
its sign-off, views and pin comparison.

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis to both scan repairs      12:13  as SP1 at the scan repair
Thin global route (no repair)       12:19  overflow 13 on the first route, 112 after the
                                           antenna repair, as SP1
Base global route and repairs       12:24  overflow 0 throughout; func setup at ss
                                           -1.392 ns, as SP1
Base route (11 router passes)       13:56  763 router violations, 124 antenna nets
Base ECO                            14:04  stopped: ``[ERROR DRT-1231] Pin
                                           u_fit._959_/A1 does not have access point``
Base xcheck                         14:04  pass, refusing its bad copy
Thin route (6 router passes)        14:23  23,837 router violations, 303 antenna nets
Thin ECO, two rounds                14:55  43,996 router violations
Thin fill, extraction, timing, GDS  15:00
Thin sign-off                       15:18  SIGNOFF OPEN, 22 checks passed
Thin views, pin comparison          15:19  views written; pin comparison passes and
                                           refuses the moved-pin copy
==================================  =====  ==============================================

Up to the global routes both revisions repeated trial SP1 to the figure,
although SP1 ran at four threads and R14 at seven. runs/signoff.csv holds the
thin revision's row from this run (``--record``); the base's row comes from
R14b (section 3).

The pin comparison ran on the thin revision's final database against a base
final database that run R14a (section 3) had written in the same checkout
by then; the comparison reads pin shapes, which no ECO changes.

2. The base's ECO stop
======================

The ECO's first round planned 128 changes and then started the router on
the routed database. The router stopped in its first pass on DRT-1231 at
``u_fit._959_/A1``, a ``mux2_8`` input on net ``cap_t0[3]``, outside the
reset leaves whose wires the ECO clears for this reason (Run record: make
signoff from a clean checkout (R12)). The fault is OpenROAD's restart on a
routed database, not the sign-off command's.

Fix (da6a100): when the router stops on DRT-1231, the ECO reads the pins
that its messages name, clears the wires of their nets, and starts the
router again in the same session, up to five times. On a copy of R14's
route, with the same inputs at the same seven threads, the router stopped
at the same pin, started again after ``cap_t0[3]`` was cleared, and both
rounds ran through (trial e14, 45 minutes).

3. The base from R14's route: R14a and R14b
===========================================

Both continue R14's base from its route database, in R14's checkout or a
clone of a later commit whose stages up to the route have the same inputs
(the stage stamps matched).

- R14a: R14's checkout, ``make gds ECO_REPAIR=0`` (the ECO reports and
  changes nothing), then the sign-off command without ``--record``,
  ``make clock-report`` and ``make scan-sim``.
- R14b: a clone of d18e8c9 (the ECO fix), the ECO's outputs of trial e14
  taken in by their content hash, then the base's part of ``make signoff``:
  ``make gds``, the sign-off command with ``--record``, ``make
  clock-report`` and ``clock-report-bad``, ``make scan-sim`` and
  ``scan-sim-bad``, ``make views``.

ECO of R14b (trial e14): the first round put in 33 cells, resized 95 and
took the router from 763 to 911 violations; the second (shift) changed 3
cells and ended at 611. On its extraction, func setup at ss went from
-1.934 to -1.400 ns and shift from -2.065 to -2.077 ns; hold met.

Base router passes (violations after each, elapsed minutes), R14 against
R13:

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   R14    83,823  60,114  56,066  17,888  8,203  4,598  3,007  2,524  1,854  1,603    763
   min      10.8    10.0     9.7    12.6    7.2    4.6    3.9    3.1    4.9   11.4    5.8
   R13    84,806  60,388  57,101  18,585  7,786  4,840  3,811  2,840  2,113  1,628    899

The eleven passes took 84 minutes at seven threads (R13 100), within the
90-minute budget, beside the thin revision's router.

Sign-off of the base (R14b): SIGNOFF OPEN, 21 checks passed. Against R13:

.. code-block:: text

                                       R13                  R14a (no ECO)        R14b
   router violations (route / ECO)     899 / 1,326          763 / n/a            763 / 611
   routing faults, shorts              1,267, 340           727, 160             594, 148
   antenna nets                        141                  124                  125
   DRC markers (rules)                 311 (8)              264 (7)              204 (7)
   LVS shorts                          76, VPWR-VGND among  51                   52
   func setup ss (endpoints)           -1.377 (193)         -2.003 (393)         -1.409 (324)
   shift setup ss / tt                 -3.666 / -0.216      -2.111 / met         -2.102 / met
   hold ss, tt, ff                     met                  met                  met
   port skew func ss                   0.525 (1 over)       0.355                0.358
   clock-pin slew tt (pins over)       171.4 ps (51)        190.7 ps (61)        190.5 ps (61)
   pins over slew / cap at ss          223 / 9              637 / 65             158 / 4
   power, IR                           85.28 mW, 6.68 mV    84 mW, 6.54 mV       84.00 mW, 6.54 mV

The worst functional path of R14b runs from ``u_ring.u_sample.cfg_slot_pri[75]_reg``
to ``u_tracker.trk_slot_ok_reg``; the worst shift path ends at
``u_ring.u_node.slot_en[7]_reg/SCE``. The LVS shorts listed by the command
include VGND with signal nets; VPWR does not appear among those listed. The
clock-pin slew is the one figure that got worse: the ``clkbuf_8`` sink
buffers drive their leaf nets with a slower edge.

R14b's passed checks: design, size, bench, coverage, mutants, gatesim,
equiv, rtl (7 of 7), structure, crossings, placement, macros, grid, power,
ir, corners, parasitics, sdc, constrained, exceptions, goals. Not
applicable: lock, frozen, rebuilt, levels, faults, record (being recorded).
R14a's sign-off ended in SIGNOFF FAIL only because its record check compared
it with R13's figures in runs/signoff.csv; its other checks are in the table.

``make clock-report`` passed in R14a and R14b (clk skew 2.191 ns at ss,
worst clock-pin slew 0.415 ns at ss against the SDC's 1.5 ns);
``make scan-sim`` passed on all eight chains in both. In R14b
``clock-report-bad`` and ``scan-sim-bad`` refused their bad inputs and
``make views`` wrote the base's views.

4. Thin revision
================

Six router passes, R14 against R13:

.. code-block:: text

   pass         0       1       2       3       4       5
   R14    113,351  87,969  82,851  44,696  29,482  23,837
   min       13.8    14.5    16.9    24.1    18.6    16.7
   R13    113,726  87,497  82,964  45,056  31,590  23,880

The ECO's first round planned on the guide estimate and took the route
to 43,190 violations, the second to 43,996; on its extraction func setup
at ss went from -15.877 to -9.254 ns, shift stayed at -2.54 ns, hold met.

Sign-off: SIGNOFF OPEN, 22 checks passed (design, size, bench, coverage,
structure, grid, placement, crossings, macros, equiv, parasitics, corners,
frozen, gatesim, constrained, exceptions, sdc, mutants, power 83.88 mW, ir
6.94 mV or 0.39%, rtl 7 of 7, goals 6 of 6). Open, against R13:

.. code-block:: text

                                       R13                  R14
   routing faults, shorts              26,245, 12,678       24,538, 12,156
   antenna nets                        345                  326
   DRC markers (rules)                 10,027 (17)          10,049 (16)
   LVS shorts, SRAM edge faults        618, 8,773           636, 11,524
   func setup ss / tt                  -28.643 / -6.260     -9.284 / -1.213
   shift setup ss / tt                 -4.853 / -0.733      -2.615 / met
   port skew func ss (over 0.5)        0.667 (33)           0.714 (3)
   clock-pin slew tt (pins over)       303.7 ps (127)       227.0 ps (156)
   pins over slew / cap at ss          1,182 / 54           1,435 / 60

The thin revision's figures are still those of an unfinished route; the
cause stands as in Run record: cell growth after placement and density.
``make views-thin`` wrote the thin views (not for hand-off); ``make
pin-compare`` passed (161 pins, nothing moved on the three kept edges, the
south pins in order and position) and ``make pin-compare-bad`` refused the
moved-pin copy.

5. What R14 settles and what it does not
========================================

Settled: the spine and ``clkbuf_8`` sink buffers hold up through routing and
sign-off. The base's shift miss falls from -3.666 to -2.102 ns at ss and
is met at tt; the base's router converges further within the budget (763
after the route, 611 after the ECO), and DRC, LVS shorts, routing faults and
electrical misses fall; the port skew now passes. The thin revision's
functional miss falls from -28.6 to -9.3 ns.

Not settled: neither revision is signed off. ``make signoff`` of commit
102caee ends FAILED for the base's ECO stop; the base's sign-off figures come
from R14b, a continuation with the fix of da6a100, not from one clean
command. The clock-pin slew is worse. The thin route does not converge.

A weakness found in R14b: the route's extraction writes the date into the
SPEF header (``*DATE``), and the ECO stage's stamp hashes the SPEF files, so
an extraction run again on the same route changes the ECO's stamp although
the parasitics are the same. R14b therefore took trial e14's SPEF files
with its ECO outputs; they differ from R14's only in that line.

6. Not run or not checked
=========================

``make signoff`` has not been run from a clean checkout of da6a100 or later.
R14a did not run ``clock-report-bad``, ``scan-sim-bad`` or ``views``. The
router's violations by region and ``make density-map`` were not run on R14's
databases.
