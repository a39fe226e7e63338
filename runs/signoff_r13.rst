======================================================================
Run record: make signoff of both revisions from a clean checkout (R13)
======================================================================

1. Run
======

R13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
e754675, with build/ linked to an empty folder, as one command at the
committed settings, not touched while it ran. Both revisions were built side
by side from the base's global placement on, seven threads each for the
flow and seven for each router. It started at 06:05 and ended at 10:11
(4 h 6 min), with ``make signoff: done`` and exit status 0. It is the first run of ``make signoff`` in which both revisions
went from a clean checkout through routing, the ECO, fill, GDS, the full
sign-off, the views and the pin comparison; neither is signed off.

The only change since R12 (dfe7b80) that touches what the base builds is the
route stage's split into two sessions (d65ecec); the antenna rounds after
the router did not start (899 router violations, gate 200), so the base
rebuilt R12 to the figure: the same 899 router violations, the same ECO
result, and the same sign-off figures to the last digit (setup at ss
-1.377085 ns, shift -3.666415 ns, 311 DRC markers, 1,267 routing faults,
85.28 mW, 6.676 mV). The thin revision's router budget is new (e754675):
passes 0 to 5 in the route stage and 0 to 1 in each ECO round
(Run record: cell growth after placement and density, section 6).

==================================  =====  ==============================================
Stage                               Ended  Result
==================================  =====  ==============================================
Synthesis                           06:06  55,494 cells, 182 clock gates inferred
Base floorplan to scan repair       06:18  as R12
Base global route and repairs       06:24  overflow 0 on the first route, 1 after repair
Thin floorplan to scan repair       06:21  from the base's scan netlist
Thin global route (no repair)       06:25  overflow 28 on the first route
Base route (11 router passes)       08:14  899 router violations, 141 antenna nets
Thin route (6 router passes)        08:43  23,880 router violations, 313 antenna nets
Base ECO, two rounds                09:04  1,326 router violations
Base fill, extraction, timing, GDS  09:11
Thin ECO, two rounds                09:34  46,921 router violations
Thin fill, extraction, timing, GDS  09:39
Base sign-off                       09:40  SIGNOFF OPEN, 21 checks passed
Base clock-report, scan-sim,        09:47  pass, each refusing its bad input; views
views, xcheck                              written
Thin sign-off                       10:10  SIGNOFF OPEN, 22 checks passed
Thin views, pin comparison          10:11  views written; pin comparison passes and
                                           refuses the moved-pin copy
==================================  =====  ==============================================

runs/signoff.csv holds both revisions' figures of this run (``--record``).

2. Base
=======

The base's figures are R12's (Run record: make signoff from a clean
checkout (R12), sections 3 and 4), found again from a clean checkout of a
later commit. Router passes (violations after each, elapsed minutes):

.. code-block:: text

   pass        0       1       2       3      4      5      6      7      8      9     10
   base   84,806  60,388  57,101  18,585  7,786  4,840  3,811  2,840  2,113  1,628    899
   min      13.3    14.9    14.2    16.1    7.4    4.9    4.0    3.3    5.6    8.1    8.1

The eleven passes took 100 minutes at seven threads (the route stage 110
minutes in all), beside the
thin revision's router on the other seven.

Sign-off: SIGNOFF OPEN, 21 checks passed; open: routing (1,267 faults, 612
met1 shorts among them, 340 shorts), antenna (141 nets), drc (311 markers in 8
rules), lvs (76 shorts, VPWR with VGND among them), slack (func setup
-1.377 ns at ss; shift -3.666 ns at ss and -0.216 ns at tt at the scan
enable; hold met), clocks (port skew 0.525 ns in func at ss against 0.5, one
of 122 port registers; clock-pin slew 171.4 ps at tt against 150, 51 pins),
electrical (223 pins over the slew limit and 9 over their capacitance at
ss). Passed: design, size, bench, coverage, structure,
grid, parasitics, macros, placement, corners, equiv, crossings, mutants,
exceptions, constrained, sdc, gatesim, power (85.28 mW), ir (6.676 mV,
0.37%), rtl (7 of 7), goals. Not applicable: lock, frozen, rebuilt, levels,
faults, record (being recorded).

