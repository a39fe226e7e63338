======================================================
Run record: trial placement of the thin outline at 47%
======================================================

1. Result
=========

The same netlist was placed in the thin outline, 3034.2 x 1112.5 um at
47.01% utilization, 40.8 um shorter at the south edge. Timing is met as in the
base outline, but global routing overflows nearly twice as much, so the thin
revision is not routable with this floorplan (design review R6). The figures
come from ``make place-thin`` and ``make picture`` at commit aca69f2.

.. code-block:: text

   func   ss  worst slack setup    0.474 ns, hold    0.282 ns
   shift  ss  worst slack setup    0.539 ns, hold    0.282 ns
   region       area_mm2 rows_mm2   cells  cells_um2  density with_taps
   input_strip     0.136    0.124    6032      76849    61.7%     63.6%
   north_gaps      0.121    0.111    4339      42718    38.6%     40.0%
   centre          0.597    0.566   30617     371580    65.6%     67.3%
   south_logic     0.389    0.363   17259     203770    56.1%     57.8%
   Total           798716        689214           86.29%    17 / 26 / 95849

2. Diagnosis
============

The centre channel shrinks from 232 um to 198 um, and the placer moves about
2,700 cells into the input strip, which reaches 62%. Three regions exceed the
60% that the plan allows at placement. The base outline's hot spots grow, and
the input strip becomes a fourth.

3. Open
=======

The thin trial keeps no chain order of the base revision. The frozen
scan-inserted netlist, the pin comparison and the met5 track of the thin
outline are open and are listed in signoff/pending.

4. Trial with the base's current settings
=========================================

The thin outline was taken to the global route with the settings of base
run J (density caps loosened, routability-driven placement off, repair on
the global routes), with the base's synthesized netlist, at commit 83bc02d.
The placer raised its target density to 0.73 against 0.65 in the base.

.. code-block:: text

   global route ss  setup WNS   -0.317 ns, TNS     -0.317 ns, hold WNS    0.000 ns
   global route ff  setup WNS    0.000 ns, TNS      0.000 ns, hold WNS    0.000 ns
   global route overflow before repair 2470
   global route overflow 2565
   shift repair ss  setup WNS   -0.353 ns, TNS     -1.963 ns

Global routing overflows in 2,565 cells against 200 in the base, and the
shift-mode repair leaves -0.353 ns at ss. The thin revision stays
unroutable with this floorplan. Detailed routing was not started.

5. Thin revision from the base's scan-inserted netlist
=======================================================

The thin revision now starts from the base's globally placed database. Its
netlist is the one written after scan replacement and chain stitching, chain
order included, and its floorplan takes the outline, the macro places, the
blockages and the pins from the base's floorplan database. The base was built
with ``make global-route THREADS=4`` and the thin revision with
``make global-route-thin THREADS=4``, both in one build root at commit
e8b6757 on the base settings of commit f8f4ff9.

5.1 Outline
-----------

The floorplan reads the base's recorded cell area, macro area and core, and
removes as many whole rows from the core as bring the utilization to 47%,
rounded as the base floorplan rounds. Everything north of the middle of the
centre channel keeps its distance from the north edge, and everything south
of it keeps its distance from the south edge, so the strip in effect comes
out of the centre channel. The floorplan printed these lines.

.. code-block:: text

   base: core 3051.64 x 1136.96 um, 633407 um2 of standard cells, 1994830 um2 of macros, utilization 42.95%
   strip: 40.80 um, 15 rows
   outline: die 3062.68 x 1117.92 um
   core: 3051.64 x 1096.16 um at (5.52, 10.88)
   utilization: 46.91% (target 47%), 46.90% with the 633317 um2 of this netlist
   centre channel: 198.16 um between the rows
   pins: north 42, south 45, west 40, east 34

The figures of both revisions are given in the table below. The thin
netlist holds 90 um\ :sup:`2` less than the base's floorplan netlist because
stitching swept the ties of the scan outputs.

=======================  ===============  ===============
Figure                   gurla_rfi        gurla_rfi_thin
=======================  ===============  ===============
Utilization              42.95%           46.91%
Core (um)                3051.6 x 1137.0  3051.6 x 1096.2
Die (um)                 3062.7 x 1158.7  3062.7 x 1117.9
Die area (um2)           3,548,789        3,423,831
Centre channel           239.0 um         198.2 um
met5 offset from core    13.6 um          0.0 um
met5 strap ends          166              162
=======================  ===============  ===============

5.2 Pins and supply straps
--------------------------

The met5 offset is taken from the base's track, measured from the north
edge, and reduced to one pitch. 40.8 um is one and a half pitches, so the
thin revision's lowest VGND strap lies on the core's south edge.

