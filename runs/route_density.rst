===================================================
Run record: placement density before routing again
===================================================

1. Result
=========

Eleven placements of the base outline at 43% were taken towards the global
route after the clock tree, its repair and the shift-mode repair, each in a
build folder of its own on seven threads. None reached zero overflow. Run J,
with routability-driven placement off and the density caps loosened (the
west part of the centre channel and the east end at 75%, the wide north-row
gap at 50%, the input strip at 60%), ended at 191 overflowing cells, and at
200 after the new repair on the global routes, which took functional setup
at ss from -0.781 to +0.000 ns and hold at ff from -0.158 to -0.022 ns.
Detailed routing was started on run J (runs/route_base.rst, run R3) under
``ROUTE_MAX_OVERFLOW`` of 250, which the open item ``route_overflow`` of
signoff/pending records. The figures come from commit 82c4c8a and the
settings of the commit that follows it.

===  =================================================  =========  ========  =========  ========
Run  Change from T2                                     Placer     Overflow  Setup ss   Hold ff
                                                        density              (ns)       (ns)
===  =================================================  =========  ========  =========  ========
T2   previous record, routability-driven                0.76-0.80  749       -0.077     -0.181
A    two free sites each side in the placer, one in     n/a        stopped   n/a        n/a
     the legalizer, density 0.68                        (1)
B    one free site each side in both, density 0.60      0.76       stopped   n/a        n/a
                                                                   (2)
C    no density caps, density 0.56                      0.56       5,516     -2.951     -0.373
D    no density caps, one free site each side in        0.69       8,486     -3.069     -0.068
     both, density 0.68
E    routability-driven placement off                   0.76       883       -0.144     -0.039
F    E, placer stopped at 5% overflow                   0.76       stopped   n/a        n/a
                                                                   (3)
G    E, west part and east end at 50%, strip at 65%     0.69       709       -0.904     -0.226
H    E, west part and east end at 60%, strip at 70%,    0.67       287       -4.265     -0.224
     wide gap at 50%
I    E, west part and east end at 75%, strip at 70%,    0.66       221       -0.931     -0.105
     wide gap at 50%
J    I with the strip at 60%                            0.65       191       -0.781     -0.158
J    the same, repaired on the global routes and        0.65       200       +0.000     -0.022
     routed again
K    J, a 12 um strip over the south row's pin edges    0.66       335       -0.192     -0.076
     at 30%, repaired
===  =================================================  =========  ========  =========  ========

Setup and hold are on the global routes before any repair there, except in
the rows that say repaired. The setup misses of G to J came from a few nets
that the global route made long (in H a 0.13 pF net on an ``a22oi_1`` of
the tracker); the repair on the global routes mends them.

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

Loosening the caps where they held back most (G to J) gave the placer more
free area, lowered its density to 0.65 and the overflow to 191. Of J's
overflow, 88 of the 150 or so congested gcells lie in the row from 441.6 to
448.5 um, which holds the port-0 pins of ``u_template`` and ``u_cap_h`` (met4
pins at the macros' top edges, 442.4 um). Holding the cells above that row
to 30% (K) did not clear it (75 cells were left there) and raised the
overflow elsewhere, so the congestion in that row comes from the pins'
own wires rather than from the cells above them.

The repair on the global routes is new in this record. Its incremental
reroute, as the platform's flow runs it, refused to route while any cell
overflowed unless it was allowed congestion, and then printed no overflow
figure, so the stage now legalizes the repaired cells and routes the whole
design again, and the gate before detailed routing reads that route's
overflow.

3. Not checked
==============

Runs A, B and F did not reach the global route. Detailed routing of run E
(R2) was started at a low priority beside the trials and stopped after
iteration 1 (102,882 and 80,642 violations), once J had less overflow. The
wide north-row gap and the pin-edge strip were not varied beyond the rows
above.
The settings ``GLOBAL_PAD`` and ``DETAIL_PAD`` stay in the flow at zero.
Each trial ran synthesis again in its own folder; the netlists were not
compared, but every run reported the same 55,357 cells and area.
