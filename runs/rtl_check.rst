=========================================
Run record: RTL comparison of the netlist
=========================================

1. Result
=========

The sign-off check ``rtl`` compares the netlist with the RTL register by
register. With register arrays mapped to flip-flops element by element
in synthesis, it pairs every register and passes. One ``[[retimed]]`` entry
remains, for the bank enables of the delay line, three of whose four bits
synthesis merges.

Both runs below judged the floorplan database of a synthesis in this pass,
with ``signoff run signoff/gurla_rfi.toml --only rtl -D
build=build/gurla_rfi -D stage=floorplan``. The floorplan is the earliest
stage that holds a database, and it carries the synthesized netlist
unchanged. The first run used the earlier synthesis with the three earlier
``[[retimed]]`` entries, and the second the changed synthesis with the one
entry of section 4. The earlier record on the global-route database of run
J counted 355 registers instead of 360.

=====================================  ===============  ================
Item                                   Before           After
=====================================  ===============  ================
Outputs that differ                    1 of 87          0 of 87
Registers that differ or are unpaired  360 of 11,719    0 of 11,848
RTL registers without a partner        156              11 (section 4)
Netlist registers without a partner    87               0
Macro inputs that differ               18 of 466        0 of 466
Points resting on random runs          613              378 of 35,793
=====================================  ===============  ================

Before:

.. code-block:: text

   OPEN  rtl          3 of 6 items passed, 419 s
     fail outputs: 1 of 87 outputs differ from the RTL: ch_cancelled[1]
     fail registers: 360 of 11719 registers' next states differ from the RTL: u_delay.read_bank, u_capture.last_time[0], ...
     fail macros: 18 of 466 macro inputs differ from the RTL: u_fit.u_model.u_sram/din0[11], ...
     note: 156 registers of the RTL have no partner: trk_det_time[0], ...
     note: 87 registers of the final netlist have no partner: u_delay.read_bank[0], u_delay.read_bank[1], u_fit.model_im[0][24]_reg, ...

After, with the items from the run's report.json:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 492 s
     note: compared only with scan_en = 0, test_mode = 0
     note: not a full proof: 378 of 35793 compare points rest on 20000 random cycles (u_canceller.u_mul_h_ii.part_high[10], ...)

   outputs    87 of 87 outputs proved equal to the RTL
   registers  11470 of 11848 registers' next states proved equal to the RTL
   clocks     11696 of 11696 registers' clocks and edges proved equal to the RTL
   resets     11696 of 11696 registers' resets and sets proved equal to the RTL
   macros     466 of 466 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

The register totals are the check's own counts for each netlist and its
entries.

2. Cause
========

The coarse step of ``synth`` ran ``memory -nomap``, which treats each
register array of the RTL, and each case table, as a memory. Two of its
passes changed the registers:

- ``opt_mem_widen`` widened seven arrays whose elements are always written
  together (``u_rotate.x`` and ``y`` by four, ``u_rotate.z`` by two,
  ``u_project.history_re`` and ``history_im`` by eight, ``u_fit.model_re``
  and ``model_im`` by four). ``memory_map`` then named each flip-flop by
  packed word and bit, so that ``u_fit.model_re[0][24]_reg`` held an
  element of ``model_re[2]``.
- ``memory_dff`` took address registers into read ports: ``step_a`` into
  the arctangent table of ``u_vector``, which left 31 unnamed flip-flops on
  the table's output in place of the five of ``step_a``, and ``count[0]``
  into the reads of the ``x`` and ``y`` contexts.

In the earlier run the registers fed by merged registers also failed
(``u_capture.last_time``, ``u_tracker.slot_burst``, ``accumulator``,
``u_delay.d_data`` and others), although the merged ones were listed. With
the arrays unpacked the check pairs those merges itself (section 4).

3. Fix
======

flow/synth.tcl now runs the commands of the coarse step itself, with
``memory -nomap -nowiden -nordff`` in place of ``memory -nomap``, and maps
the arrays with ``memory_map`` before the fine step. Every element then
becomes its own flip-flops, named ``x[3][14]_reg`` after the RTL's element
and bit, and ``step_a`` stays a register ahead of the table.

Leaving ``memory_map`` to the fine step, after ``opt -fast -full``, gave
the same names but 55,481 cells and 2,556,470 um2, so it is run before.

4. Remaining differences
========================

Synthesis still merges registers that have the same next state. Every
merge seen in the new netlist is given in the table below. The check pairs
all of them itself except the bank enables of the delay line, which are
listed under ``[[retimed]]``.

