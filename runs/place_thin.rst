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
