==============================
Gurla-RFI Design Specification
==============================

1. Design
=========

Gurla-RFI removes air-route radar pulses from one 75 MS/s subband of the
dual-polarization L-band receiver. It sits between the down-converter on its
north edge and the channelizer on its south edge, and every sample crosses it
with a delay of exactly 1,040 sample clocks because the channelizer's
timestamps assume that figure.

While the samples wait in the delay line, a detector looks for pulses in the
sliding-window power of both polarizations. On a trigger, a 256-sample window
of each polarization is frozen in a capture buffer. The fit engine estimates
the pulse's carrier offset and chirp rate, writes a chirped model built from the
emitter's stored template into the model buffer, and projects both
polarizations onto it. The canceller subtracts the fitted amplitude times the
model from the delayed samples of the window, saturates the result and flags
it. One pulse is fitted at a time. Triggers that cannot be fitted pass through
flagged as uncancelled, and every trigger produces an event record for the
monitor. Configuration arrives over a byte-wide register ring on its own clock.

The block is one flat level, ``gurla_rfi``, on sky130hd with eight sky130 SRAM
macros. Its late revision with the south strip removed, ``gurla_rfi_thin``, is
built from the same scan-inserted netlist. Everything seen at the ports and
registers is specified in the Gurla-RFI Interface Specification.

2. Units
========

Each unit is one module, named ``rfi_<unit>``, and SRAMs, clock gates and
synchronizers are used only through their wrappers. The units are listed in the
table below with the chapter that holds their detail.

==================  ==========================================================  ==============================================
Unit                Function                                                    Described in
==================  ==========================================================  ==============================================
``rfi_input``       Input port registers, 32-bit sample time counter            *Ring node, crossings and sample path control*
``rfi_detector``    Magnitude, sliding-window power, noise floor, trigger       *Gurla-RFI Detector and Tracker*
``rfi_tracker``     Eight emitter slots with interval, rotation and prediction  *Gurla-RFI Detector and Tracker*
``rfi_delay_line``  Four 512x32 banks, write and read addressing, sync bit      *Ring node, crossings and sample path control*
``rfi_capture``     Two 256x32 capture buffers, frozen on a trigger             *Ring node, crossings and sample path control*
``rfi_fit``         Phase estimate, CORDIC, model, projection, divider          *Fit engine and canceller*
``rfi_canceller``   Model subtraction, saturation, flags, unfitted queue        *Fit engine and canceller*
``rfi_event``       Event records, record FIFO, 32-bit link, drop count         *Ring node, crossings and sample path control*
``rfi_ring``        Ring node, registers, template loads, crossings             *Ring node, crossings and sample path control*
==================  ==========================================================  ==============================================

3. Clocks, modes and resets
===========================

3.1 Clocks and modes
--------------------

The sample clock ``clk`` runs at 75 MHz (13.333 ns) and the ring clock
``ring_clk`` at 10 MHz (100 ns), asynchronous to each other. Every crossing
between them is bounded by a maximum delay of 13.333 ns with its hold check
false. Configuration and template words cross from the ring domain in one
ordered stream by a request and acknowledge handshake through two-stage
synchronizers, and each word is held stable until acknowledged. Readback
crosses the other way by the same scheme. The address and data registers of a
crossing have no reset, so a request already inside a synchronizer completes
with its own word.

The block has a functional mode (``func``) and a scan shift mode (``shift``) in
which both clocks run at 20 MHz. Setup uncertainty is 400 ps and hold
uncertainty 50 ps in both. Setup and hold are signed off at ss_100C_1v60 and
hold also at ff_n40C_1v95, with 5% OCV and 10% on the SRAM macros, whose
Liberty is typical only.

3.2 Resets
----------

``rst_n`` resets the sample domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer of its
own domain, which ``test_mode`` bypasses so that scan controls the reset nets.
The logic that drives SRAM pins and clock-gate enables is reset by
``rst_sram_n``, a copy of ``rst_n`` whose assertion is also synchronous. A macro
input then changes only after a clock edge, and an asynchronous assertion can
never turn a template write into a write of a wrong word to another slot. Both
sample-domain nets come from the one synchronizer through two more flip-flops
each. The pair for the sample-domain reset is cleared asynchronously by the
synchronizer, and the pair for ``rst_sram_n`` samples it, so both nets release
at the same edge. In ``test_mode`` the reset port clears both pairs, so that a
scan shift through the synchronizer cannot.

