=====================================================================
Run record: clock tree buffers and scan enable spine
=====================================================================

1. Why
======

After run R13 (Run record: sign-off run R13) the base misses functional
setup at ss by 1.377 ns, shift setup at ss by 3.666 ns at the scan enable,
and the clock-pin slew bar (171.4 ps at tt against 150, 51 pins). Trial CB1g
(Run record: cell growth after placement and density, section 4) had shown
that ``clkbuf_8`` sink-cluster buffers halve the functional miss at the
global-route stage but leave the shift miss 0.3 ns worse at the scan
repair. This record judges three changes at the global-route stage, before
routing, and gives the reasons for the settings of run R14.

2. Trials
=========

Each trial ran in a copy of the checkout at 8de98f7 with the change of its
row, on R13's databases (a clean clone of e754675, Run record: sign-off run
R13), up to and including ``make global-route`` of its revision.

======  ===========================================  ======================  =======
Trial   Change                                       Starts from             Threads
======  ===========================================  ======================  =======
SP1     ``clkbuf_8`` sink buffers and the scan        global placement of     4 each
        enable spine (``SCAN_SPINE_STEP`` 800),       each revision, side
        both revisions                                by side
CB1t    ``clkbuf_8`` sink buffers, thin revision      thin detail placement   7
LP1     ``clkbuf_8`` sink buffers and leaf drivers    base detail placement   7
        moved beside their registers
        (``CLOCK_LEAF_PULL`` 50)
======  ===========================================  ======================  =======

SP1's global-route stages first stopped in their antenna repair with the
tool's message ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
net54_tap4_north``: the spine's nets are kept from the timing repair, and a
kept net takes no diode. The antenna repair now lifts the mark for its own
run and sets it again after it (flow/antenna_repair.tcl, used by the
global-route stage, the route stage and its antenna rounds), and both stages
were run again on the same scan-repair databases.

The global-route stage repairs and reports the functional mode only. Shift
setup on the global routes was measured with
``runs/scripts/shift_on_global_routes.tcl``, which routes the stage's
database again at the flow's settings and times it with the shift SDC at
ss, and the clock-pin slew with ``runs/scripts/clock_pin_slew.tcl`` at tt
(both trial measurements outside the flow; the second stops with an error on
a missing database, tried with ``ODB=/nonexistent.odb``: exit status 1).

3. Base
=======

Figures in ns at ss unless stated. R13 and CB1g at seven threads.

.. code-block:: text

                                          R13              CB1g             SP1              LP1
   shift setup after the scan repair      -2.136           -2.437           -1.621           -2.437
   shift setup on the global routes       -3.615           -4.170           -2.094           not measured
     (TNS)                                (-11,564)        (-16,679)        (-3,781)
   first global route overflow            0                0                0                0
   func setup before the repair           -13.683          -11.407          -3.880           -12.119
   func setup after the stage             -2.593           -1.295           -1.392           -4.014
     (TNS)                                (-319.3)         (-31.95)         (-1.699)         (-254.1)
   hold ss / ff after the stage           -0.225 / -0.240  0.000 / -0.055   0.000 / -0.016   -0.076 / -0.174
   overflow after the antenna repair      1                1                0                14
   cells um2 after the stage              766,191          766,217          762,427          769,255
   west square (x 300-400, y 500-600)     80.1%            80.6%            80.0%            81.8%

SP1, the spine with ``clkbuf_8`` sink buffers, halves the shift miss on the
global routes and takes its total to a third of R13's, while the functional
figures stay near CB1g's (the worst 0.1 ns worse, the total a twentieth)
and hold and overflow end at or near zero. The cells after the stage take
3,790 um2 less than CB1g's (6,426 um2 fewer buffers, 3,327 um2 more hold
delays). The west square stays at 80%.

The worst shift path left in SP1 ends at a clock gate's test enable
(``u_fit.u_project._10585_``): the gate's clock arrives 2.6 ns before the
registers' mean, from which the SDC counts the 45 ns input delay, and the
scan enable reaches it through three spine repeaters and its tap in 3.4 ns.

LP1 moved 107 leaf drivers and took the clock pins over 150 ps at tt on the
clock-tree estimate from 63 (CB1) to 20, but its global-route stage ended
with functional setup at -4.014 ns: after the antenna repair's reroute the
repair found 341 setup endpoints and 969 hold endpoints (-1.117 ns, mostly
``u_tracker``), against 122 and 146 in CB1g. A moved leaf driver leaves the
long wire on its input net, which the global router may send round the
crowded west end, as it did with the clock nets of run R12 (Run record:
sign-off run R12, section 2). The move is kept as the setting
``CLOCK_LEAF_PULL`` and is off.

On the global routes of R13, CB1g and SP1, 155 register clock pins are over
150 ps at tt. In R13 and SP1 the worst (1,266 and 1,078 ps) lies behind a
clock net that the global router detoured, which the route stage routes
again alone (``ROUTE_CLOCK_DETOUR``); CB1g's worst is 221 ps.

4. Thin revision
================

The thin revision is not repaired on its global routes
(``GLOBAL_ROUTE_REPAIR_THIN`` 0), so its figures stand before and after the
antenna repair. R13 and CB1t at seven threads, SP1 at four.

.. code-block:: text

                                          R13 thin         CB1t             SP1 thin
   shift setup after the scan repair      -1.687           -2.536           -2.097
   shift setup on the global routes       -5.158           -7.027           -4.476
     (TNS)                                (-12,532)        (-26,898)        (-18,051)
   first global route overflow            28               95               13
   overflow after the antenna repair      165              107              112
   func setup before / after antennas     -13.818 / -9.837 -14.365 / -14.376 -15.678 / -19.692
   hold ss before / after antennas        -4.724 / -2.441  -1.821 / -1.301  -1.929 / -1.982
   cells um2 after the clock tree         742,334          743,878          738,710
   channel bins at 80% or more            24 of 64         24 of 64         22 of 64

In the thin revision the spine improves the worst shift slack on the global
routes by 0.7 ns but not the total, which is half as large again as with
the fanout tree; ``clkbuf_8`` sink buffers alone make both worse. Neither
change thins the channel. The functional misses are left to the
ECO on the detailed routes; SP1's is the largest after the antenna repair
(-19.692 ns). The hold misses are under half of R13's with ``clkbuf_8`` sink
buffers. The thin revision
takes the base's settings, so run R14 builds it with both changes; they
were chosen for the base.

5. Settings of run R14
======================

``CLOCK_SINK_BUFFER`` becomes ``clkbuf_8`` and ``SCAN_SPINE_STEP`` 800 (commit
102caee); ``CLOCK_LEAF_PULL`` stays 0. The SP1 figures come from four
threads; run R14 builds at the committed seven.
