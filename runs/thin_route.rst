=================================================================
Run record: first detailed route of the thin revision (T13, B13)
=================================================================

1. Runs
=======

Two trials ran side by side at seven threads each, in snapshots of the
repository, on databases of run R12 (runs/signoff_r12.rst), which came from
a clean clone of dfe7b80:

* T13, the thin revision from R12's scan-repair database of the thin
  outline, through ``make gds`` at commit 425df51's flow, in one make from
  the global-route stage on. Its route then went on in two copies: the
  committed flow with the timing ECO (T13), and the same route with the
  ECO reporting only (``ECO_REPAIR=0`` on the command line, T13r), so
  that fill, GDS, sign-off, views and the pin comparison could run within
  the session.
* B13, the base from R12's global-route database, the route stage alone
  with ``ROUTE_ITERATIONS=24`` on the command line instead of 10, to see
  where the detailed router's violations go after R12's eleven passes.

Neither is a sign-off run of a clean checkout, and neither renews
runs/signoff.csv or the README's targets, which stay R12's.

2. Thin revision: the change
============================

In R11 and R12 the thin revision's global-route stage stopped on GRT-0228
in the incremental reroute after its repair, and trial thgr3 showed that
the repaired placement overflowed where the first route had not (13
overflowing gcells before, 4,459 after the incremental reroute of the
8,482 nets that the repair and its legalization touched). The repair ran
on the first route's estimate, in which 71 clock nets ran 92 mm beyond
their pin boxes round the 28 overflowing gcells at the top edge of
``u_template`` and hold read -4.7 ns at ss; the route stage routes those
clock nets again anyway before detailed routing.

Commit 425df51 therefore gives the global-route stage a setting,
``GLOBAL_ROUTE_REPAIR``: 1 for the base, which repairs as before, and 0 for
the thin revision (``GLOBAL_ROUTE_REPAIR_THIN``), whose slew, capacitance
and timing repair on routed wires is left to the ECO on extracted
parasitics. The route stage, which routes the whole design again before
the detailed router, now routes it once more in full when its antenna
repair added overflow, with the diodes in place, and counts the antennas
again. On R12's base guides that repair added none (0 before and after,
repeated in B13), so the base is unchanged.

3. Thin revision: global route and route stage
==============================================

The global-route stage ran in four minutes (R12: stopped after about 80):

.. code-block:: text

   global route overflow 28
   before repair ss  setup WNS  -13.818 ns, TNS  -2449.298 ns, hold WNS   -4.724 ns
   global route ss  setup WNS   -9.837 ns, TNS  -2345.225 ns, hold WNS   -2.441 ns
   global route overflow before repair 28
   global route note: not repaired on the global routes (GLOBAL_ROUTE_REPAIR 0)
   global route overflow 165

The antenna repair put in 3,583 diodes, and its incremental reroute left
165 overflowing gcells. The route stage then reads:

.. code-block:: text

   route guides overflow 14
   route guides ss setup WNS   -8.324 ns, TNS  -1812.465 ns, hold WNS   -1.570 ns
   route guides antenna nets 329
   route guides antenna repair: 1695 diodes, 9 nets left, overflow 167 (before 14)
   route guides routed again with the diodes: overflow 13, antenna nets 280
   route guides clock nets over 1.5 times their pin box: 78 nets, 93453 um beyond it
   route guides clock nets after routing them alone: 16 nets over, 60029 um beyond their pin boxes

So the detailed router started on the thin outline for the first time, at
13 overflowing gcells (gate 100). Routing the design again with the diodes
in place gave 280 nets over the antenna rule on the guides, against 9
left by the repair on the old routes: the new routes differ, and this
round was not followed by another repair.

4. Base: router passes beyond R12's eleven (B13)
================================================

B13 repeated R12's route stage to the figure (1,246 diodes, 21 clock nets
rerouted, 84,806 violations after the first pass and 899 after the
eleventh, as in R12) and then went on. Violations after each pass, with
the pass's time at seven threads:

==========  ==========  ========  ==========  ==========  ========
Pass        Violations  Minutes   Pass        Violations  Minutes
==========  ==========  ========  ==========  ==========  ========
0           84,806      10.3      13          443         9.6
1           60,388      12.3      14          396         7.9
2           57,101      15.5      15          349         6.2
3           18,585      15.5      16          315         4.5
4           7,786       6.2       17          436         3.8
5           4,840       4.9       18          244         7.4
6           3,811       3.8       19          152         3.5
7           2,840       2.7       20          144         2.8
8           2,113       4.3       21          135         4.5
9           1,628       7.3       22          119         4.7
10          899         8.5       23          119         26.0
11          685         5.0       24          97          2.2
12          540         4.2
==========  ==========  ========  ==========  ==========  ========

The first eleven passes took 91 minutes, all twenty-five 183. The last
hundred violations hold out through pass after pass, and pass 23 took 26
minutes for no gain. The antenna check after pass 24 found 146 nets over
the rule (R12: 141 after pass 10), so the extra passes did not clear
antennas either. With 97 violations left, the stage's antenna round
started (it runs at 200 or fewer): 183 antenna violations found for
repair.

