========================================================================
Run record: guides and detours of the timing ECO's router (EG1 to EG3)
========================================================================

1. Cause
========

In run R17 (Run record: make signoff of both revisions from a clean
checkout (R17)) the ECO's first (functional) round took functional setup
at ss from -0.488 ns on the route's extraction to -3.605 ns on its own.
Its plan had resized ``u_tracker._996_`` to ``mux2i_4`` at its place, and
the legalizer then moved the cell 34.5 um west and 27.2 um south. The
cell's output net ``_40604_`` (three pins, pin box 103 x 135 um after the
move) thereby had a pin outside its old guides, and such a net kept the
incremental global router's guides besides its own. On R17's ECO database
those were 178 guides over 0 to 1,049 um by 0 to 649 um, around the
congested west, and the detailed router followed them: OpenROAD's
``report_wire_length -detailed_route`` gives ``_40604_`` 223.5 um on
R17's route database and 2,079 um after the ECO. The net then drove
377 fF with 4.3 ns of slew at ss, and the sign-off's worst functional path
ran through it.

2. Change
=========

Commit 4a30946 (flow/eco.tcl, ``ECO_GUIDE_MARGIN``, ``ECO_DETOUR_SLACK``):
a rerouted net whose pins all lie in its old guides (or, for a new net, in
the guides of the nets that it came from) keeps those guides alone, as
before. A net with a pin outside them now takes, besides them, guides over
its own pin box widened by one gcell (6.9 um): one on each routing layer,
met1 to met4, and one on li1 at each pin, as the global router writes
them. The incremental global router's guides are no longer kept for any
rerouted net. After the router, touched nets whose wire runs more than
twice their pin box's half perimeter (times sqrt(n/4) for n pins over 4)
plus 100 um were to be listed and routed once more on their pin-box
guides alone.

That check, as committed in 4a30946, read the wire's length from
``dbWire::length``, which counts the wire's entries and not its length
(262 for ``_40604_`` on R17's route, 1,192 after R17's ECO), so it found
no net in trial EG1 and in run R18. This weakness was found by comparing
the figure with ``report_wire_length`` after EG1 had ended. The next
commit reads the length from the wire's path points (within a micron of
``report_wire_length`` on 13 sampled nets of R17's ECO database), and
extends the check to every routed signal net apart from clock nets, so
that the route stage's own detours are routed again too: R17's route
database holds 29 such nets with 41.3 mm of wire beyond their pin boxes
(the five largest ``net273`` 2,773 um on a 474 um box, ``net759``,
``net691``, ``net688`` and ``cfg_slot_dwell[67]``), R17's ECO database
34 with 45.8 mm.

3. Trial EG1
============

A copy of R17's route database and its extraction at both corners
(``route.odb``, ``route_ss.spef``, ``route_ff.spef`` from R17's clean
checkout), with commit 4a30946's flow: ``make eco -o route THREADS=4
ROUTE_THREADS=4`` at low priority, 22:25 to 23:10, beside run R18. Both
rounds planned exactly R17's changes (the plan stage is unchanged).

.. code-block:: text

                                            R17 ECO (7 threads)   EG1 (4 threads)
   func round: cells added / resized        69 / 62               69 / 62
   cells moved by the legalizer             99 of 131             99 of 131
   nets with a pin outside their guides     121                   121
   router violations after the func round   726                   719
   _40604_ wire (report_wire_length)        2,079 um              267.4 um
   func setup ss on the ECO's extraction    -3.605 (TNS -742.7)   -0.138 (TNS -1.052)
   router violations after the shift round  587                   490
   shift setup ss on the ECO's extraction   -1.246 (TNS -2,121)   -1.241 (TNS -2,102)
   hold ss and ff                           met                   met
   antenna nets after the ECO               151                   148
   signal nets detoured (all, section 2)    34, 45.8 mm           28, 39.8 mm

The detoured counts in the last row were taken afterwards with the
corrected length on the three databases; R17's route holds 29 (41.3 mm).
The router's figures of EG1 ran at four threads against R17's seven, so
they are not strictly comparable; the guides and the timing are.

4. Trial EG2
============

The corrected check of section 2, routing every detoured signal net (clock
nets apart) once more on its pin-box guides, touched or not, on the same
copy of R17's route at four threads, 23:15 to 00:01, stopped after its
first round.

.. code-block:: text

                                          EG1                  EG2
   router violations after the first      719                  719
   route of the func round
   detoured signal nets, beyond boxes     28, 39.8 mm          28, 39.8 mm (1 touched)
   second route, passes 0 to 7            none                 3,947 2,812 2,676 2,203
                                                               2,147 2,095 2,038 1,994
   detoured signal nets after it          28                   0
   router violations after the round      719 (all west of     1,994 (1,792 west of
                                          x = 500 um)          x = 500 um)
   router time of the round               15 min               17 + 14 min

The pin-box guides took all 28 nets off their detours, but through the
congested west, where the router could not make room for them in eight
passes: 1,275 more violations. Those detours are the route stage's answer
to congestion and stay until the congestion does. The flow therefore
routes again only the touched nets among the detoured ones, and counts
the rest (the change after EG2, trial EG3, section 5).

5. Trial EG3
============

The corrected check of section 2, routing again only the touched nets
among the detoured ones, on a copy of run R19's route database and its
extraction (the same route as R17's to the figure, Run record: make
signoff from a clean checkout on a slower machine (R19)), at seven
threads beside R19's base ECO, 04:07 to 05:11, stopped during the second
route of its first round.

.. code-block:: text

                                          R19 ECO (4a30946)    EG3
   router violations after the first      719                  719
   route of the func round
   second route, passes 0 to 4            none                 1,528 1,472 1,469
                                                               1,432 1,421

Like EG2's, the second route starts from the first route's violation
markers and takes its passes to clear what it opens around them, so that
even a handful of rerouted nets left more than twice the first route's
violations after five of its eight passes. Routing a net again after the
ECO's route is therefore dropped: the flow now counts and reports the
detoured signal nets, touched or not, with the corrected length, and
leaves their wires as the router made them. In R19's func round the
committed check (entries, not length) found none, as in EG1.

6. Run R18
==========

R18 was ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
4a30946, at the committed seven threads. It repeated R17 to the figure
through the route stage (670 router violations after eleven passes, 146
antenna nets), and the first round of its base ECO repeated EG1's at four
threads (the same 1,295 nets changed, 719 router violations after it), so
the ECO's router gave the same result at four and at seven threads on
this database. The machine was shut down while R18's base ECO and the
thin route were running, and the run has no later figures. Run R19 is the
same command on the same commit from a new clean checkout.

7. Not run or not checked
=========================

The sign-off command was not run on EG1's database, so its DRC, LVS,
electrical and clock figures are not known there; its timing is the ECO
stage's own extraction and timing at ss and ff. R19's sign-off of the
same ECO gives them. Which touched net EG3 routed again was not read,
since the stage writes its report at its end. The reporting-only check
that the flow keeps after EG3 has not run inside a full ECO: its lines
were run on R19's database after the func round with a list of touched
nets given by hand, and reported 28 detoured signal nets with 39.8 mm of
wire beyond their boxes, the figure of EG1.