=====================================================  ==================================  ======
Registers of the RTL                                   Merged into                         Listed
=====================================================  ==================================  ======
``u_delay.write_enable[0]``, ``read_enable[1]``        ``u_delay.position[0]``             yes
``u_delay.write_enable[1]``                            ``u_delay.read_enable[0]``          yes
``ch_cancelled[1]``                                    ``ch_cancelled[0]``                 no
``cap_t0``                                             ``u_fit.fit_t0``                    no
``u_tracker.trk_det_time[4:0]``                        ``trk_t0[4:0]``                     no
``u_delay.write_word_v[21:20]``                        ``write_word_h[21:20]``             no
``u_fit.mdl_wdata``, 30 of 32 bits                     ``model_re[1]``, ``model_im[1]``    no
``u_fit.model_re[1][11]``, ``model_im[1][11]``         ``mdl_wdata[15]``, ``[27]``         no
``u_fit.chirp[31:28]``, ``chirp_angle[31:28]``         the sign bit below each             no
``u_fit.offset_re[32]``, ``offset_im[32]``             the sign bit below each             no
``u_rotate.z[0][18]``                                  ``z[0][17]``                        no
=====================================================  ==================================  ======

``write_enable[0]``, ``read_enable[1]`` and ``position[0]`` all take
``~position[0]`` and reset to 0, and ``write_enable[1]`` and
``read_enable[0]`` both take ``position[0]``. The entry was found by runs
with fewer names, each on the same netlist. In the table below, enables
means the two buses ``write_enable`` and ``read_enable`` whole, and passes
means that every compared item passed.

===============================================================  ==============================
Entries                                                          Result
===============================================================  ==============================
none                                                             218 registers, 44 macro inputs
                                                                 and ``ch_cancelled[1]`` differ
the earlier merge entry, 29 names                                passes
``ch_cancelled[1]``, ``cap_t0``, ``trk_det_time[4:0]``, enables  passes
``cap_t0``, ``trk_det_time[4:0]``, enables                       passes
``trk_det_time[4:0]``, enables                                   passes
enables                                                          passes
``ch_cancelled[1]``, ``cap_t0``, ``trk_det_time[4:0]``           as with none
``write_enable[1:0]``, ``read_enable[1]``                        as with none
===============================================================  ==============================

5. Effect on the netlist
========================

The change adds 145 cells and 570 um2 of standard cells, and leaves the
outline as it was. The figures are from the synthesis statistics and the
floorplan log.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Cells                             55,357              55,502
Chip area with macros (um2)       2,555,162           2,555,894
Standard-cell area (um2)          633,407             633,977
Flip-flops                        11,652              11,626
``maj3`` cells                    1,177               1,200
Longest chain of ``maj3`` cells   4                   5
Die (um)                          3062.68 x 1158.72   3062.68 x 1158.72
Utilization                       42.95%              42.99%
================================  ==================  ==================

No full-adder or half-adder cells are mapped. The longest chain of
``maj3`` cells feeding each other directly lies among the multipliers of
``u_project``, so carries still go through the prefix trees.

A timing comparison of the two netlists without wires or clock trees (ideal
clocks at ss_100C_1v60, 13.333 ns, no port budgets) gives a worst
register-to-register setup slack in ``clk`` of 4.82 ns before and 4.98 ns
after. The worst endpoint in ``u_vector`` moves from an arrival of 8.20 ns
(``y[0][25]``) to 7.01 ns, and the paths from ``step_a`` through the table
reach ``z`` at 6.88 ns at most.

6. Other checks and open points
===============================

On the same floorplan database, ``gatesim`` passed 22 of 22 items (the
testbench runs from four starts, on the synthesized netlist and on the
database's), and ``size``, ``equiv`` and ``crossings`` passed. ``structure``
failed on 11,626 open scan inputs, eight unread ``scan_in`` and eight
constant ``scan_out`` ports, because the scan chains are stitched only in
global placement.

The outline trials O17 and O18 and run R6 (runs/place_outline.rst,
runs/route_base.rst) use this netlist. On R6's global-route database
(``signoff run signoff/gurla_rfi.toml --only rtl,structure,crossings,equiv
-D stage=global_route``, commit 3cbcf8f) the four checks passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 15 s
   PASS  crossings    8 of 8 items passed, 31 s
   PASS  rtl          7 of 7 items passed, 540 s

The routed database of run R5 holds the earlier netlist, and the check was
not repeated on it. Without the pending row, its failure there is no longer
covered. The 378 points that rest on random runs (the
Booth multipliers and ``u_event.records``) were not examined.
