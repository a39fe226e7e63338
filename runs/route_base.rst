==============================================
Run record: first detailed routing of the base
==============================================

1. Result
=========

Detailed routing of run T2 (runs/place_congestion.rst) was started at commit
96d7abc with ``make route`` on 14 threads, from a global route with 749
overflowing cells. The router's own violation count fell from 101,385 after
iteration 0 to 17,917 after iteration 5, at about 9 minutes an iteration, and
the run was still in iteration 6 of at most 64 when the session ended. No
routed database, GDS or sign-off run came from it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 101385.   (iteration 0, 8 min 18 s)
   [INFO DRT-0199]   Number of violations = 74936.    (iteration 1, 8 min 54 s)
   [INFO DRT-0199]   Number of violations = 71139.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 34684.    (iteration 3)
   [INFO DRT-0199]   Number of violations = 23875.    (iteration 4)
   [INFO DRT-0199]   Number of violations = 17917.    (iteration 5)

After iteration 0 the violations were shorts (73,000, two thirds of them on
met1) and metal spacing (19,900), with 279 cut-spacing and 32 min-hole
violations. The wire length was 4.23 m, 1.48 m of it on met1 and 1.48 m on
met2, with 572,000 vias.

2. Diagnosis
============

Met1 carries as much wire as met2 and holds most of the shorts. The global
route of T2 left its overflow in three spots (the canceller cells east of
``u_model``, the ring's sample side under ``u_dly_h1`` and the west-end
neck), where the global placer had left the cells at 65 to 81% against a
target of 50%. The next run must lower those local densities at global
placement, and reach a global route without overflow, before detailed
routing is tried again. The count was still falling by a quarter an iteration
at iteration 5, so this run may converge if it is given the time, but it was
not seen to.

3. Not checked
==============

No DRC report was written (it is written when the router ends), so the
positions of the violations were not read. The run was not stopped by the
flow, only by the end of the session. Antenna repair, fill, extraction,
GDS, the clock report and the sign-off run did not take place. The chain-end
change of commit 10c484e came after this run's placement.
