=========================================
Run record: detailed routing of the base
=========================================

1. Result
=========

Detailed routing of the base outline at 43% was started five times. R1 to
R4 ran on 14 threads and were stopped before they ended. R5 repeats R4 on
eight threads and ends after pass 8 (``make route BUILD=build/route8
ROUTE_ITERATIONS=8 ROUTE_THREADS=8``), so that a routed database, however
dirty, reaches fill, GDS and the full sign-off run within the session.
R5 ended with 6,779 router violations and 994 nets that break the antenna
rule, and its database is the one that the full sign-off run judged
(runs/signoff_base.rst).

=====  ==========================  ========  ==========  =================================  ==============
Run    Placement and settings      Overflow  Pass 0      Last pass reached                  Result
=====  ==========================  ========  ==========  =================================  ==============
R1     T2, commit 96d7abc          749       101,385     17,917 after pass 5                end of session
R2     E, commit 82c4c8a           883       102,882     80,642 after pass 1                stopped
R3     J, commit daafa59           200       89,883      59,856 after pass 2                stopped
R4     J, 24 passes, eb51b8e       200       89,883      5,959 after pass 9                 stopped
R5     J, 8 passes, 8 threads      200       89,883      6,779 after pass 8                 ended
=====  ==========================  ========  ==========  =================================  ==============

R2 was stopped once run J had less overflow, and R3 once it was clear that
64 passes and three antenna rounds, at about six minutes a pass, could not
end within the session. R4 repeats R3 exactly up to its third pass, since
the thread count is fixed.

After pass 0 of R3 the router's count was made up as below.

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
   Cut Spacing          0    215      0      4      0      9      0      0
   Metal Spacing        0      0  11504      0   4074      0   2474     11
   Short                0     29  45660     58  11516      2   5847    439
   Total wire length on LAYER met1 = 1407104 um.

R4's passes, with the count after each and the time each took:

.. code-block:: text

   pass   0       1       2       3       4       5       6       7      8      9
   count  89,883  64,668  59,856  26,841  16,393  12,110  9,443   7,745  6,779  5,959
   time   5:48    6:27    6:19    9:36    6:33    5:49    4:33    4:14   8:21   18:37

From pass 3 on the count fell by a quarter, then by a sixth and less a pass,
while pass 9 took 18 minutes with the router using about five of its 14
threads on the last crowded windows. At that rate 24 passes could not end
within the session, so R4 was stopped during pass 10. R5 gave the same
count as R4 after every pass on eight threads, so the router's result does
not depend on the thread count here. With more than 200 violations left,
R5 ran no antenna round.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6779.
   [INFO ANT-0002] Found 994 net violations.
   [INFO ANT-0001] Found 1356 pin violations.
   route violations 6779
   route antenna violations 994 after 0 repair rounds

2. Diagnosis
============

Met1 holds half of the router's violations in every run, and carries 1.41 m
of wire, as much as met2. Global routing holds back only 15% of met1's
tracks, so it routes freely on the layer that the cells' pins are reached
from. Lowering the placement density from 0.76 (R1, R2) to 0.65 (R3) took
pass 0 from about 102,000 to 90,000 violations. Holding back 45% of met1
and 35% of met2 on the same placement (a global route of run J with those
settings) raised the overflow from 200 to about 10,500, so that setting
needs a placement with more room and was not routed.

3. Not checked
==============

The router's report of violations by place was not read for R1 to R3,
since it is written only when a run ends.

4. Run R6 on the 2.93:1 outline
===============================

R6 routes the placement of trial O17 (runs/place_outline.rst) in
build/gurla_rfi, with the committed settings of commit 433907e and
fourteen router threads (``make route``). The global route after repair had
129 overflowing cells, under ``ROUTE_MAX_OVERFLOW`` of 250. The table below
gives the router's count after each pass and the pass's time, from its log.
The router's passes are numbered 0 to 24, and R6 ended them with 134
violations (85 met1 spacing, 43 met1 shorts, 6 on met2), after a pass 23 of
50 minutes. 753 nets broke the antenna rule. Since at most 200 violations
were left, the first antenna round ran: repair_antennas inserted 3,307
diodes (GRT-0015), and the router's first pass after them stood at 57,824
violations at 90%. The round was stopped at 23:36, since it could not end
within the session, so R6 has no route.odb. Its database after the main
passes (route_main.odb) went on as run R6a (section 6).