The ring domain holds the master copy of the configuration. After ``rst_n``
the ring node copies every register across, and no trigger is raised until the
copy has ended. After ``ring_rst_n`` alone the sample domain keeps its
configuration and keeps working, and the ring domain refills its registers from
the readback stream. A running configuration is therefore never replaced by
ring reset values.

Each reset must be held low for at least 32 ``clk`` periods and 4 ``ring_clk``
periods. The ring domain learns of ``rst_n`` through a two-stage synchronizer.
It needs up to three ``ring_clk`` edges to see the reset and one more to
withdraw a pending request, so that the request is not taken a second time when
the sample domain leaves reset. That sets 4 ``ring_clk`` periods. The sample
domain needs fewer edges for the same duties on its side: three for
``rst_sram_n`` to assert through its synchronizer and reach the SRAM-facing
registers, and four to see ``ring_rst_n`` and withdraw its readback request.
The figure of 32 ``clk`` periods is the ring figure expressed in ``clk``
periods (30) and rounded up, so that one rule covers both resets. In ``func`` the
binding length is 427 ns, and in ``shift``, where both clocks run at 50 ns, it
is 1.6 us.

3.3 Scan capture
----------------

Because the crossings have no hold check, a capture cycle that pulses both
clocks could race between the domains. Every scan capture cycle must therefore
pulse only one of ``clk`` and ``ring_clk``. The scan simulation must apply one
capture cycle of each kind.

4. Pipeline and latency
=======================

4.1 Latency split
-----------------

Input-to-output latency is exactly 1,040 clocks. The canceller owns the last 8
register stages, from the delayed sample to the ``ch_*`` port registers
included. The input port registers, the delay line and its read registers take
the other 1,032.

Each polarization has two 512-word banks that hold alternate samples, so the
line holds 1,024 samples. A sample written at one edge is overwritten 1,024
edges later, so the RAM delay D, from the edge that writes a sample to the edge
that reads it, is at most 1,023. The write of a cycle goes to the bank of its
sample's parity and the read to the bank of the sample D cycles older. With D
odd they always fall in different banks, so no bank sees a read and a write in
one clock. D is 1,023. The stages of a sample captured at edge n are given in
the table below.

====================  ============================================
Edge                  Stage
====================  ============================================
n                     Input port registers
n + 1 to n + 4        Write-side pipeline
n + 5                 SRAM write registers
n + 6                 Macro write
n + 1029              Macro read, D = 1,023 edges after the write
n + 1030              Read register in the wrapper
n + 1031              Delayed sample to the canceller, stage 1,032
n + 1032 to n + 1038  Canceller stages 1 to 7
n + 1039              ``ch_*`` port registers, canceller stage 8
n + 1040              Channelizer takes the sample
====================  ============================================

A spare bit of each 32-bit delay word carries the sync mark. The sample time is
not stored, since the time of the delayed sample is its input time less a
constant. *Ring node, crossings and sample path control* gives the addressing.

4.2 Fit budget
--------------

A window closes when its last sample (t0 + 255) is written into the capture
buffer. If t0 is captured at edge n0, that write is at edge n0 + 257, one edge
for the capture write register and one for the macro. The canceller issues
the model read for t0 at edge n0 + 1032 from a pending bit that the hand-over
sets at edge n0 + 1031, so the hand-over pulse must be loaded by edge
n0 + 1030. That leaves 773 clocks. The fit is budgeted against 768, the figure
of the requirements, and the other 5 clocks are kept in hand. The planned
schedule is given in the table below.

=====================================================================  ======
Step                                                                   Clocks
=====================================================================  ======
Phase-difference pass over both capture buffers, with pipeline         272
Two CORDIC vectoring runs (carrier offset, chirp rate)                 40
Model generation and projection in one pass, writing the model buffer  280
Divisions for four amplitude components                                80
Hand-over to the canceller                                             8
Total                                                                  680
=====================================================================  ======

