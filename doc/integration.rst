=============================
Gurla-RFI Integration Notes
=============================

1. Block
========

Gurla-RFI is one flat hard block, ``gurla_rfi``, on sky130hd with eight sky130
SRAM macros. It sits between the down-converter on its north edge and the
channelizer on its south edge. The late revision ``gurla_rfi_thin`` is the same
scan-inserted netlist in an outline that is 40.80 um shorter at its south edge.
The port behaviour is given in the Gurla-RFI Interface Specification and the
outline in the Gurla-RFI Design Specification, section 7. The outlines are
given in the table below.

==============  ===============  ===============  ===========
Revision        Die (um)         Core (um)        Utilization
==============  ===============  ===============  ===========
gurla_rfi       3224.1 x 1101.6  3213.1 x 1079.8  42.95%
gurla_rfi_thin  3224.1 x 1060.8  3213.1 x 1039.0  47.14%
==============  ===============  ===============  ===========

The core is inset 5.52 um from the west and east die edges and 10.88 um from
the north and south die edges.

2. Pins
=======

Signal pins are 0.28 x 1.0 um on met2 on the north and south edges and
1.0 x 0.3 um on met3 on the west and east edges. Positions are pin centres,
along the edge from the die's west edge for the north and south edges and
downward from the die's north edge for the west and east edges. Both
revisions share every figure in the table below, except that the south pins
lie 40.80 um higher in ``gurla_rfi_thin``, at the same positions along the
edge. ``make pin-compare`` compares the two revisions' pin shapes and fails
on any other change. The views include each revision's pin file with every
pin.

=====  ====================================================================================  ====================  ====================================================
Edge   Pins                                                                                  Position (um)         Pitch and order
=====  ====================================================================================  ====================  ====================================================
North  ``dc_data[19:0]``                                                                     74.29 to 1,612.53     over ``u_dly_h0`` and ``u_dly_h1``, bit 0 west
North  ``dc_sync``, ``dc_valid``                                                             1,675.55, 1,717.87    between the polarizations
North  ``dc_data[39:20]``                                                                    1,775.37 to 3,147.55  over ``u_dly_v0`` and ``u_dly_v1``, bit 20 west
South  ``ch_cancelled[1:0]``                                                                 2,164.53, 2,176.49    11.96 um, bit 0 west
South  ``ch_data[39:0]``                                                                     2,188.45 to 2,654.89  11.96 um, bit 0 west
South  ``ch_sync``, ``ch_uncancelled``, ``ch_valid``                                         2,666.85 to 2,690.77  11.96 um, in that order
East   ``ev_data[31:0]``                                                                     464.78 to 675.58      6.8 um, bit 0 north
East   ``ev_ready``, ``ev_valid``                                                            682.38, 689.18        6.8 um
West   ``rst_n``, ``scan_en``, ``test_mode``                                                 20.74 to 42.50        10.88 um
West   ``clk``                                                                               464.78
West   ``scan_in[7:0]``, ``scan_out[7:0]``                                                   475.66 to 638.86      10.88 um, chain 7 north, each input above its output
West   ``ring_clk``                                                                          660.62
West   ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``  671.50 to 856.46      10.88 um, in that order, bit 0 north
West   ``ring_rst_n``                                                                        878.22
=====  ====================================================================================  ====================  ====================================================

No west or east pin lies within 80 um of a south corner.

3. Clocks and resets
====================

``clk`` (75 MHz) and ``ring_clk`` (10 MHz) enter on the west edge and are
unrelated. Every path between them is bounded by 13.333 ns inside the block, so
the chip needs no constraint between them beyond declaring them asynchronous.
Each clock port drives a root buffer beside the pin, which carries the trunk to
the tree. Port budgets are given against the mean clock arrival at the port
registers, which the block's timing models include.