====  ==========  =======  ====  ==========  =======
Pass  Violations  Time     Pass  Violations  Time
====  ==========  =======  ====  ==========  =======
0     81,985      5:11     13    658         13:15
1     59,633      5:07     14    562         10:12
2     56,597      5:10     15    500         18:55
3     24,493      7:16     16    422         11:27
4     12,923      4:30     17    582         5:28
5     8,435       3:49     18    398         16:39
6     6,465       3:20     19    295         10:35
7     5,005       3:05     20    231         9:24
8     4,029       4:52     21    202         5:23
9     3,160       9:11     22    197         5:02
10    1,832       9:56     23    197         50:19
11    1,094       13:24    24    134         5:00
12    870         12:54
====  ==========  =======  ====  ==========  =======

R6 fell below R5 from pass 3 on (24,493 against 26,841) and reached R5's
final count of 6,779 after pass 6 rather than pass 8. After pass 3 met1
still held 19,714 of the 24,493 violations (13,641 shorts and 6,073 spacing
violations), against 4,187 on met2, and the layer carried 1.28 m of the
3.53 m of wire. From pass 9 on the passes took 5 to 19 minutes each,
because the router works the last crowded windows with few threads (pass 11
used 27 minutes of processor time in 13 minutes, and the process used about
two cores in pass 15).

Global routes that hold back more of met1 were tried on the same placement
after R6 had started (runs g1 and g2, not routed in detail). With 45% of
met1 and 30% of met2 held back the global route overflowed in 4,352 cells,
2,097 of them on met1, so the adjustments stay at 0.15, 0.15, 0.1 and 0.1;
the second setting (0.6, 0.45, 0.2 and 0.15) was stopped.

5. Run R7, R6's placement in eleven passes
==========================================

Since R6's remaining passes, antenna rounds, ECO, fill and sign-off could not
end within the session, R7 routes the same placement in a build folder of
its own with ``ROUTE_ITERATIONS=11`` on the command line (build/r7, the
stages before the route copied from build/gurla_rfi). Its passes repeat
R6's exactly (81,985 and 59,633 after passes 0 and 1), and the router's
last pass is pass 11:

.. code-block:: text

   route violations 1094
   route antenna violations 752 after 0 repair rounds

No antenna round ran, since more than 200 violations were left. The ECO's
first round then timed the operating mode on R7's extracted parasitics at
-9.232 ns of setup at ss over 1,035 endpoints (worst
``u_tracker.trk_slot_ok_reg/D``), and the timing repair crashed with signal
11 in ``grt::GlobalRouter::addDirtyNet``, called from ``swapMaster``,
because the script opened the incremental global route only after the
repair. Commit d35e8ed opens it first. On a copy of R7 (build/r7e) the
repair then stopped at once on the incremental global route:

.. code-block:: text

   func    ss       worst slack setup   -9.232 ns, hold   -0.722 ns
   func    ff       worst slack setup    4.762 ns, hold   -0.203 ns
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_tracker._963_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fit.u_project._8951_/X'
     and net '_23663_' at grid (2756550, 562350): found route to 2 pins, expected 10

So the scripted ECO has not yet repaired a routed database of this block,
and stays open. R7 itself went on to fill, GDS and sign-off with
``ECO_REPAIR=0``, which leaves the routed database unchanged.

6. Run R6a, R6 before its antenna rounds
========================================

R6a takes R6's database after its main passes (134 router violations, 753
antenna nets) into a build folder of its own (build/r6x, with
``make -o route``), and runs the ECO stage, fill, GDS, the ``signoff``
command, the clock report and the scan shift simulation on it. The ECO's
repair stopped on RSZ-0074 as on R7, so R6a runs with ``ECO_REPAIR=0``.
