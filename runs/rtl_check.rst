=========================================
Run record: RTL comparison of the netlist
=========================================

1. Result
=========

The sign-off check ``rtl`` compares the netlist with the RTL register by
register. It was run on the netlist of the global-route stage of run J
(runs/route_density.rst), which the ``equiv`` check found equal to the
synthesized netlist, with ``signoff run signoff/gurla_rfi.toml -D
stage=global_route --only logic`` and then ``--only rtl``. Both runs left it
open. The three ``[[retimed]]`` entries of signoff/gurla_rfi.toml took the
failing registers from 634 to 355.

=====================================  ==============  ===============
Item                                   Without entries  With entries
=====================================  ==============  ===============
Outputs that differ                    1 of 87          1 of 87
Registers that differ or are unpaired  634 of 11,169    355 of 11,719
Macro inputs that differ               22 of 466        18 of 466
=====================================  ==============  ===============

.. code-block:: text

   OPEN  rtl  3 of 6 items passed, 335 s
     fail outputs: 1 of 87 outputs differ from the RTL: ch_cancelled[1]
     fail registers: 355 of 11719 registers' next states differ from the RTL: u_delay.read_bank, u_capture.last_time[0], ...
     fail macros: 18 of 466 macro inputs differ from the RTL: u_fit.u_model.u_sram/din0[11], ...

The same runs passed ``size``, ``structure``, ``equiv`` and ``crossings``,
and the gate-level simulation (``gatesim``) passed all eleven testbench runs
from four starts on the synthesized netlist and on the netlist of the same
stage.

2. Diagnosis
============

Every failing group was traced to a change that synthesis made, and none to
a difference in function:

=======================================  =====  ==============================================================
Registers (RTL names)                     Bits   Change in synthesis
=======================================  =====  ==============================================================
``u_rotate.x``, ``y``, ``z``, ``out_*``   205    array elements packed into wide memory words, so the indices differ
``u_project`` operands and history        120    the same packing, in ``history_*`` and ``u_fit.model_*``
``u_vector.z``                            64     ``step_a`` moved behind the arctangent table (a registered read)
``u_vector.x_shift_a``, ``y_shift_a``     53     the context reads given their own copy of ``count[0]``
``u_tracker`` slot burst, accumulator,    107    ``trk_det_time[4:0]`` merged into ``trk_t0[4:0]``, and
``u_fit.trigger_det``, ``u_fit.spacing``         ``spacing[1:0]`` removed as unread
``u_capture.last_time``                   32     ``cap_t0`` merged into ``fit_t0`` (same input and enable)
sign copies in ``u_vector``, ``u_fit``    10     bits that repeat a sign bit merged into it
``u_delay`` read data and bank            43     the bank enables merged into ``position[0]``, which they equal from reset on
``ch_cancelled[1]``                       1      merged with ``ch_cancelled[0]``
=======================================  =====  ==============================================================

With the packing listed, the rotation and projection registers pair up. The
registers that a merged or copied register feeds stay unpaired although the
entries name the merged ones, and ``ch_cancelled[1]``, whose driver is a
buffer of ``ch_cancelled[0]``, stays unmatched.

3. Next step
============

Synthesis can keep the RTL's register names, as the check's own notes
advise: memories mapped without widening (``memory -nomap -nowiden -nordff``
and ``memory_map`` before the fine step) and duplicate registers kept apart.
On ``rfi_fit_rotate`` and ``rfi_fit_vector`` alone the first of these kept
the RTL's indices and left ``step_a`` in place. Either change alters the
netlist, and so the placement, and was not made in this pass.

4. Not checked
==============

The tracing rests on the netlist's connections and on the passing gate-level
simulation, not on a formal proof for each group. The 617 undecided points
(mostly the Booth multipliers) were not examined; the check rests them on
its random runs. The check has not yet run on the netlist of the routed
database.
