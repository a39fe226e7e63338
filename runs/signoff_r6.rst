=================================================
Run record: sign-off runs of the 2.93:1 outline
=================================================

1. Result
=========

The ``signoff`` command judged two routed databases of the 2.93:1 outline,
both from the placement of run R6 (runs/route_base.rst): R7, routed in
eleven passes, and R6a, R6's database after its 25 main passes and before
its antenna rounds. Neither had a timing ECO, since the ECO's repair
stopped on RSZ-0074 (runs/route_base.rst, section 5). Both ran from
commit d35e8ed, without ``--record``, each into a folder of its own:

.. code-block:: text

   make -o route gds BUILD=build/r7 ROUTE_ITERATIONS=11 ECO_REPAIR=0
   signoff run signoff/gurla_rfi.toml -D build=build/r7 --out build/so_r7

Both end in SIGNOFF FAIL, whose one failed check is ``record``: the figures
of runs/signoff.csv come from R5 of the old outline, and were not renewed,
since neither database is the one that ``make signoff`` builds. The checks
lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, constrained, exceptions, sdc, placement, macros,
grid, parasitics, corners, power, ir and goals passed on both. The RTL
comparison passes on a routed database for the first time.

2. Run R7
=========

.. code-block:: text

   SIGNOFF FAIL gurla_rfi (not signed off): 22 passed; failed: record; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The open checks and the command's figures are given in the table below.

==========  ==================================================================================
Check       The command's figure
==========  ==================================================================================
routing     448 met1 and 74 met2 spacing, 464 met1 and 70 met2 shorts, 198 shorts between nets
antenna     752 nets, worst ratio 665.2 against 400 at ``u_capture.u_cap_h.u_sram/wmask0[0]``
drc         m1.2 349, m2.2 51, npc.2 9, m1.1 6, m1.7 2, m3.2 1
lvs         88 shorts, among them VPWR and VGND with signal nets
slack       func setup -9.265 ns at ss (1,035 of 23,735 endpoints,
            ``cfg_slot_pri[18]`` to ``u_tracker.trk_slot_ok_reg``); hold -0.719 ns at ss,
            -0.385 ns at tt, -0.210 ns at ff; shift setup -3.645 ns at ss (``scan_en`` to a
            clock gate of the ring node, 11,181 endpoints)
clocks      port skew 1.257 ns at ss and 0.672 ns at tt in func against 0.5 (46 and 4 of 122
            port registers), 1.649 ns in shift at ss against 1.5; clock-pin slew 316.85 ps at
            tt against 150 (75 of 11,626 pins)
electrical  11,887 pins over the 1.5 ns slew limit at ss (worst 8.034 ns at
            ``u_delay._194_/A0``), 1,622 over their capacitance (worst 585.7 fF)
==========  ==================================================================================

Power from the workload is 79.95 mW at tt, and the static drop passes. The
project's scripts on the same database: ``make clock-report`` passed in both
modes at both corners (13,173 clock pins, worst slew 1.216 ns at ss against
1.5 ns; clk insertion 5.004 to 7.305 ns at ss, skew 2.301 ns; ring_clk 2.049
to 2.583 ns, skew 0.534 ns), and ``make scan-sim`` passed through all eight
chains.

3. Run R6a
==========

.. code-block:: text

   SIGNOFF FAIL gurla_rfi (not signed off): 22 passed; failed: record; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The open checks and the command's figures are given in the table below.

==========  ==================================================================================
Check       The command's figure
==========  ==================================================================================
routing     85 met1 and 2 met2 spacing, 41 met1 and 4 met2 shorts, 15 shorts between nets
antenna     753 nets, worst ratio 665.2 against 400 at ``u_capture.u_cap_h.u_sram/wmask0[0]``
drc         m1.2 70, npc.2 9, m1.1 2, m2.2 1
lvs         14 shorts, among them VPWR with ``_12946_`` (``u_fit._328_/Y``)
slack       func setup -9.354 ns at ss (1,034 endpoints, the same path as R7); hold -0.719 ns at
            ss, -0.385 ns at tt, -0.211 ns at ff; shift setup -3.648 ns at ss and -0.107 ns at
            tt (``scan_en`` to clock gates of the ring node)
clocks      port skew 1.257 ns (func, ss), 0.672 ns (func, tt) and 1.651 ns (shift, ss);
            clock-pin slew 316.85 ps at tt against 150 (75 pins)
electrical  11,916 pins over the 1.5 ns slew limit at ss (worst 8.033 ns at
            ``u_delay._194_/A0``), 1,625 over their capacitance (worst 586.2 fF)
==========  ==================================================================================

Power from the workload is 79.96 mW at tt, and the static drop passes.
``make clock-report`` passed here too (worst clock-pin slew 1.216 ns at ss,
clk skew 2.303 ns at ss), and ``make scan-sim`` passed through all eight
chains. The routed picture is
runs/gurla_rfi_r6a_routed.png, and R7's runs/gurla_rfi_r7_routed.png.

4. Diagnosis
============

R6a and R7 differ by 960 router violations, yet their timing and electrical
figures are within 0.1 ns and 30 pins of each other, so the misses do not
come from detours. The global route after its repair had setup at -1.019 ns
and no slew report over the limit, against 11,916 slew and 1,625
capacitance misses on the extracted parasitics: the repair of placement and
global route estimates wires as met2 (``set_wire_rc -signal -layer met2``),
while the router lays a third of the wire on met1, and the extraction rules
give such nets more capacitance than the estimate. The drivers named above
carry 0.5 to 0.6 pF. The timing ECO on the extracted parasitics is the
step meant to mend them, and it did not run (runs/route_base.rst, section
5). Hold misses at the ports (``dc_data[24]``) and at the SRAM data inputs,
port skew and clock-pin slew follow from the same repair gap and the clk
tree's skew of 2.3 ns at ss.

5. Not checked
==============

Neither database had antenna rounds or the ECO, so the antenna, slack,
electrical and clock figures are those of an unrepaired route.
runs/signoff.csv was not renewed.
