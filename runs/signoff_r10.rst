=============================================
Run record: sign-off of the routed run R10
=============================================

1. Result
=========

R10 is the first routed database of the current flow that went through the
``signoff`` command: the fitted wire estimate, the clock gates beside their
SRAMs, the antenna repair and a second repair on the global routes, a full
global route again before the detailed router, and 11 router passes
(runs/route_closure.rst, section 10). The timing ECO only reported
(``ECO_REPAIR`` 0 at commit c3824d6). The command ran with ``--record`` on
the build folder that ``make gds`` wrote:

.. code-block:: text

   signoff run signoff/gurla_rfi.toml -D build=build/gurla_rfi --record
   SIGNOFF FAIL gurla_rfi (not signed off): 22 passed; failed: record; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The one failed check, ``record``, asked for the pending row of the old
figures to be removed, since the run wrote its 16 figures to
runs/signoff.csv. With the row removed and every other miss in
signoff/pending, a second run on the same database, started at commit ba40146
(the pending row eco changed while it ran), into
a folder of its own, ended as follows:

.. code-block:: text

   signoff run signoff/gurla_rfi.toml -D build=build/gurla_rfi --out build/so_r10b
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gurla_rfi (not signed off): 23 passed; open: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
 The checks lock, design, bench, size, structure,
grid, placement, parasitics, corners, macros, crossings, equiv, coverage,
sdc, constrained, exceptions, mutants, gatesim, power, ir, rtl and goals
passed.

The fitted estimate held. Functional setup at ss read -1.790 ns on the
global routes and -1.937 ns in sign-off, where R6a, estimated with the
technology LEF's capacitance, had read -1.02 and -9.35 ns.

2. Open checks
==============

The command's figures for the open checks are given in the table below.

==========  ==================================================================================
Check       The command's figure
==========  ==================================================================================
routing     met1 1,518 spacing and 2,511 shorts, met2 558 and 1,059, met3 108 and 243, met4
            76 and 45, mcon 6 and via2 1 cut spacing, 2 via cut shorts, 2 met1 non-sufficient
            metal
antenna     445 nets, worst ratio 1250.53 against 400 on met4 at
            ``u_fit.u_model.u_sram/wmask0[0]``
drc         m1.2 1,088, m2.2 407, m3.2 62, m1.7 46, m1.1 40, m4.2 30, npc.2 16, m2.1 10,
            m2.7 8, ct.2 6, m4.7 1, via2.2 1
lvs         173 shorts, VPWR with VGND among them; 1,431 wires touching the inner met1 of
            the large SRAMs at their edges
slack       func setup -1.937 ns at ss (370 of 23,741 endpoints, ``u_fit.u_project``
            multiplier); hold -2.100 ns at ss, -1.267 ns at tt, -0.765 ns at ff (about 400
            endpoints); shift setup -4.241 ns at ss (``scan_en`` to a clock gate of the ring
            node, 10,824 endpoints) and -0.404 ns at tt
clocks      port skew 0.793 ns in func at ss against 0.5 (43 of 122 port registers), 2.444 ns
            in shift at ss against 1.5; clock-pin slew 1,984.5 ps at tt against 150 (108 of
            11,626 pins)
electrical  704 pins over the 1.5 ns slew limit at ss (worst 3.38 ns at
            ``u_fit.rec_t0[30]_reg/D``), 107 over their capacitance (worst 704.3 fF at
            ``u_tracker._1508_/X``)
==========  ==================================================================================

Power from the workload is 86.07 mW at tt (79.96 mW in R6a), and the static
drop passes with the supply fed at the met5 strap ends.

3. Clock trees on the route
===========================

The hold misses come from the gated branches of clk. ``make clock-report``
on the final database gives clk an insertion of 5.195 to 8.604 ns at ss
(skew 3.408 ns), against 4.21 to 6.03 ns that the clock-tree stage
estimated, and fails on 11 clock pins over the SDC's 1.5 ns slew at ss
(worst 2.764 ns at ``wire1356/A``). ring_clk stays at 2.140 to 2.571 ns.
The worst hold path at ss takes its capture clock through two routed stages
of 1.53 and 1.85 ns:

.. code-block:: text

   0.34    3.81 ^ delaybuf_23_clk/X (sky130_fd_sc_hd__clkbuf_16)
   1.53    5.67 ^ clkbuf_leaf_23_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.36    6.03 ^ u_fit.u_project._10604_/GCLK (sky130_fd_sc_hd__sdlclkp_2)
   0.48    6.51 ^ clkbuf_0__31072_/X (sky130_fd_sc_hd__clkbuf_16)
   1.85    8.36 ^ clkbuf_3_1_0__31072_/X (sky130_fd_sc_hd__clkbuf_16)
   0.00    8.37 ^ u_fit.u_project.op_h_im[0]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
          -1.97   slack (VIOLATED)

The estimate before the route takes every clock wire on met4, while the
router takes clock nets on met1 to met4 round the crowded channel. The
route stage's estimate on its new guides had already read a hold miss of
2.13 ns at ss, and the global-route stage's own guides none, so the full
reroute before the detailed router moved clock nets that the repairs had
balanced. This is open together with the clock tree's own spread
(runs/clock_tree.rst).

4. Project checks on the same database
======================================

``make clock-report`` failed as above, in both modes at ss, and
``make clock-report-bad`` refused its tightened copy. ``make scan-sim``
shifted through all eight chains of the routed netlist (11,626 scan flops)
and passed. ``make views`` stopped at first on a Tcl error in the pin file's
sort and then, after its fix, wrote the GDS, the LEF abstract, the netlist,
the pin file, the SDC of each mode and the Liberty model and SPEF of each
corner. The views are of a database that is not signed off.

5. Not checked
==============

No ECO ran on this database before sign-off. The ECO's repair on a copy of
R10's route (trial E10) is recorded in runs/eco_trial.rst, section 4. The density check of the DRC deck did not run, as the
command notes. The SRAMs are black boxes in DRC and LVS.
