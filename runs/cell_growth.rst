=====================================================
Run record: cell growth after placement and density
=====================================================

1. Why
======

Both revisions' last router violations gather at the west end of the
centre channel (Run record: the thin revision's route, sections 4 and 5),
where the cells stand at about 80% of the rows after the clock tree. This
record measures where the cell area that the flow adds after global
placement goes, and judges two changes at the clock-tree and global-route
stages. Neither was adopted. The figures come from ``make density-map``
(flow/density_map.tcl), which was written for this record: it prints the
standard-cell density of each 100 um bin as a percentage of the row area in
it (taps, fill and macros left out), the cell area by class, and the
density and classes inside ``DENSITY_BOX``. On a missing database it stops
with an error (tried with ``DENSITY_ODB=/nonexistent.odb``: exit status 2).

Databases read: R12's stages (a clean clone of dfe7b80, Run record: sign-off
run R12) and T13's stages (R12's thin placement with the route stage of
425df51, Run record: the thin revision's route). The trials ran in copies of
the checkout at 949fe6e with the change of their section and seven threads
unless stated.

2. Growth by stage
==================

Cell area in um2 of the whole block by class, R12 (base):

.. code-block:: text

   class           global_place  detail_place           cts  global_route         route
   total                633,887       695,105       746,835       766,191       769,309
   buffer                 7,652        62,653        63,452        67,911        67,911
   clock_buffer           5,679         7,490        45,939        46,069        46,069
   clock_gate             3,724         3,724         3,724         3,724         3,724
   flop                 327,937       328,802       328,803       328,888       328,888
   inverter               3,378         3,401         3,407         3,416         3,416
   logic                284,916       288,437       288,649       290,268       290,268
   tie                      601           601           601           601           601
   hold_delay                 0             0        12,261        15,512        15,512
   diode                      0             0             0         9,802        12,920

T13 (thin) grows the same way, from 633,887 to 756,439 um2 (buffers 61,770,
clock buffers 44,690, hold delays 11,966, diodes 13,208 at the route).