.. code-block:: text

   met5: track 1134.24 um below the north edge, offset 0.000 um from the core's south edge (base 13.6 um)
   supply pins: VPWR on 80 met5 strap ends
   supply pins: VGND on 82 met5 strap ends

``make pin-compare`` compares the pin shapes of both databases of one stage.
It was run on the globally placed and on the globally routed databases, with
the same result, and ``make pin-compare-bad`` refused a copy with ``clk``
moved up by one met3 track.

.. code-block:: text

   die: base 3062.680 x 1158.720 um, thin 3062.680 x 1117.920 um
   pins: 161 compared, north 42, south 45, west 40, east 34
   supply: 160 strap ends kept from the north-west corner, 6 of the base's outside the thin core
   pin_compare: all passed
   FAIL pin clk west: base met3 1.000 x 0.300 at (0.000, 487.070) from the north-west corner, thin met3 1.000 x 0.300 at (0.000, 486.390) from the north-west corner
   pin-compare refused build/gurla_rfi_thin/pins/moved.odb with clk moved

Every thin strap end lies where a base strap end lies from the north-west
corner, so the straps stay on the chip's track.

5.3 Scan chains
---------------

In the first thin run the global placer pulled the chain ends back to their
logic, and ``make check-floorplan`` found ten ends between 313 and 496 um
from the west edge. Each chain's first and last flop is now put where the
base placed it before legalization, moved with its side of the centre
channel. The chains keep the base's lengths. The first run reached the
global route with 4,665 overflowing cells and -0.200 ns of shift setup at
ss, against 4,734 and -0.183 ns with the ends moved.

.. code-block:: text

   chain 0: ring_clk  1100 flops, first at (11.3 460.8), last at (11.3 532.3) u_ring.u_node.slot_pri\[151\]_reg
   chain 1: clk       1509 flops, first at (135.6 456.3), last at (135.9 448.9) u_fit.tpl_addr\[4\]_reg
   chain 7: clk       1508 flops, first at (117.3 283.0), last at (69.2 1071.4) u_delay.write_pipe\[0\]\[0\]_reg

``make scan-sim`` with ``BUILD`` set to the thin folder simulated the
netlist of the thin global routes, with the thin stage's chain lines, and
passed in about 7 minutes.

.. code-block:: text

   scan flops in netlist 11652, in chains 11652
   flush: 0 errors
   capture on clk: 0 errors
   capture on ring_clk: 0 errors
   reset after test mode: 0 errors
   SCAN PASS

5.4 Timing and global routing
-----------------------------

Both revisions were taken to the global route at four threads with the same
settings. The results are compared in the table below (ns, and overflowing
global-route cells).

=====================================  =========  ==============
Figure                                 gurla_rfi  gurla_rfi_thin
=====================================  =========  ==============
Clock tree, hold WNS at ss             -0.172     -0.263
Repaired tree, setup worst slack, ss   0.318      0.472
Shift repair, setup WNS at ss          -0.040     -0.183
Global route, setup WNS at ss          0.000      -0.307
Global route, hold WNS at ff           -0.022     -0.016
Global route overflow before repair    191        4,658
Global route overflow                  200        4,734
=====================================  =========  ==============

The thin revision's overflow by band of the core, from the congestion
report, is 2,682 cells in the centre channel, 1,022 beside the south row,
883 beside the north row, 100 in the input strip and 47 in the routing
margin. The base's 200 lie in the centre channel (178), the south row (16)
and the input strip (6). The thin centre channel holds the same cells as
the base's in 41 um less height.

.. code-block:: text

   global route ss  setup WNS   -0.307 ns, TNS     -0.307 ns, hold WNS    0.000 ns
   global route overflow before repair 4658
   global route overflow 4734
   route: global route overflow 4734 over 250, detailed routing not started

``make check-floorplan`` on the thin global placement (``BUILD`` set to the
thin folder and ``UTILIZATION=47``) fails five items. The centre region is at
61.4% against 60%. The four north macros' top edges lie at 1057.10 um, which
is 0.6 um off the 6.9 um grid, because they keep the base's distance from the
north edge. Their pins keep their place against the met1 and met3 tracks,
since 40.8 um is a multiple of 0.68 um.

5.5 Sign-off checks
-------------------

The thin configuration passed ``lock`` and ``design``, and ``--early`` on
the thin global placement passed lock, placement (taps), constrained,
exceptions and sdc. ``frozen``, ``size`` and ``equiv`` were run on the
globally placed database and again on the globally routed one
(``-D stage=global_route``), and passed both times. The lines of the second
run are given below.

.. code-block:: text

   PASS  size         2 of 2 items passed, 10 s
   PASS  equiv        6 of 6 items passed, 20 s
           pass registers: 11656 of 11656 registers' next states proved equal to the synthesised netlist
   PASS  frozen       2 of 2 items passed, 22 s
           pass logic: 0 changes
           pass pin_order: 0 changes
   figures: synth_cells=55333 logic_cells=52197 registers=11652 cells_added=4437 cells_removed=1 cells_resized=591 cells_moved=55336 nets_rerouted=2