``make clock-report`` passed (clk skew 2.023 ns at ss, worst clock-pin slew
0.485 ns at ss, none over the SDC's 1.5 ns) and refused its tight copy;
``make scan-sim`` passed on all eight chains of the final netlist and
refused the swapped copy; ``make views`` wrote the base's views; ``make
xcheck`` passed (2,266 samples, none X or Z) and refused its bad copy.

3. Thin revision
================

The thin revision's global-route stage and the route stage's first part
repeated T13 (Run record: the thin revision's route, section 5): 28
overflowing gcells on the first route, 1,695 diodes on the guides, 13 gcells
after the reroute with the diodes, 78 detoured clock nets routed again
alone (16 left over 1.5 times their pin box). Its six router passes matched
T13's first six:

.. code-block:: text

   pass         0       1       2       3       4       5
   thin   113,726  87,497  82,964  45,056  31,590  23,880
   min       18.7    21.1    18.0    25.2    17.4    13.0

The antenna round did not start (23,880 violations). The ECO's repair then
worked on the guide estimate, which read setup at ss as met after its 852
changes in the operating mode, but its two router passes a round took the
route from 23,880 to 45,854 violations (operating mode) and 46,921 (shift),
and on the final extraction setup at ss reads -28.612 ns: one ``o21ai_0``
(``u_canceller._7414_``) drives 0.69 pF of routed wire with 36.5 ns of slew,
a detour of several millimetres that the unfinished route left. Shift setup
at ss is -4.271 ns, hold is met at ss and ff.

Sign-off of the thin revision: SIGNOFF OPEN, 22 checks passed; open:
routing (26,245 faults), antenna (345 nets), drc (10,027 markers in 17
rules, m1.2 4,909 and m2.2 3,607 among them), lvs (618 shorts, VPWR with VGND
among them, and wires at the SRAMs' inner met1: 8,742 faults at the edges of
the 2 kbyte macros, 31 at the 1 kbyte macros'), slack (func setup -28.643 ns
at ss and -6.260 ns at tt, shift -4.853 ns at ss and -0.733 ns at tt; hold
met at ss, tt and ff), clocks (port skew 0.667 ns in func at ss, 33 of 122
port registers over 0.5 ns; clock-pin slew 303.7 ps at tt, 127 pins over
150), electrical (1,182 pins over the slew limit at ss, 54 over their
capacitance). Passed: design, size, bench, coverage, structure, grid,
placement, parasitics, corners, crossings, macros, equiv, mutants,
constrained, sdc, exceptions, gatesim, frozen (the base's scan-inserted
netlist, its logic and pin order kept), power (84.81 mW), ir (7.005 mV,
0.39%), rtl (7 of 7) and goals (6 of 6, the die area of 3,428,937 um2 among
them). Not applicable: lock, rebuilt, levels, faults, record (being
recorded).

``make views-thin`` wrote the thin revision's views (GDS, LEF, netlist, pin
file, SPEF and Liberty model for ss and ff, SDC for each mode), which are
not for hand-off. ``make pin-compare`` on the two revisions' final
databases passed: 161 pins compared (north 42, south 45, west 40, east 34),
nothing moved on the north, west and east edges, the south pins in their
order and positions, and 154 met5 strap ends kept from the north-west
corner (4 of the base's lie outside the thin core). ``make pin-compare-bad``
refused the copy with ``clk`` moved by one met3 track (from 464.630 to
463.950 um from the north-west corner).

4. What R13 settles and what it does not
========================================

Settled: ``make signoff`` runs as one command from a clean checkout for both
revisions, within four hours on this machine, and its records (runs/signoff.csv
for both, the views of both, the pin comparison of both final databases)
exist. The base's results repeat exactly from a clean checkout.

Not settled: neither revision is signed off. The base's misses are R12's.
The thin revision's route does not converge within its budget (six passes
left 23,880 violations; T13's eleven left 9,702 in 232 minutes), and its ECO
on that route makes the route and the timing worse, so its figures are
those of an unfinished route. The cause found so far is the density of the
centre channel after the flow's growth (Run record: cell growth after
placement and density).

5. Not run or not checked
=========================

The router's violations by region were not counted for R13 (R12's and T13's
are in their records). ``make density-map`` was not run on R13's databases,
since they repeat R12's and T13's up to the route.