The flow adds 135,422 um2 after global placement in the base, 21% of the
placed area: 55,000 of buffers in detail placement (the scan-enable and
reset fanout trees, 1,364 ``buf_8`` and ``buf_16`` on nets named
``net*_tree*``, 24,734 um2, and 340 ``sample_rst_n`` tree buffers, 6,156
um2; the rest ``repair_design``'s wire and load-slew buffers), 38,400 of
clock buffers in the clock tree (1,542 ``clkbuf_16``, 38,587 um2), 15,500
of hold delay cells and 12,900 of diodes. Global placement spreads the
placed area at its target density (0.62 base, 0.70 thin) over the free rows,
of which it fills 56.0% (base) and 62.3% (thin) by its own count (GPL-0019,
which adds about 30,500 um2 for pin density). After the growth the cells
cover 65% (base, 769,309 of 1,186,121 um2) and 71% (thin, 756,439 of
1,065,798 um2) of the free rows on average. The averages lie within the
plan's 60% at placement plus the 13 to 16 points that it allows for taps,
tree and repair; the centre channel does not (section 3).

3. The west-end square
======================

The 100 um square at x 300 to 400 um, y 500 to 600 um holds 59 of B13's last
97 violations (Run record: the thin revision's route, section 4). In R12:

.. code-block:: text

   stage           density   buffer  clock_buffer  clock_gate  hold_delay  flop   logic
   global_place    56.8%     76      39            140         0           2,565  2,830
   detail_place    66.5%     586     45            140         0           2,633  3,212
   cts             77.3%     702     717           340         43          2,633  3,268
   global_route    80.1%     785     679           360         83          2,601  3,415
   route           80.2%     785     679           360         83          2,601  3,420

Detail placement adds 510 um2 of tree and repair buffers there, the clock
tree 672 um2 of clock buffers and 200 um2 of clock gates. The tree builder
moves clock gates: between R12's detail-placement and clock-tree databases
all 186 gates moved, by 107 um at the median and up to 721 um
(``u_canceller._8567_``). Most of ``u_tracker``'s gated clocks drive 32 registers (6 to 64), each set
spread over up to 600 um of the channel's west end, so the gates, the root
buffer of each gated tree (``clkbuf_0__<net>``, a ``clkbuf_16``) and their
first-level buffers land near the centre of the same register spread: most
of the tracker's gates and roots at x 250 to 380 um, y 540 to 580 um.

Densities after the clock tree by 100 um bin (percent of row area, north at
the top, lower bin edge in um on the left, west edge at x = 0), R12:

.. code-block:: text

   1000    2   .   .   .   .   .   .  61  56  53   .   .   .   .   .   .  10   4   .   .   .   .   .   .   7   .   .   .   .   .   .   .
    900    .   .   .   .   .   .   .  74  69  72   .   .   .   .   .   .   1   1   .   .   .   .   .   .   1   .   .   .   .   .   .   .
    800    .   .   .   .   .   .   .  66  72  66   .   .   .   .   .   .   0   2   .   .   .   .   .   .   1   .   .   .   .   .   .   .
    700    .   .   .   .   .   .   .  64  68  60   .   .   .   .   .   .   1   1   .   .   .   .   .   .   0   .   .   .   .   .   .   .
    600   44  66  77  69  70  73  83  67  62  61  61  64  75  68  52  66  47  44  53  66  70  75  76  70  34  57  65  60  59  56  57  66
    500   73  66  69  77  77  63  72  78  77  71  68  62  65  60  56  81  85  63  56  55  59  60  61  66  59  57  60  61  57  57  72  76
    400   63  79  76  80  91  84  73  77  78  76  51  64  66  66  66  76  46  78  80  72  68  69  62  63  63  64  63  68  72  68  73  47
    300   59  75  71  68   .   .   .   .   .   .   0   .   .   .   .   .   4   .   .   .   .  72  68  68  74  60  60   .   .   .   .   .
    200   50  74  78  62   .   .   .   .   .   .   0   .   .   .   .   .   0   .   .   .   .  67  69  66  70  69  59   .   .   .   .   .
    100   54  76  66  48   .   .   .   .   .   .   0   .   .   .   .   .   0   .   .   .   .  58  58  56  56  59  59   .   .   .   .   .
      0   47  62  56  31   .   .   .   .   .   .   0   .   .   .   .   .  21   .   .   .   .  72  59  60  59  61  58   .   .   .   .   .

T13 (thin):

.. code-block:: text

   1000    .   .   .   .   .   .   .  49  66  62   .   .   .   .   .   .   .   .   .   .   .   .   .   .   3   .   .   .   .   .   .   .
    900    .   .   .   .   .   .   .  65  82  86   .   .   .   .   .   .   1   1   .   .   .   .   .   .   1   .   .   .   .   .   .   .
    800    .   .   .   .   .   .   .  72  80  82   .   .   .   .   .   .   0   4   .   .   .   .   .   .   0   .   .   .   .   .   .   .
    700    .   .   .   .   .   .   .  68  76  75   .   .   .   .   .   .   1   1   .   .   .   .   .   .   1   .   .   .   .   .   .   .
    600    .   .   .   .   .   .   .  78  67  74   .   .   .   .   .   .   6   3   .   .   .   .   .   .   6   .   .   .   .   .   .   .
    500   58  77  81  86  83  82  86  86  80  72  72  74  77  65  68  92  88  70  63  65  71  72  73  78  69  64  70  72  65  66  85  85
    400   84  83  77  90  90  91  84  87  86  85  59  72  75  74  78  80  56  84  85  79  75  75  71  67  72  71  71  76  76  75  85  65
    300   71  84  85  84   .   .   .   .   .   .   1   .   .   .   .   .   3   .   .   .   .  76  72  75  80  66  65   .   .   .   .   .
    200   55  87  82  65   .   .   .   .   .   .   0   .   .   .   .   .   0   .   .   .   .  73  79  73  79  76  68   .   .   .   .   .
    100   48  85  86  66   .   .   .   .   .   .   0   .   .   .   .   .   0   .   .   .   .  67  66  63  64  66  69   .   .   .   .   .
      0   48  73  70  47   .   .   .   .   .   .   0   .   .   .   .   .   4   .   .   .   .  71  68  66  63  71  48   .   .   .   .   .

The thin revision's centre channel (the rows at 400 and 500) stands at 56 to
92% after the clock tree, 80% or more in 24 of its 64 bins, against 46 to 91%
and 6 bins in the base. The four narrow macro gaps (the columns at x 1,000
and 1,600 in the south row, 1,600 to 1,700 and 2,400 in the north row), about
135,000 um2 between the macros under soft blockages, hold 0 to 21%.

4. Trials CB1 to CB3: smaller clock buffers
===========================================

The clock-tree stage was run again on R12's detail-placement database with
the tree builder's buffers taken from three settings added to the copy's
flow/cts.tcl (five threads each, the three side by side): CB1 with ``clkbuf_8`` as the sink-cluster buffer, CB2
with ``clkbuf_8`` as root and sink-cluster buffer and the list
``clkbuf_4 clkbuf_8``, CB3 as CB2 with ``clkbuf_4`` for the sink clusters.
Figures after the stage's own repair, at ss with placement parasitics:

.. code-block:: text

   run   cells um2   west square  setup ss   hold ss   clk arrival spread ss   hold delays
   R12   746,835     77.3%        +0.014     0.198     2.004 ns                1,207 cells
   CB1   744,299     76.5%        +0.057     0.145     1.757 ns                1,141 cells
   CB2   735,711     74.1%        -0.046     0.166     2.378 ns                1,372 cells
   CB3   739,737     74.6%        -0.005     0.126     2.601 ns                1,725 cells

The smaller root and tree buffers (CB2, CB3) save up to 11,124 um2 (1.5%)
and 3.2 points in the west square, but widen the spread of clk's register
arrivals by 0.4 to 0.6 ns at ss, which the hold repair pays for with up to
518 more delay cells. ``clkbuf_8`` for the sink clusters alone (CB1) saves
2,536 um2 and 0.8 points, and narrowed the spread by 0.25 ns with 66 fewer
delay cells; that is one placement and one trial, not yet judged on the
global routes, so the tree's buffers stay as they are for run R13 and CB1
is the candidate for the next one.

CB1 was then run on through the shift-mode repair and the global-route
stage on R13's detail placement (the same database as R12's), at the
committed seven threads (trial CB1g):

.. code-block:: text

                                       R12 / R13        CB1g
   shift setup ss after scan repair    -2.136           -2.437
   first global route overflow         0                0
   func setup ss before repair         -13.683          -11.407
   func setup ss after repair          -2.593 (TNS -319.3)  -1.295 (TNS -31.95)
   hold ss / ff after repair           -0.225 / -0.240  0.000 / -0.055
   overflow after repair               1                1
   cells um2 / west square             766,191 / 80.1%  766,217 / 80.6%

With ``clkbuf_8`` sink buffers the global-route stage ends with half the
functional setup miss, a tenth of its total and hold nearly met, at the same
overflow; shift setup is 0.3 ns worse at the scan repair, and the cell area
and the west square are unchanged, so the change serves timing, not
density. It was not routed, and it is not in the flow of run R13.

5. Trial GD1: the narrow gaps open to the placer
================================================

Change: each narrow macro gap got a partial blockage at 50% in place of its
soft blockage, so that the global placer fills it to half, and the blockage
went with the other density caps after global placement. Both revisions
were built from the floorplan to the global route (synthesis and macro
views copied from R12), the thin revision from GD1's own scan netlist.

.. code-block:: text

                                 R12 / T13          GD1 base / thin
   free rows used, GPL-0019      56.0% / 62.3%      53.3% / 59.0%
   gaps after the tree           0-21% / 0-6%       1-41% / 0-48%
   west square after the tree    77.3% / 86%        68% / 84%
   channel bins at 80% or more   6 / 24             7 / 24
   channel range after the tree  46-91% / 56-92%    53-88% / 56-95%
   first global route overflow   0 / 28             0 / 2,271
   base after its repair         1                  5

The south gaps took cells, the north gaps hardly any (1 to 15%). In the
base the west square fell from 77% to 68%, but the channel as a whole did
not thin out (7 bins at 80% or more against 6). In the thin revision the
channel's bins reached 95%, and its first global route overflowed in 2,271
gcells against T13's 28. The trial's thin route stage was stopped during
its antenna repair and its base stage during its repair (both to free the
cores for run R13); the base's setup at ss before repair was -4.026 ns (R12
-13.683). The gaps stay under soft blockages.

6. What followed
================

Neither change removes the cause, which is the 21% of cell area added after
global placement on rows that the placer already fills to its target. The
thin revision's router, on that density, takes 15 to 25 minutes a pass. The
thin revision's route stage now stops after passes 0 to 5 and its ECO after
passes 0 and 1 of each round (``ROUTE_ITERATIONS_THIN``,
``ECO_ROUTE_ITERATIONS_THIN``), so that ``make signoff`` builds both revisions
side by side within about four hours; run R13 is that command from a clean
checkout (Run record: sign-off run R13).

Not tried here: smaller leaf buffers in the fanout trees (``buf_8`` to
``buf_4`` would save about 7,700 um2, on the scan-enable paths that already
miss in shift), reserving the growth at global placement (the placer's
cell padding raised the overflow in an earlier run, Run record: routing
density), and keeping the tree builder from moving the clock gates.