Of the 97 violations after pass 24, 59 lie in one 100 um square, x = 300
to 400 um and y = 500 to 600 um, and 38 more within 200 um of it; they are
met1 and met2 shorts and spacing faults (2 touch VPWR or VGND). That is the
west end of the centre channel under ``u_dly_h0``, where R12's 899 had
their densest bins too. Counted on R12's databases, the cells there
(80 x 40 um at x = 280 to 360, y = 520 to 560 um) stood at 56% of the area
after global placement, 62% after detailed placement, 76% after the clock
tree and 80% after the repairs on the global routes; the clock tree put
9 clkbuf_16 and 8 clock gates of ``u_tracker`` into that box (14% of its
area). The whole channel grew from 49 to 57% after global placement to 56
to 74% at the route in 200 um bins, so the plan's 60% after repair is
not met there either. The passes cannot clear a spot that dense; the
cause to remove is the clock tree's cluster and the growth after global
placement, not the pass count.

5. Thin revision: detailed routing (T13)
========================================

Violations after each pass, with the pass's time at seven threads (R12's
base in brackets):

======  ==================  ========
Pass    Violations          Minutes
======  ==================  ========
0       113,726 (84,806)    17.8
1       87,497 (60,388)     21.3
2       82,964 (57,101)     16.6
3       45,056 (18,585)     23.4
4       31,590 (7,786)      14.8
5       23,880 (4,840)      14.6
6       19,430 (3,811)      13.6
7       17,817 (2,840)      12.1
8       15,233 (2,113)      22.5
9       13,253 (1,628)      28.5
10      9,702 (899)         47.5
======  ==================  ========

The eleven passes took 232 minutes, and the stage ended with 9,702
violations and 312 nets over the antenna rule (the round after the router
runs at 200 violations or fewer). By kind: met1 shorts 4,723, met1
spacing 2,118, met2 shorts 1,770, met2 spacing 840, met3 213, cuts and
met4 31; 136 touch VPWR or VGND. By place, 8,182 (84%) lie west of
x = 500 um, 4,508 of them at y = 500 to 600 um and 2,789 at y = 400 to 500
um: the same west end of the centre channel that holds the base's last
violations (section 4), here in a channel 38 um lower. The next cluster,
765, lies at x = 1,250 to 1,500 um, y = 500 to 600 um.

