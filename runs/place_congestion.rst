=====================================================
Run record: congestion of the base outline at 43%
=====================================================

1. Result
=========

The base placement was taken from 50,376 overflowing global-route cells
(run P5 of the base placement record) to 749 after the clock tree (run T2,
met1 and met2 held back 0.15, met3 and met4 0.1). Functional setup at ss is
+0.52 ns after the tree and its repair with placement parasitics, and
-0.077 ns on the global routes (hold -0.101 ns at ss and -0.181 ns at ff). No run reached zero overflow. Detailed routing was
started on T2 with the limit ``ROUTE_MAX_OVERFLOW`` of 800, which is an open
item. Every run below was judged by its global route, with the congestion
picture and a count of each unit's cells and wire by region. None of them
changed the RTL. The figures come from commits 316993f and 8db5676.

The pictures ``gurla_rfi_placement.png`` and ``gurla_rfi_congestion.png``
show run T2 on the global routes after the tree. Its overflow lies in three
spots: the canceller's cells east of ``u_model``, the ring's sample side
under ``u_dly_h1``, and the neck between the west end and the centre channel.

.. code-block:: text

   met1   333504  usage 58%   overflow 416      (0.2 held back)
   met2   305788  usage 65%   overflow 693
   Total                               749      (met1, met2 0.15; met3, met4 0.1)

2. Diagnosis
============

With the synthesized netlist flat, only registers kept a unit's name, and the
earlier diagnosis (long wires between units) rested on them. Synthesis now
keeps each unit a module until mapping, and flattens afterwards, so that every
cell carries its unit's instance path (55,191 cells against 53,757 flat, and
0.2 ns better at ss). Counted by driving unit, the half-perimeter wire of run
H1 was:

.. code-block:: text

   u_canceller        451 mm   u_ring.u_node      253 mm
   u_fit.u_project    390 mm   u_tracker          230 mm
   top (repair)       653 mm   u_fit.u_generator  222 mm

Wire between units was a few tens of millimetres. Wire inside the units
dominates, and the repair buffers of the top level drove 653 mm on 880 nets of
about 21 pins, each spread over about 700 um. Those were the gain-based trees
of the scan enable (11,838 pins), ``sample_rst_n`` (3,624) and
``ring_sync_rst_n`` (786). The register-file units (ring node, ring sample,
tracker) need more wire per cell than the others (4 to 5 um/um2 against 3),
and they sat together at the west end. Nets routed over the macros, whose
four routing layers are blocked, made up most of the rest: tie cells of the
unused SRAM ports placed beyond the macro's far side, one tie cell for the
whole design (160 pins), and unit halves split by a macro.

3. Runs
=======

