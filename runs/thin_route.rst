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