The planned schedule leaves 88 clocks (11%) against 768. As built, the fit takes
635 + 5 ``FIT_WIDTH`` clocks with no data-dependent wait, 715 at 16 and 695 at
12, which leaves 53 clocks against 768 at 16. *Fit engine and canceller*
gives the schedule step by step.

The spacing of 1,300 clocks between fitted triggers follows from the same
figures. The trigger sample is t0 + 32. A fit releases its capture buffers when
the model pass has read its last samples, about 850 clocks after the trigger
sample was captured, and the next window's first sample comes at least 1,268
clocks after it. The canceller reads the model buffer until about 1,255 clocks
after the trigger sample, and the next model pass starts only after the next
window has closed, at least 1,525 clocks after it. A second fitted trigger at
1,300 clocks therefore neither finds its capture buffer frozen nor overwrites
a model still in use.

5. Arithmetic and size
======================

5.1 Word widths
---------------

Samples are 10-bit I and Q. Model and amplitude words are ``FIT_WIDTH`` bits,
12 to 16, and set to 12 by the first synthesis (section 5.2). A complex model
word must fit one 32-bit word of the model buffer, which sets the upper limit.

Each projection accumulator adds one real part of x[n] times the conjugate of
m[n] per clock over 256 terms. A term is the sum of two products of a sample
component (at most 2\ :sup:`9` in magnitude) and a model component (at most
2\ :sup:`FIT_WIDTH-1`), so at most 2\ :sup:`FIT_WIDTH+9`, and 256 terms reach at
most 2\ :sup:`FIT_WIDTH+17`. That value is reached by a full-scale pulse
(I = Q = -512 against a model at -2\ :sup:`FIT_WIDTH-1`), and the positive sum
needs ``FIT_WIDTH`` + 19 bits in two's complement. The model energy sums
re\ :sup:`2` + im\ :sup:`2` over 256 points, at most
2\ :sup:`2 FIT_WIDTH+7`, and is held in 2 ``FIT_WIDTH`` + 9 bits. At 16 the
accumulators are 35 and 41 bits and no input can wrap them. At 18 a full-scale
pulse would wrap the 35-bit accumulator and turn the amplitude's sign.

The amplitude is the quotient of a projection and the energy with
2 ``FIT_WIDTH`` - 13 fraction bits, saturated to the word. A saturated input
fitted with a full-scale constant-envelope template gives A = (-8,846, -8,844)
at 16, about a quarter of the range, so full-scale pulses keep their sign with
room to spare.

Each accumulator is a one-cycle loop and cannot be pipelined. It is split into
segments of about 12 bits with a registered carry between them, and the carries
are resolved once after the last product. The multipliers are pipelined ahead
of the accumulators and in the canceller.

5.2 Size
--------

The plan estimated 40,000 cells, split as in the table below.

=====================================================================  ======
Part                                                                   Cells
=====================================================================  ======
Canceller, 8 multipliers of 16x16, subtract, saturate                  11,000
Projection, 8 multipliers of 16x10 and 2 of 16x16, accumulators        10,000
Phase-difference estimator, CORDIC, model generator, divider           9,000
Tracker, 8 slots                                                       5,000
Detector                                                               2,500
Ring, configuration, crossings, event link, delay and capture control  2,500
Total                                                                  40,000
=====================================================================  ======

The first synthesis of the complete RTL gave the counts in the next table
(flow synthesis at ss_100C_1v60, clock gates inferred, before scan). The run
record of the first synthesis holds the details.

=========  ======  ==========================
Width      Cells   Standard-cell area (mm2)
=========  ======  ==========================
16         65,001  0.622
14         59,373  0.577
12         53,395  0.536
=========  ======  ==========================

No width reaches 40,000 cells, so ``FIT_WIDTH`` is 12, the width nearest to
it, and the planned size is corrected to about 53,000 cells and 0.54 mm2
before scan. Nothing was added or removed to reach a size. The difference lies
mostly in registers (11,540 flip-flops at 12 bits): both clock domains hold a
full copy of the configuration, the detector and tracker carry sample times
through their pipelines, and every multiplier is pipelined in two stages.