Each run changed the causes named in its row. Overflow is the global-route
total on met1 to met4 with the adjustment in the last column (0.45, 0.35,
0.1, 0.1 on met1 to met4 before run M2, the platform's 0.2 from then on).
Slack is the worst functional and shift setup slack at ss with placement
parasitics and ideal clocks.

====  ==========================================================  ========  ========  ============  ======
Run   Change                                                      func ss   shift ss  Overflow      Adj.
====  ==========================================================  ========  ========  ============  ======
P5    Previous record: gain trees on every net, flat netlist      +0.474    +0.656    50,376        0.45
E1    Gain trees only on nets of 32 loads or more                 +0.049    +0.674    35,537        0.45
E2    E1 with routability-driven placement                        n/a       n/a       crash (1)     0.45
H1    E1 with unit names kept through synthesis                   +0.651    +0.429    33,928        0.45
H2    H1, fanout limit of 24 by the repair's Steiner split        n/a       n/a       stopped (2)   0.45
H4    H1, trees built by halving the loads by location            +0.698    +0.424    19,332        0.45
H4    the same placement                                          +0.698    +0.424    10,314        0.2
H5    H4, 170 um north gap kept free, west end 250 um             +0.500    +0.276    32,725        0.45
H6    H5 with routability-driven placement                        +0.931    +0.517    35,109        0.45
H7    H4, caps of 40% on the west end and the wide gap (3)        +0.700    +0.112    14,696        0.45
H7    the same placement                                          +0.700    +0.112    6,934         0.2
H8    H7, east end capped at 40%, input strip at 35%              +0.626    +0.209    34,315        0.45
H9    H8 with the input strip at 25%                              n/a       n/a       25,535        0.45
M1    H7, east end capped at 40%                                  +0.227    +0.090    7,279         0.2
M2    M1, a tie cell for each tied pin, strip at 50%, caps to     +0.619    +0.270    6,061         0.2
      750 um east of the template's west edge
H10   M2 with the cap 250 um east of it                           n/a       n/a       crash (1)     0.2
M3    M2, SRAM port-1 ties moved to the side gaps, end caps 30%   +0.851    +0.107    3,151         0.2
H11   M3, west end 250 um wide, fit gap 400 um                    +0.396    +0.310    9,443         0.2
H12   M3, south row turned R180                                   +0.980    +0.024    3,111         0.2
H13   H12, west end beside the template capped at 15%             n/a       n/a       crash (1)     0.2
H14   H13, west part capped to 1,300 um                           n/a       n/a       10,738        0.2
H15   H13, placement density 0.50                                 n/a       n/a       crash (1)     0.2
H16   H15 with the south row MX                                   +0.995    +0.348    755           0.2
T1    H16, 14 um routing channels at both ends of the north row,  tree      tree      5,120 (4)     0.2
      north gap 142 um
T2    T1 with the north gap at 170 um (core 28 um wider), met3    tree      tree      1,641 (4)     0.2/0.1
      and met4 held back 0.1
T2    the same, met1 and met2 held back 0.15, four threads (5)    tree      tree      697 (4)       0.15/0.1
T2    the same, 30 congestion iterations                          tree      tree      2,455 (4)     0.2/0.1
X2    T2, centre between the west part and the gap capped at 40%  tree      tree      8,308 (4)     0.2/0.1
X3    T2, placer stopped at 3% and 5% overflow                    n/a       n/a       diverged      n/a
X4    T2, placer stopped at 7% overflow                           tree      tree      1,746 (4)     0.2/0.1
Y1    T2, middle of the centre capped at 55%, wide south gap 50%  tree      tree      16,479 (4)    0.2/0.1
Y2    T2, wide south gap capped at 50%                            tree      tree      13,574 (4)    0.2/0.1
S1    T2, cells in and beside crowded cells padded two sites and  tree      tree      13,150 (4)    0.2/0.1
      legalized again, then routed again
====  ==========================================================  ========  ========  ============  ======

(1) The global router stopped with GRT-0229, an edge usage of 65,535 under
``u_cap_h`` in the routing margin. The same edge failed in both runs; no run
of the final settings has met it.

(3) From H7 on, placement was routability-driven (``PLACE_ROUTABILITY``), as
the settings file had it. The runs that stopped with GRT-0229 were all
routability-driven.

(4) After the clock tree, its repair and the shift-mode repair. Functional
setup on the global routes was -1.4 to -1.5 ns at ss with met1 and met2 held
back 0.2, and -0.077 ns with 0.15, against +0.5 ns on the placement.

(5) A global route alone of T2's database on four threads. The flow's own
stage, on seven threads, ends at 749 with the same settings.

(2) ``repair_design`` with a fanout limit ran for over ten minutes on the scan
enable without finishing its first pass and was stopped.

The density caps are partial placement blockages, which the global placer
honours with dummy cells. The legalizer takes them as full blockages, so the
global placement stage removes them before writing its database. Keeping the
wide north-row gap free (H5) or capping the input strip (H8, H9) pushed the
detector across the macros, and their wires crossed the north row. Widening
the west end (H11) lengthened the wire more than it relieved the neck.
Turning the south row R180 keeps port 0 to the north, as the plan asks, and
puts the template's port-0 address and control pins on its east side, away
from the ring node at the west end. The ``SOUTH_ORIENT`` setting and the
floorplan check accept MX and R180.

4. Repair on the global routes
==============================

On T2, slew repair with global-route parasitics resized 223 cells. The
setup and hold repair that followed left cells whose incremental reroute the
router refused (GRT-0232, congestion too high) after about 30 minutes, and so
did the antenna repair on the global routes, which found 1,559 violations and
put in 696 jumpers and 4,399 diodes before it stopped the same way. Both
rerouting steps run only without overflow, so the stage now skips them while
cells overflow, and antennas are left to the rounds after detailed routing.

5. Not checked
==============

Only the runs marked in the table were taken past placement. The shift mode
after the tree was repaired to zero violations on T2 (setup -2.94 ns before
the repair). The density caps act only in global placement, so later stages
are free to fill the capped regions.
