==================================================
Run record: first synthesis and the fit word width
==================================================

1. Purpose
==========

The first synthesis of the complete RTL sets ``FIT_WIDTH`` and replaces the
planned size of 40,000 cells. The design specification asks for the width
within 12 to 16 bits that brings the block nearest that size, and for a
correction of the planned size if no width reaches it.

2. What was run
===============

Every run used the flow's synthesis script (``make synth``) at
ss_100C_1v60 with clock gates inferred, before scan replacement. Two ABC
scripts were compared at each width. The first maps for delay with ``map``
and then sizes and buffers. The second maps with ``&nf`` over the same
choice network and then sizes and buffers in the same way.

3. Results
==========

The cell counts and standard-cell areas are given in the table below. The area
excludes the eight macros (1.995 mm2).

=========  ==============  ===============  ==============  ===============
Width      Cells, ``map``  Area, ``map``    Cells, ``&nf``  Area, ``&nf``
=========  ==============  ===============  ==============  ===============
16         98,234          0.696 mm2        65,001          0.622 mm2
14         91,259          0.646 mm2        59,373          0.577 mm2
12         81,705          0.590 mm2        53,395          0.536 mm2
=========  ==============  ===============  ==============  ===============

At 12 bits the netlist holds 11,540 flip-flops and 185 clock gates with
either script. Plain ``abc -D`` mapping without prefix adders was also tried
at 12 bits (51,135 cells) and left 30-stage ripple chains of ``maj3`` cells,
38 ns over the period before any wiring, so it was dropped.

4. Decision
===========

No width reaches 40,000 cells, so ``FIT_WIDTH`` is 12, the width nearest to
it, and the planned size is corrected to about 53,000 cells and 0.54 mm2 of
standard cells before scan. The ``&nf`` script was taken because it gives 35%
fewer cells and 9% less area, and the placement run with it showed less than
half the global-route overflow of the ``map`` netlist (see the run record of
the base placement). Nothing was added to reach the planned size.

The cells that the plan did not foresee are mostly registers: the ring
domain and the sample domain each hold a full copy of the configuration
(694 bits each), the detector and tracker carry sample times through their
pipelines, and the fit engine pipelines every multiplier in two stages.
