=============================
Gurla-RFI Integration Notes
=============================

1. Block
========

Gurla-RFI is one flat hard block, ``gurla_rfi``, on sky130hd with eight sky130
SRAM macros. It sits between the down-converter on its north edge and the
channelizer on its south edge. The late revision ``gurla_rfi_thin`` is the same
scan-inserted netlist in an outline that is 40.8 um shorter at its south edge.
The port behaviour is given in the Gurla-RFI Interface Specification and the
outline in the Gurla-RFI Design Specification, section 7.

The outlines below are those of the placed trial runs recorded in runs/. They
join the limits at RTL freeze and may still move until then.

==============  ===============  ===============
Revision        Die (um)         Core (um)
==============  ===============  ===============
gurla_rfi       3034.2 x 1153.3  3023.1 x 1131.5
gurla_rfi_thin  3034.2 x 1112.5  3023.1 x 1090.7
==============  ===============  ===============

2. Pins
=======

Pins are placed by edge as listed below. Signal pins use met2 on the north and
south edges and met3 on the west and east edges. No west or east pin lies
within 80 um of a south corner, so the thin revision keeps every west and east
pin at the same distance from the north-west corner. South pins move with the
south edge and keep their order and positions along it. ``make pin-compare``
compares the pin shapes of the two revisions and fails on any other change.

=====  =====================================================================
Edge   Pins
=====  =====================================================================
North  ``dc_data``, ``dc_valid``, ``dc_sync``
South  ``ch_data``, ``ch_valid``, ``ch_sync``, ``ch_cancelled``, ``ch_uncancelled``
East   ``ev_data``, ``ev_valid``, ``ev_ready``
West   ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``, ``test_mode``, ``scan_*``
=====  =====================================================================

3. Power
========

The block draws no signal on met5. Its met5 straps are the chip grid's straps
over the block and carry only VPWR and VGND, east to west over the full length.
The supply pins are the strap ends on the west and east edges, where the chip
grid continues. The grid inside the block has met1 rails and met4 straps over
the logic. Each SRAM's vccd1 and vssd1 are reached only by via4 from the met5
straps.

======================  ===============================================
Item                    Value
======================  ===============================================
met5 strap width        1.6 um
met5 pitch              27.2 um, one VPWR and one VGND strap per pitch
met5 offset             13.6 um from the core's south edge of gurla_rfi
met4 straps             1.6 um on a 27.14 um pitch, cut at the macros
Supply pins             VPWR and VGND, 4 um strap ends, west and east
Static IR drop          3% per rail of the block's own, fed at its pins
======================  ===============================================

The thin revision keeps every met5 strap at the base's distance from the
north edge, so its straps stay on the chip's track. Its core's south edge
moves by 40.8 um, one and a half pitches, so its offset from that edge is
0 um and its lowest VGND strap lies on the core's south edge.

4. Clocks and resets
====================

``clk`` (75 MHz) and ``ring_clk`` (10 MHz) enter on the west edge and are
unrelated. Every path between them is bounded by 13.333 ns inside the block, so
the chip needs no constraint between them beyond declaring them asynchronous.
Port budgets are given against the mean clock arrival at the port registers.

Each reset must be held low for at least 32 periods of ``clk`` and 4 periods of
``ring_clk``, alone or together. After ``test_mode`` falls both resets must be
held for that length before functional operation starts.

5. Scan
=======

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds every ``ring_clk`` flip-flop and chains 1 to 7 the ``clk`` flip-flops. All
chains start and end near the west edge. In shift mode both clocks run at
50 ns with ``test_mode`` high, and ``scan_en`` and the scan ports have 45 ns of
input and output budget.

A capture cycle must pulse only one of ``clk`` and ``ring_clk``. The hold
checks between the two clocks are false in the block's constraints, so a
capture cycle that pulses both can take a new value across a crossing instead
of the old one.