So the thin revision routes, but not near clean: the cause is the cell
density at the channel's west end, which the thin outline raises, not the
global route (13 overflowing gcells at the router's start).

6. Thin revision: fill, GDS, sign-off, views and pins (T13r)
=============================================================

The timing ECO of the committed flow would have started on 9,702
violations with two rounds of eight router passes; at T13's late passes
(22 to 48 minutes each) that would have run past the session, so T13's
make was stopped after its route and not taken up again. A copy of the
routed database ran ``make gds`` with ``ECO_REPAIR=0`` (extraction and the
ECO's reports, no change), fill, extraction and GDS in eight minutes. The
ECO's report on the extracted route:

.. code-block:: text

   func   extracted ss  setup WNS  -13.931 ns, TNS  -1753.519 ns, hold WNS   -0.058 ns
   func   extracted ff  setup WNS    0.000 ns, TNS      0.000 ns, hold WNS   -0.057 ns
   shift  extracted ss  setup WNS   -8.513 ns, TNS -21424.356 ns, hold WNS   -0.058 ns

Hold is close to met without any repair after the clock tree: the route
stage's clock reroute took back what the first global route's detours had
cost (-4.7 ns before). The worst setup path ends at the gate of the clock
gate ``u_tracker._3790_``, through a nor2_1 that drives 0.58 pF of routed
wire with a 16.5 ns slew, a net of the kind that the ECO's slew repair
buffers; it was not run.

The sign-off command on that database (``signoff run
signoff/gurla_rfi_thin.toml``, base from R12) ended in SIGNOFF FAIL with 20
checks passed: design, bench, size, grid, structure, placement, macros,
parasitics, corners, crossings, equiv (final netlist against the start
netlist), coverage, mutants, constrained, exceptions, sdc, gatesim,
frozen (logic and pin order: 0 changes), power (84.69 mW) and IR. It
failed:

==========  =====================================================================
Check       Figure
==========  =====================================================================
routing     2,383 shorts among the router's faults, 0 opens
antenna     312 nets
drc         2,177 markers in 12 rules, m1.2 1,407 and m2.2 560 among them
lvs         228 shorts, VPWR with VGND among them
slack       func setup -13.994 ns at ss (623 endpoints), -0.873 at tt; hold
            -0.066 ss, -0.079 tt, -0.071 ff; shift setup -8.777 ns at ss
clocks      port skew 0.670 ns in func at ss (35 of 122 port registers over),
            clock-pin slew 300.9 ps at tt (108 pins)
electrical  4,647 pins over the slew limit and 489 over their capacitance at ss
rtl         ch_cancelled[1] and 360 registers differ, 156 RTL registers
            without a partner (section 7)
goals       die_area_um2 3,428,937 against at most 3,428,860 (section 7)
record      runs/signoff.csv has no row for gurla_rfi_thin
==========  =====================================================================

The routed thin layout is in runs/gurla_rfi_thin_t13r_routed.png
(``make picture-routed`` on T13r's database, met5 straps hidden).

``make views`` wrote every view of the thin revision from this database
(GDS, LEF, netlist, pin file, SPEF and timing model for ss and ff, SDC for
each mode); they are views of an unrepaired, unclean route and are not
for hand-off.

The pin comparison of the two revisions' final databases (R12's base,
T13r's thin) passes, and refuses the copy with ``clk`` moved:

.. code-block:: text

   die: base 3224.140 x 1101.600 um, thin 3224.140 x 1063.520 um
   pins: 161 compared, north 42, south 45, west 40, east 34
   supply: 154 strap ends kept from the north-west corner, 4 of the base's outside the thin core
   pin_compare: all passed
   FAIL pin clk west: base met3 1.000 x 0.300 at (0.000, 464.630) from the north-west corner, thin met3 1.000 x 0.300 at (0.000, 463.950) from the north-west corner
   pin-compare refused build/gurla_rfi_thin/pins/moved.odb with clk moved

7. Two errors in the thin revision's sign-off configuration
===========================================================

Both came to light in T13r, the first sign-off of a routed thin database.

* rtl. The thin configuration still listed the ``[[retimed]]`` registers
  of the base's older synthesis (register arrays packed into memory
  words, and 27 merged registers). The base's synthesis has since kept
  register arrays as flip-flops with their names, and the base's
  configuration lists only the delay line's bank enables. The thin
  revision starts from the base's scan-inserted netlist, so its list must
  be the base's; with the old one the comparison left 156 RTL registers
  without a partner and found ``ch_cancelled[1]`` and 360 registers
  different. The thin configuration now takes the base's list.
* goals. The die-area goal read 3,428,860 um2, but its own derivation,
  3224.14 x 1063.52 um, gives 3,428,937.4 um2, which is the die that the
  thin flow draws (the sign-off command measures 3,428,937.4). The bound
  is now 3,428,938, the product rounded up; the outline itself is
  unchanged. With it the goal check passes on T13r's database
  (``--only design,bench,size,structure,placement,goals``).

With the base's list, ``--only rtl`` on T13r's database passes (7 of 7
items; 371 of 35,793 compare points rest on 20,000 random cycles, as on
the base).

8. Base: the antenna round after the router (B13)
=================================================

After B13's 25 passes (97 violations, 200 or fewer), the route stage's
antenna round started for the first time in any run, and OpenROAD stopped
in it:

.. code-block:: text

   [INFO GRT-0012] Found 183 antenna violations.
   Signal 11 received
    4# grt::RepairAntennas::insertDiode(...)
    6# grt::GlobalRouter::repairAntennas(odb::dbMTerm*, int, float, bool, bool, int)

In that session the clock nets had been routed alone after the full
reroute, so the global router's memory held only those nets (section 2 of
runs/signoff_r12.rst). In a new session on the same database
(``route_main.odb``) the repair put in 423 diodes without a fault, but the
router then stopped at once on DRT-1231 (``Pin
u_detector.product[18]_reg/RESET_B does not have access point``), the fault
that a router restarted on a routed database meets at reset pins, and that
the ECO's replay avoids by clearing the reset leaves' wires.

The route stage now writes ``route_main.odb`` and the router's count, and
runs the antenna rounds in a session of their own
(flow/route_antennas.tcl), which clears the wires of the 322 nets with a
RESET_B or SET_B pin before each round's router passes, as the ECO does.
Run on B13's database at four threads with B13's settings (a round of
eight passes):

.. code-block:: text

   antenna round 1: 322 reset nets cleared for rerouting on their guides
   route violations 695
   route antenna violations 15 after 1 repair rounds

Antenna nets fell from 146 to 15, but router violations rose from 97 to
695: the first pass after the clearing found 8,254, and the passes that
followed brought them down to 695 in 34 minutes. The round's gate stays
at 200 violations. The committed flow's ten passes leave more than that on
the base, so the round does not run there as the flow stands.

9. Not run or not checked
=========================

* The thin revision's timing ECO (T13 was stopped after its route), and
  so its repaired timing; T13r's timing figures are those of a route
  that was never repaired after the clock tree's stages.
* A clean ``make signoff`` of both revisions at this flow; runs/signoff.csv
  holds no row for the thin revision (its sign-off ended with ``record``
  failed for that reason) and keeps R12's base row.
* The thin revision's views are written but not judged by anything but
  the sign-off command's checks of the same database.
* The cause of the west-end density: the clock tree's cluster of
  ``u_tracker``'s gates and leaf buffers, and the growth from 56% after
  global placement to 80% after the repairs, were measured but not
  changed.
* The antenna-round session ran at four threads, not the flow's seven, so
  its figures are not what the flow would give to the violation.
