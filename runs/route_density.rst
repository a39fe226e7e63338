===================================================
Run record: placement density before routing again
===================================================

1. Result
=========

Six placements of the base outline at 43% were taken to the global route
after the clock tree, its repair and the shift-mode repair, each in a build
folder of its own on seven threads. None reached zero overflow. Run E, the
settings of run T2 (runs/place_congestion.rst) with routability-driven
placement off, ended at 883 overflowing cells with functional setup of
-0.144 ns at ss and hold of -0.039 ns at ff on the global routes. Detailed
routing was started on it (runs/route_base.rst, run R2), with
``ROUTE_MAX_OVERFLOW`` raised from 800 to 900 to let it start, which the
open item ``route_overflow`` of signoff/pending records.

===  =================================================  ==========  ========  =========  ========
Run  Change from T2                                     Placer      Overflow  Setup ss   Hold ff
                                                        density               (ns)       (ns)
===  =================================================  ==========  ========  =========  ========
T2   previous record, routability-driven                0.76-0.80   749       -0.077     -0.181
A    two free sites each side in the placer, one in     n/a         stopped   n/a        n/a
     the legalizer, density 0.68                        (1)
B    one free site each side in both, density 0.60      0.76        stopped   n/a        n/a
                                                                    (2)
C    no density caps, density 0.56                      0.56        5,516     -2.951     -0.373
D    no density caps, one free site each side in        0.69        8,486     -3.069     -0.068
     both, density 0.68
E    routability-driven placement off                   0.76        883       -0.144     -0.039
F    E, placer stopped at 5% overflow                   0.76        stopped   n/a        n/a
                                                                    (3)
===  =================================================  ==========  ========  =========  ========

(1) GPL-0301: with the caps and two sites of padding the cells needed 110%
of the area left to them.

(2) The legalizer could not place 162 cells, most of them the canceller's
multiplier registers, within its reach of 500 sites and 100 rows (DPL-0036).

(3) GPL-0305: the placer diverged at about 6% overflow.

2. Diagnosis
============

The placer's log of T2 showed what its settings hid:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       2586216.637 um^2
   [INFO GPL-0019] Utilization:                    75.130 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7600.
   [INFO GPL-0079] New target density: 0.80014735

The density caps are partial blockages, which the placer fills with dummy
cells: the west part of the centre channel at 30% (147,000 um2 held back),
the east end at 30% (74,000), the input strip at 50% (76,000), the west end
at 15% (48,000) and the wide north-row gap at 40% (43,000), about 390,000
um2 in all. The macro halos hold back a further 66,000 um2. The placer then
has 883,000 um2 for 664,000 um2 of cells, so it raises the target from 0.50
to a uniform 0.76 in the free area, and routability-driven placement raised
it to 0.80 and more. Its congestion estimate flagged 57% of all tiles as
overflowing, so its inflation had no local signal. ``PLACE_DENSITY`` of 0.50
had no effect on any run since the caps came in.

Removing the caps (C, D) let the placer hold 0.56 but moved the overflow to
the wide north-row gap, where the sample buses cross the row, and to the
north row's east end, and wire grew enough to lose 3 ns at ss. The caps do
useful work at these places. Padding every cell (A, B, D) is what the
detailed router's met1 shorts in run R1 asked for, but with the caps the
legalizer cannot fit padded cells, and without them padding raised the
overflow further. Routability-driven placement off (E) lowered the density
from 0.80 to 0.76 at the cost of 134 more overflowing cells.

The next change must give the placer more free area where the caps are
loosest, or take the caps' area from the core outline. With the outline
fixed by the specification at 43%, a cap that holds back less (the west
part of the centre channel at 45% rather than 30% would return about
70,000 um2) is the one left untried.

3. Not checked
==============

Runs A, B and F did not reach the global route. Only E was taken further.
The settings ``GLOBAL_PAD`` and ``DETAIL_PAD`` stay in the flow at zero.
Each trial ran synthesis again in its own folder; the netlists were not
compared, but every run reported the same 55,357 cells and area.
