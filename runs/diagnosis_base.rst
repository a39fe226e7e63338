==============================================
Run record: routing diagnosis of the base
==============================================

1. Result
=========

The routing diagnosis (flow/diagnose.tcl, drawn by flow/picture.py) judges
a placement at global route and a detailed route afterwards. It was tried on
the base outline at 43%, built from commit f8f4ff9 with the settings of
flow/config.mk and ``THREADS=4 ROUTE_THREADS=4`` (``make global-route``). The
global route ended with the same overflow as run J, 191 cells before the
repair on the global routes and 200 after it. A copy of that build was routed
with ``ROUTE_ITERATIONS=1``, which ran passes 0 and 1 in about 50 minutes and
left 64,668 router violations, so no antenna round ran.

At global route, 167 of the 187 overflowing gcell layers lie in the centre
channel, 131 of them in its west third, and 101 are on met2. The strips along
the port-0 pin edges of ``u_template`` and ``u_cap_h`` hold 89 of them, which
agrees with the gcell row named in flow/config.mk. After two passes the
violations that the router's report holds spread along the whole centre
channel and over the fit-logic gap between ``u_model`` and ``u_cap_v``, where
the global route had no overflow. The clock, scan-enable and reset
trees take 835 mm of the 5,220 mm of global-route wire (16%).

2. Diagnosis
============

2.1 Targets
-----------

The targets read the build folder as it stands and never rebuild it. A
missing database, report or log, a line that cannot be read, or counts that
disagree with the router's own figures stop them with a line that begins
``ERROR diagnose:``. The targets are listed below.

=======================  ==============================================================
Target                   Work
=======================  ==============================================================
``diagnose``             Global route of ``BUILD``, then the detailed route where
                         ``route.odb`` exists
``diagnose-routed``      Detailed route of ``BUILD`` alone
``diagnose-bad``         Congestion report cut in the middle of a line, and one without
                         its last marker; both must be refused
``diagnose-routed-bad``  Router report cut in the middle of a line; must be refused
=======================  ==============================================================

Each stage writes the files below, with STAGE either ``global_route`` or
``route``.

==========================================================  ===========================================
File                                                        Contents
==========================================================  ===========================================
``BUILD/reports/diagnose_STAGE.txt``                        Tables of sections 4 and 5
``runs/FOLDER_diagnose_STAGE.png``                          Layout with regions and markers
``BUILD/reports/diagnose_STAGE.drawing``                    Regions and markers for the picture, in um
``BUILD/reports/diagnose_STAGE.lengths.csv``                Wire length per net and layer
``BUILD/reports/diagnose_global_route.guides``              Guides read back by grt
``BUILD/reports/diagnose_STAGE.def``                        Cells and macros without wires
==========================================================  ===========================================

2.2 Sources and checks
----------------------

The congestion report of the global route holds one marker per overflowing
gcell and direction, with the layer left out (``on Layer -``). Overflow per
layer is therefore read from the capacity and usage of each gcell that the
database keeps. Both are checked against the router's table in
``global_route_repaired.txt``: each layer's gcell overflow must equal the
table, and the markers' overflow in each direction must equal the sum of that
direction's layers (met1 and met3, met2 and met4).

The router's report after detailed routing is checked against the last
violation table of ``logs/detail_route.log``, whose sum must equal
``route_summary.txt``. The marker database keeps at most 10,000 markers of a
type, and the report holds no more. A type at that limit is counted as far as
the report goes, flagged under the table, and its full count is given in the
row ``router's count``. The router's table counts a short between cuts as a
``Short`` on the cut layer, which the report names ``Cut Short``.