6. Memories
===========

6.1 Macros
----------

All eight macros are the kit's 1RW+1R parts. They are listed in the table below.

======================================================  =================================  =============  ================================  ============
Instance                                                Macro                              Size (um)      Port 0 (RW)                       Port 1 (R)
======================================================  =================================  =============  ================================  ============
``u_dly_h0``, ``u_dly_h1``, ``u_dly_v0``, ``u_dly_v1``  sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.5  Sample write                      Delayed read
``u_template``                                          sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.5  Ring write, model generator read  Tied off
``u_cap_h``, ``u_cap_v``                                sky130_sram_1kbyte_1rw1r_32x256_8  479.8 x 397.5  Capture write, fit read           Tied off
``u_model``                                             sky130_sram_1kbyte_1rw1r_32x256_8  479.8 x 397.5  Model write, canceller read       Tied off
======================================================  =================================  =============  ================================  ============

Their footprints total 1.995 mm\ :sup:`2`. The fit macros are clock gated while
idle.

6.2 Port sharing
----------------

The capture and model buffers are never written and read in the same clock,
so port 0 serves both directions and one face of each macro carries all its
traffic. The model generator reads one template point every four clocks, and
ring writes to the template store take the free cycles of port 0, so no read
meets a write. A slot disable is acknowledged only when no fit holds that slot,
and template writes to a slot are accepted only after the acknowledgement.

In ``test_mode`` each wrapper returns its registered write data as read data,
so the logic behind a macro is controllable in scan capture.

6.3 Read-path budget
--------------------

Read data arrive after the falling edge of the macro clock, so every read is
registered next to its macro with no logic in front of the register. The path
from the falling edge to that register has half the period, 6.67 ns. The
derated clock-to-output is about 0.58 ns (0.53 ns in the typical Liberty plus
10%), the uncertainty 0.4 ns and the register's setup about 0.3 ns at
ss_100C_1v60, so about 5.4 ns remain for the wire. This figure is an estimate,
because the macros have only a typical Liberty.

The Liberty also limits the slew at the address and data pins to 0.04 ns, which
no cell meets. These pins are held to the limit in the constraints instead, and
the sign-off configuration lists them as macro pins.

7. Floorplan
============

7.1 Outline
-----------

Utilization is the standard-cell area of the netlist that enters the floorplan
(scan flops and clock gates included, taps and fill excluded) over the core
area less the macro footprints. The core width is set by the north macro row,
four 683.1 um banks with 480 um of gaps and ends, and is 3.21 mm. The core
height follows as

   H = (1.995 mm\ :sup:`2` + A\ :sub:`cells` / U) / 3.21 mm

for a cell area A\ :sub:`cells` and utilization U, rounded to whole rows. The
netlist of the repaired RTL that enters the floorplan holds 633,448 um\ :sup:`2`
of standard cells (runs R20 and R21), which gives the outlines in the table
below.

==============  ===========  ===============  ===============  ============  ==============
Revision        Utilization  Core (um)        Die (um)         Aspect ratio  Centre channel
==============  ===========  ===============  ===============  ============  ==============
gurla_rfi       42.95%       3213.1 x 1079.8  3224.1 x 1101.6  2.93          211 um
gurla_rfi_thin  47.14%       3213.1 x 1039.0  3224.1 x 1060.8  3.04          171 um
==============  ===========  ===============  ===============  ============  ==============

The base die covers 3,551,713 um\ :sup:`2`. The height is the squeezed
dimension, between the down-converter and the channelizer, and the width
gained over a 2.6:1 outline went into the north-row gaps and the south row's
west end and logic gap. The thin revision loses 15 rows (40.80 um) at its
south edge, the fewest that reach 47%. The aspect ratio stays within 2.9 to 3.1 for both.

7.2 Macro rows
--------------

The core holds two macro rows and three channels, sketched below (not to scale).