A scan capture cycle must pulse only one of ``clk`` and ``ring_clk``. The
crossings between the two domains have no hold check, so a capture edge on
both clocks in one cycle can take a new value across a crossing instead of the
old one. ``make scan-sim`` captures on each clock alone.

Both resets are active low and asserted asynchronously. Each must be held low
for at least 32 periods of ``clk`` and 4 periods of ``ring_clk``, alone or
together, which is 427 ns in operation. Both must be held that long after
``test_mode`` falls, so that neither domain starts from a shifted state.

4. Power
========

The block draws no signal on met5. Its met5 straps are the chip grid's straps
over the block and carry only VPWR and VGND, east to west over the full length.
The supply pins are the strap ends on the west and east edges, where the chip
grid continues, and the block's static IR analysis feeds each rail there alone.
The grid inside the block has met1 rails and met4 straps over the logic. Each
SRAM's vccd1 and vssd1 are reached only by via4 from the met5 straps. The grid
is given in the table below.

======================  =========================================================
Item                    Value
======================  =========================================================
met5 strap width        1.6 um
met5 pitch              27.2 um, one VPWR and one VGND strap per pitch
met5 track              placed from the north edge, the same in both revisions
met4 straps             1.6 um on a 27.14 um pitch, cut at the macros
Supply pins             VPWR and VGND, 4 um strap ends, west and east
Static IR drop limit    3% per rail of 1.60 V
======================  =========================================================

The block's own share of that limit, from the sign-off command's static
analysis of run R20 with ideal supplies at the met5 strap ends and the
workload's activity at tt: 7.33 mV on VPWR (0.41%) and 7.64 mV on VGND
(0.42%), both at ``u_delay.u_dly_h1.u_sram``, so the block takes about a
seventh of the 3% and leaves the rest to the chip's grid up to the strap
ends. The block's power in that workload is 98.43 mW, 51.89 mW of it in the
macros. The thin revision's analysis in run R21 reads 7.68 mV on VPWR
(0.43%) and 7.84 mV on VGND (0.44%) at 98.82 mW.

Each SRAM counts at least 4 mW at 75 MHz. The template store and the model
buffer are clock gated and run their clocks in 3.3% and 26.6% of the
workload's cycles, so the sign-off power figure adds the full 4 mW to every
macro, which covers each macro type's largest shortfall and counts the
ungated delay banks high. The SRAM figures rest on their typical-only
Liberty and are estimates.

5. Scan
=======

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds every ``ring_clk`` flip-flop and chains 1 to 7 the ``clk`` flip-flops. All
chains start and end near the west edge. In shift mode both clocks run at
50 ns with ``test_mode`` high, and ``scan_en`` and the scan ports have 45 ns of
input and output budget.

6. Views
========

``make views`` and ``make views-thin`` write each revision's views into
``build/gurla_rfi/views`` and ``build/gurla_rfi_thin/views``, named after the
module, as listed below. Each timing model is written in a session with only
its own corner loaded, and without the driving cell that the block's
constraints set on its inputs, since the chip's own drivers take its place:
with it, the model would count that cell's delay at the clock port into
every arc, and the chip would read the block's outputs late and its hold
margins too large. The SDC files are written from the block's
constraints with every value in place and read no other file.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``gurla_rfi.gds``              Layout with the cells and SRAMs
``gurla_rfi.lef``              Abstract, occupied layers bloated
``gurla_rfi.v``                Netlist without fill and taps
``gurla_rfi_pins.csv``         Every pin with edge, layer and position
``gurla_rfi_ss.lib``           Timing model at ss_100C_1v60
``gurla_rfi_ff.lib``           Timing model at ff_n40C_1v95
``gurla_rfi_ss.spef``          Parasitics for ss (maximum extraction rules)
``gurla_rfi_ff.spef``          Parasitics for ff (minimum extraction rules)
``gurla_rfi_func.sdc``         Operating-mode constraints
``gurla_rfi_shift.sdc``        Scan shift constraints
=============================  ===============================================