Wire length at global route is grt's own reading of the guides stored in the
database, written out and read back (``read_guides``, ``report_wire_length``).
It adds up to 5,219.6 mm against the 5,219,781 um that the global route printed.
After detailed routing the lengths are those of the routed wires (4,067.5 mm
against 4,066,606 um in the router's log).

2.3 Regions
-----------

Regions are derived from the macros in the database. Macros whose centre lies
above the midpoint between the highest and lowest macro centres form the north
row, the others the south row. The regions cover the die once, in the order
below, and a marker counts in the region that holds its centre.

=====================  =================================================================
Region                 Extent
=====================  =================================================================
Input strip            Above the north row's highest top edge, full width
North ends and gaps    Between the north row's lowest and highest edges, beside and
                       between its macros
Over a macro           The macro's outline
Centre channel         Between the rows, split into west, middle and east thirds of the
                       core width
South ends and gaps    As for the north row
South margin           Below the south row's lowest edge
=====================  =================================================================

A macro edge that holds at least a quarter of the macro's connected signal
pins also gets a strip ``PIN_EDGE_DEPTH`` (12 um) deep outside it, named after
the macro and edge. The strips overlap the regions above and are counted
apart. Unused SRAM outputs keep nets of one pin, which do not count, so the
delay banks get strips on both edges and the south macros on their port-0
edge alone.

2.4 Net classes
---------------

Each net falls in the first class of the table below that takes it. Names
come from the top-level RTL and the ports, and each class takes the buffers
that repair and the fanout trees put in, both towards the loads and back to
the driver.

=====================  ===================================================================
Class                  Nets
=====================  ===================================================================
Clock nets             Clock nets of the tree and nets on a CLK, CLK_N, clk0 or clk1
                       input, back through buffers, inverters and clock gates, except
                       tie cells on unused SRAM clock pins
Scan enable tree       ``scan_en``
Reset trees            ``rst_n``, ``ring_rst_n``, the outputs of the three reset
                       synchronizers and every net driven inside them
Sample buses           The 40-bit top-level wires (``s_data``, ``d_data``)
Configuration fan-out  The ``cfg_*`` outputs of ``u_ring``
SRAM pin nets          Any other net with an SRAM pin
Unit                   The rest, by the first name of the driving cell's instance path,
                       back through top-level buffers; ``ports`` when an input port
                       drives it, ``top level`` for other top-level cells
=====================  ===================================================================

3. Pictures
===========

Each layer has its own colour, met1 blue, met2 red, met3 green and met4
violet. At global route every overflowing gcell is drawn in the quarter of
the gcell that belongs to its layer, and the congestion report's gcells are
framed. After detailed routing each violation is grown to at least 4 um, and
violations on cut layers are drawn hollow in the colour of the metal below.

.. image:: gurla_rfi_diagnose_global_route.png

.. image:: gurla_rfi_route_iter1_diagnose_route.png

4. Global route
===============

The tables below come from ``make diagnose`` on build/gurla_rfi. Rows that
are zero throughout are left out here.

.. code-block:: text

   Overflowing gcells by region and layer (database gcell usage)

   region                           met1     met2     met3     met4    total
   -------------------------------------------------------------------------
   input strip                         3        2        1        0        6
   centre west                        19       65       34       13      131
   centre middle                       4       22        4        4       34
   centre east                         0        2        0        0        2
   south west end                      1        1        0        1        3
   over u_template                     0        3        1        0        4
   south east end                      0        6        0        1        7
   -------------------------------------------------------------------------
   whole die                          27      101       40       19      187
   -------------------------------------------------------------------------
   u_cap_h north pins                  1       28        1        7       37
   u_cap_v north pins                  0        2        0        0        2
   u_dly_h0 north pins                 0        1        0        0        1
   u_dly_h1 north pins                 0        1        0        0        1
   u_dly_h1 south pins                 1        0        2        0        3
   u_model north pins                  0        2        0        1        3
   u_template north pins               2       45        1        4       52

   Overflow by region and layer, in tracks over capacity

   region                           met1     met2     met3     met4    total
   -------------------------------------------------------------------------
   input strip                         3        2        1        0        6
   centre west                        21       67       39       14      141
   centre middle                       5       22        4        4       35
   centre east                         0        2        0        0        2
   south west end                      1        3        0        1        5
   over u_template                     0        3        1        0        4
   south east end                      0        6        0        1        7
   -------------------------------------------------------------------------
   whole die                          30      105       45       20      200

   Congestion report markers by region and direction

   region                        horizontal  vertical    total
   -----------------------------------------------------------
   input strip                            4         2        6
   centre west                           50        76      126
   centre middle                          8        25       33
   centre east                            0         2        2
   south west end                         1         1        2
   over u_template                        1         3        4
   south east end                         0         7        7
   -----------------------------------------------------------
   whole die                             64       116      180

The wire length by class, at global route and after the two passes, is given
below in mm.

=====================  ======  ======  ======  ======  ======  ======  =======
Class                  Nets    met1    met2    met3    met4    Global  Routed
=====================  ======  ======  ======  ======  ======  ======  =======
Clock nets             1,533   181.9   164.8   60.1    15.6    422.4   306.5
Scan enable tree       1,165   126.7   124.5   18.9    8.6     278.8   200.7
Reset trees            362     51.4    59.7    16.3    6.1     133.4   93.0
Sample buses           98      10.8    6.0     18.6    1.1     36.5    33.5
Configuration fan-out  701     27.0    38.3    7.9     2.5     75.6    56.4
SRAM pin nets          575     61.8    54.4    112.2   36.7    265.1   247.7
ports                  170     5.3     5.0     3.0     2.0     15.3    13.7
top level              23      0.1     0.2     0.0     0.0     0.2     0.1
u_canceller            10,389  283.6   247.7   135.2   75.9    742.3   584.6
u_capture              345     14.3    12.3    28.9    5.0     60.5    53.6
u_delay                644     23.2    19.8    27.6    4.4     75.1    64.0
u_detector             4,176   130.1   127.6   58.1    24.2    340.1   275.9
u_event                1,342   28.7    57.6    9.7     23.8    119.7   95.2
u_fit                  28,469  652.4   635.1   258.4   107.6   1653.5  1247.0
u_input                277     9.0     7.6     17.0    1.2     34.9    29.5
u_ring                 4,642   163.8   230.8   119.6   75.2    589.4   483.6
u_tracker              4,930   127.9   138.0   89.8    21.1    376.8   282.7
All                    59,841  1897.8  1929.4  981.4   411.1   5219.6  4067.5
=====================  ======  ======  ======  ======  ======  ======  =======

The layer columns are those of the global route. grt counts each guide
segment over whole gcells, so its figures run 28% above the routed wire in
all.

5. Two detailed-routing passes
==============================

The copy was routed with ``make route BUILD=build/gurla_rfi_route_iter1
THREADS=4 ROUTE_THREADS=4 ROUTE_ITERATIONS=1`` and diagnosed with ``make
diagnose BUILD=build/gurla_rfi_route_iter1``. Its global-route tables equal
those of section 4. Rows that are zero throughout are left out.

.. code-block:: text

   Router violations by region and type

   region                          Short  Metal Spacing  Cut Spacing  Min Hole  Recheck  NS Metal    total
   -------------------------------------------------------------------------------------------------------
   input strip                         0            179            6         1        0         0      186
   north gap u_dly_h0-u_dly_h1         1              0            0         0        0         0        1
   north gap u_dly_h1-u_dly_v0        26             51            2         2        0         0       81
   north gap u_dly_v0-u_dly_v1         1              0            0         0        0         0        1
   centre west                      3304           3510           93         2        0         0     6917
   centre middle                    2660           2770           58         5        0         1     5496
   centre east                      1789           1595           90         1        0         0     3475
   south west end                      8             11            0         0        0         0       19
   south gap u_template-u_cap_h        1              0            0         0        0         0        1
   south gap u_cap_h-u_model          11              9            1         0        0         0       21
   over u_model                        0              1            0         0        0         0        1
   south gap u_model-u_cap_v        2179           1697           89         2        5         0     3975
   south east end                      8            171            1         0        0         0      181
   south margin                       12              6            0         0        0         0       18
   -------------------------------------------------------------------------------------------------------
   whole die                       10000          10000          340        13        5         1    20373
   router's count                  49204          15105          340        13        5         1    64668
   -------------------------------------------------------------------------------------------------------
   u_cap_h north pins                  0              3            0         0        0         0        3
   u_cap_v north pins                  0              6            1         0        0         0        7
   u_dly_h0 north pins                 0              4            0         0        0         0        4
   u_dly_h0 south pins                27             11            0         0        0         0       38
   u_dly_h1 north pins                 0              5            0         0        0         0        5
   u_dly_h1 south pins                47             17            0         0        0         0       64
   u_dly_v0 north pins                 0              3            0         0        0         0        3
   u_dly_v0 south pins                25             29            0         0        0         0       54
   u_dly_v1 north pins                 0              3            0         0        0         0        3
   u_dly_v1 south pins                26             26            1         0        0         0       53
   u_model north pins                  0              6            0         0        0         0        6
   u_template north pins               0              3            0         0        0         0        3
   The report stops at the marker limit for Metal Spacing (10000 of 15105) and Short (10014 of 49204),
   so the region counts of those types are partial.

   Router violations by region and layer

   region                           mcon     met1      via     met2     via2     met3     met4    total
   ----------------------------------------------------------------------------------------------------
   input strip                         6      146        0        9        0       25        0      186
   north gap u_dly_h1-u_dly_v0         2       58        0       21        0        0        0       81
   centre west                        87     4859        9     1483        5      460       14     6917
   centre middle                      58     4019        2      979        0      434        4     5496
   centre east                        90     2798        0      378        0      209        0     3475
   south gap u_model-u_cap_v          88     3254        3      537        1       91        1     3975
   south east end                      1      128        1       51        0        0        0      181
   ----------------------------------------------------------------------------------------------------
   whole die                         333    15308       15     3472        6     1220       19    20373
   router's count                    333    50768       15    10285        6     3163       98    64668

The second table shows the regions with more than 50 violations.

6. Refusals
===========

``make diagnose-bad`` on build/gurla_rfi and ``make diagnose-routed-bad`` on
build/gurla_rfi_route_iter1 ended as below, and a folder without a database
stops ``make diagnose`` before the script runs.

.. code-block:: text

   ERROR diagnose: build/gurla_rfi/diagnose_bad/cut.rpt ends inside a marker at line 275
   ERROR diagnose: build/gurla_rfi/diagnose_bad/short.rpt: vertical overflow adds up to 124,
     the router reports 125 on met2 and met4 (build/gurla_rfi/reports/global_route_repaired.txt)

That equality did not hold on good reports either. The markers sum a gcell's
layers of one direction before they take the overflow, and the router's table
takes it layer by layer, so on the global routes of two later placements the
markers' horizontal total was 660 against 659 and 75 against 76. The
diagnosis now reports both totals, and fails only where the markers hold no
overflow of a direction that the router reports. ``diagnose-bad`` therefore
leaves out every horizontal marker in its second copy, and on the base of
run R6 (commit ea9b2b1) it ended as below.

.. code-block:: text

   ERROR diagnose: build/gurla_rfi/diagnose_bad/cut.rpt ends inside a marker at line 186
   ERROR diagnose: build/gurla_rfi/diagnose_bad/short.rpt: no horizontal overflow among the markers,
     the router reports 76 on met1 and met3 (build/gurla_rfi/reports/global_route_repaired.txt)
   ERROR diagnose: build/gurla_rfi_route_iter1/diagnose_bad_routed/cut.rpt line 30150: no box in "	bbox ="
   diagnose: build/missing/global_route.odb not found

7. Not checked
==============

The routed tables cover two passes only, and their Short and Metal Spacing
counts by region hold the first 10,000 markers of each type that the router
stored, which need not be spread like the rest. No route that ends below the
limit was diagnosed. The net classes were checked by their totals and by the
cells that drive them (the reset class, for example, is driven by the three
synchronizer muxes, their flops, the two ports and 351 buffers), not net by
net. The pictures were judged by eye at their full width of 3,600 pixels.
The picture of the routed folder's global route is the same as the base's
and is not kept.