.. code-block:: text

              north edge: dc_* pins, each polarization over its own banks
    +-------------------------------------------------------------------------------+
    | input strip: input registers and pin buffers                                  |
    | [u_dly_h0]  wide gap  [u_dly_h1] gap [u_dly_v0] gap [u_dly_v1]                |
    | centre channel: detector, tracker, read registers, cancellers, projection     |
  W | ring    [u_template] [u_cap_h] [u_model]   fit logic   [u_cap_v]  end       | E
    | routing margin, no rows                                                       |
    +-------------------------------------------------------------------------------+
              south edge: ch_* pins under the fit logic region

The delay-line banks are mirrored so that their write ports face the input
strip and their read ports face the centre channel. The fit macros, the
template store included, are mirrored so that port 0 faces the centre channel,
and their unused port-1 pins are tied from the side gaps and the routing
margin. Both rows are 416.5 um tall, because ``u_template`` sits in the south
row. The wide north-row gap lies between ``u_dly_h0`` and ``u_dly_h1``,
above the ring's sample side and the tracker, whose slot tables and template
writes crowded the centre channel there when the wide gap lay between the
polarizations (runs/place_outline.rst). The 40-bit sample buses cross the
north row through the gaps beside their banks, and the canceller outputs
reach the south pins through the fit logic region.

Macros are at least 80 um apart and flush with the core's east and west edges
where the row left beside them would be narrower than 14 um. Each macro keeps
4 um free on every side, and one met3 track more for every four connected
signal pins on an edge, which gives 12.2 to 12.9 um at the port-0 edges and
6.1 um at the port-1 edges. Soft blockages cover the gaps of the south row up
to 100 um wide. The order of each row, from west to east, is given in the
table below with the widths of the gaps.

=====  ======================================================================================================================================
Row    West to east (um)
=====  ======================================================================================================================================
North  end 28, ``u_dly_h0`` 683.1, wide gap 254, ``u_dly_h1`` 683.1, gap 85, ``u_dly_v0`` 683.1, gap 85, ``u_dly_v1`` 683.1, end 28
South  ring 350, ``u_template`` 683.1, gap 80, ``u_cap_h`` 479.8, gap 80, ``u_model`` 479.8, fit logic 540, ``u_cap_v`` 479.8, east end 41   
=====  ======================================================================================================================================

The ring's end of the south row is 350 um wide, so that ``u_template``
starts 322 um east of ``u_dly_h0``. With a 220 um end the two macros
bounded the centre channel together over 491 um, the channel's cells
there reached 74 to 81% after repair, and most of the global route's
overflow lay in that stretch or was pushed across the two macros
(runs/west_end.rst). The event link's logic now lies at the east end of
the centre channel, beside its pins.

Both rows add up to the core width of 3,213.1 um. The north row's gaps and
ends hold 480 um of its width, and the south row leaves about 1,090 um for
logic. The north row's top edge lies 27.3 um below the core's north edge, and
the south row's top edge 424.6 um above its south edge.

7.3 Regions
-----------

The thin revision binds, so the regions are sized for 47%. Each region starts
at most 60% full at placement, counting 11.25 um\ :sup:`2` a cell, as the table
below shows. The first placement replaces these figures.

===========================  ==========  =====  ==============================================  ======  =====
Region                       Size (um)   mm2    Holds                                           Cells   Start
===========================  ==========  =====  ==============================================  ======  =====
Input strip                  3,020 x 45  0.136  Input registers, write side, detector           4,000   33%
North-row gaps and ends      290 x 417   0.121  Tracker, sample bus crossing                    5,000   47%
Centre channel               3,020 x 89  0.269  Read registers, cancellers, part of projection  14,000  59%
South logic region and ends  900 x 417   0.375  Fit engine, ring, event link, output stage      17,000  51%
Total                                    0.901                                                  40,000  50%
===========================  ==========  =====  ==============================================  ======  =====

The input strip, the centre channel and a 10 um routing margin make up the
144 um of channel height at 47%. At 43% the centre channel is 119 um tall.
The 60% ceiling leaves room for taps, the clock tree and repair, which add
13 to 16 points, below the density of about 74% at which routing on met1 to
met4 fails in this kit.

7.4 Pins
--------