``placement`` passed on the globally routed database, and ``goals`` passed
both die-area bounds (the base's and the thin revision's own). The bench
figures, which ``--only placement,goals`` does not measure, made ``goals``
stop with an error in that run.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 9 s
           pass die_area_um2: 3.4238e+06 (at most 3.58e+06)
           pass die_area_um2: 3.4238e+06 (at most 3.4238e+06)

5.6 Wider base
--------------

The derivation was also run on a base with a wider core (NORTH_GAPS
``14 160 170 160 14``, core 3251.3 um wide) in a build root of its own,
through the thin global placement. The thin floorplan then removes 14 rows.

.. code-block:: text

   base: core 3251.28 x 1066.24 um, 633407 um2 of standard cells, 1994830 um2 of macros, utilization 43.04%
   strip: 38.08 um, 14 rows
   outline: die 3262.32 x 1049.92 um
   utilization: 46.99% (target 47%), 46.98% with the 633317 um2 of this netlist
   centre channel: 131.88 um between the rows
   met5: track 1063.52 um below the north edge, offset 2.720 um from the core's south edge (base 13.6 um)
   supply: 152 strap ends kept from the north-west corner, 4 of the base's outside the thin core
   pin_compare: all passed

The thin die then covers 3,425,175 um\ :sup:`2`, above the 3,423,832 um\ :sup:`2`
that the thin sign-off configuration allows today, so that goal must follow
the base outline. The centre channel is 132 um tall, against 198 um with the
current base.

5.7 Not run
-----------

Detailed routing, the ECO, fill, extraction and GDS were not run for the
thin revision, since the global route overflows far above
ROUTE_MAX_OVERFLOW. The thin revision's full sign-off run and the pin
comparison of the final databases, which ``make signoff`` holds, were
therefore not run, and ``make signoff`` was not run. The wider base was
taken only to the thin global placement and its pin comparison.

6. Thin revision on the 2.93:1 base
===================================

The base outline became 3224.1 x 1101.6 um (runs/place_outline.rst), and its
netlist keeps the RTL's register names (55,502 cells, 633,977 um2). The thin
floorplan removes 14 rows (38.08 um) and cuts its rows at the base's
pin-edge keep-outs, which it copies from the base's blockages.

.. code-block:: text

   base: core 3213.10 x 1079.84 um, 633977 um2 of standard cells, 1994830 um2 of macros, utilization 42.99%
   strip: 38.08 um, 14 rows
   outline: die 3224.14 x 1063.52 um
   utilization: 46.88% (target 47%), 46.87% with the 633887 um2 of this netlist
   centre channel: 173.28 um between the rows
   met5: track 1077.12 um below the north edge, offset 2.720 um from the core's south edge (base 13.6 um)

The thin global placement was run at four densities with the base's other
settings, each on seven threads from the base of commit a30e76d. The table
below gives the global route after its repair.

=======  =========  ===============  ========  =======  ========
Run      Density    Overflow         Setup ss  Hold ff  Shift ss
                                     (ns)      (ns)     (ns)
=======  =========  ===============  ========  =======  ========
N1       0.62 (1)   7,935 (7,861)    -0.380    0.000    -0.069
N2       0.66       3,345 (3,327)    -0.645    -0.002   -0.321
N3       0.70       2,599 (2,412)    -1.658    -0.144   -0.175
N4       0.74       3,556 (3,436)    -0.158    -0.106   -0.019
=======  =========  ===============  ========  =======  ========

(1) The placer raised it to 0.63 (GPL-0302).

As in the base's trials, the overflow gathers in the west third of the
centre channel, above ``u_template``, where the tracker and the ring's
sample side meet, and over ``u_dly_h0``, where the global router took
horizontal routes across the macro once the channel beside it was full. At
0.62, 4,778 of the overflowing gcells had no capacity at all. Packing the
cells tighter shortens those routes up to 0.70, and at 0.74 the overflow
rose again, so the thin revision has a density setting of its own,
``PLACE_DENSITY_THIN``, at 0.70.

``make check-floorplan`` on the thin global placement at 0.70 (``BUILD``
set to the thin folder and ``UTILIZATION=47``) fails five items: the centre
region at 65.0% against 60%, and the four north macros' top edges at
1025.32 um, off the 6.9 um grid, since they keep the base's distance from the
north edge. ``make pin-compare PIN_STAGE=global_route`` passed on the two
revisions' global routes (161 pins, 154 met5 strap ends kept) and
``make pin-compare-bad`` refused the copy with ``clk`` moved by one met3
track.

The thin revision was not routed in detail, and its sign-off run, views and
pin comparison on final databases were not run.