The ``dc_*`` pins are on the north edge above each polarization's banks, the
``ch_*`` pins on the south edge under the fit logic region, the ``ev_*`` pins on
the east edge, and the ring, scan, clock, reset and ``test_mode`` pins on the
west edge. Pins on the north and south edges are on met2 and those on the west
and east edges on met3, and no signal uses met5. No west or east pin lies within
80 um of a south corner, so the thin revision keeps every west and east pin at its
distance from the north-west corner, and the south pins keep their order and
positions along the edge.

8. Clock tree
=============

``clk`` enters on the west edge at the centre channel and runs as a trunk along
it, branching north through the macro gaps to the input strip and south into
the south row. SRAM clock pins hang on the same tree as their interface
registers, so a read register and its macro share one branch. ``ring_clk`` has
its own small tree at the west end, where the ring node sits.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with SCE on ``scan_en``. They
gate the fit engine, the tracker's slot updates and the idle fit macros
(``u_template``, ``u_cap_h``, ``u_cap_v`` and ``u_model``). The delay-line banks
run on every clock and are not gated.

9. Power grid
=============

Each SRAM's vccd1 lies inside its own vssd1 ring on met3 and met4, with met4
obstructions at the bar ends, so it can be reached only by via4 from met5. The
grid therefore has met1 rails, met4 straps over the logic regions, and met5
straps that run the full length east to west and carry only VPWR and VGND.
The met5 straps are the chip grid's straps over the block, on a pitch, offset
and width that the integration notes give to the chip. No signal is drawn on
met5.

The supply pins are the met5 strap ends on the west and east edges, where the
chip grid continues, and the IR analysis feeds each rail there alone. Each rail
may drop at most 3%, which is 48 mV at 1.60 V. A strap fed from both ends with
a uniform load of current I drops I R / 8 at its middle, where R is its end to
end resistance. For N straps of width w on a rail over the 3.02 mm length, with
met5 at about 0.0285 ohm per square, the met5 part of the drop is

   V = I x 0.0285 x 3020 um / (8 N w)

and a block current of 62.5 mA (100 mW at 1.60 V, an estimate until the
workload's power report) needs N w of at least 14 um per rail for met5 alone.
The grid places 1.6 um met5 straps of each rail at a pitch of 27.2 um, about 36
a rail and N w of about 58 um. The met5 drop is then about 12 mV, and the rest
of the 48 mV is left for the met4 straps (1.6 um at a pitch of 27.14 um), the
met1 rails and the vias. The IR analysis of the routed block replaces this
estimate.

Every macro counts at least 4 mW at 75 MHz. Its Liberty gives about 2.1 mW for
each clock pin toggling at 75 MHz, but the template store and the model buffer
are clock gated and run their clocks in 3.3% and 26.6% of the workload's
cycles, so their own power is far below 4 mW. The sign-off power setting
therefore adds the full 4 mW to every macro, which covers the largest shortfall
of each macro type.

10. Scan
========

The block has full scan. Eight chains are stitched by placement after global
placement, seven on ``clk`` and one on ``ring_clk``, each starting and ending
near the west edge, and no chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with ``scan_out`` tied low. The thin revision
keeps the base revision's scan-inserted netlist, chain order included.

In ``shift`` both clocks run at 50 ns and every port is held to 45 ns in and
out. ``scan_en`` is timed both as a shift control and for the slow capture
that follows, and its margin is small (about 2.3 to 3.1 ns needed against 3.0
to 3.8 ns available in the plan). After ``test_mode`` falls, both resets are
held for their minimum length, so neither domain starts from a shifted state.

11. Verification figures
========================

The testbench's workload run prints the figures in the table below, which the
sign-off limits hold as goals.

===============================  ===============================================================  ============
Line                             Meaning                                                          Goal
===============================  ===============================================================  ============
``FIGURE latency_cycles``        Input-to-output latency, asserted for every sample               Exactly 1040
``FIGURE samples_per_cycle``     Output samples per polarization per clock once the line is full  At least 1.0
``FIGURE pulse_spacing_cycles``  Shortest spacing between two triggers that were both cancelled   At most 1300
===============================  ===============================================================  ============

The project's own scripts measure utilization, clock skew and insertion delay,
clock-path slew, the scan shift through every chain, the four-state reset
check, and the pin comparison between the two revisions.

