=================================
Gurla-RFI Interface Specification
=================================

1. Function at the ports
========================

Gurla-RFI passes one 75 MS/s subband from the down-converter to the channelizer
with a fixed delay of 1,040 sample clocks. Where a radar pulse has been fitted,
the fitted model is subtracted from the delayed samples on their way out and the
samples are flagged. Each detected pulse also produces one 64-bit event record
for the monitor. The block is configured over a byte-wide register ring that
runs on its own clock.

The block has two clock domains. The sample domain runs on ``clk`` and holds the
data path, detector, tracker, fit engine, canceller and event link. The ring
domain runs on ``ring_clk`` and holds the ring node and the master copy of every
writable register. Configuration reaches the sample domain through an ordered
word stream, and status returns through a readback stream.

Time in this document is counted in rising edges of ``clk``. The sample that is
on the ``dc_*`` pins at edge n is said to be captured at edge n. Sample times are
values of the block's 32-bit sample time counter, and every comparison of sample
times is made modulo 2\ :sup:`32`.

2. Ports
========

Every input enters a port register and every output leaves from one, except the
clocks, the resets, ``test_mode``, ``scan_en`` and the scan ports. Budgets are
measured from the mean clock arrival at the port registers and every minimum
delay is 0 ns. The ports are listed in the table below.

==================  ===  =====  ====  ========  ======  ===========================================================
Port                Dir  Width  Edge  Clock     Budget  Description
==================  ===  =====  ====  ========  ======  ===========================================================
``dc_data``         in   40     N     clk       5.3 ns  Samples {v_q, v_i, h_q, h_i}, 10-bit two's complement each
``dc_valid``        in   1      N     clk       5.3 ns  Sample valid, high on every clock in normal use
``dc_sync``         in   1      N     clk       5.3 ns  Sync mark, delayed with the samples
``ch_data``         out  40     S     clk       6.0 ns  Delayed and cancelled samples, packed as ``dc_data``
``ch_valid``        out  1      S     clk       6.0 ns  Sample valid
``ch_sync``         out  1      S     clk       6.0 ns  ``dc_sync`` delayed by 1,040 clocks
``ch_cancelled``    out  2      S     clk       6.0 ns  Model subtracted (bit 0 H, bit 1 V)
``ch_uncancelled``  out  1      S     clk       6.0 ns  Sample lies in the window of an unfitted trigger
``ev_data``         out  32     E     clk       7.0 ns  Event record beat
``ev_valid``        out  1      E     clk       7.0 ns  Beat valid
``ev_ready``        in   1      E     clk       7.0 ns  Monitor ready
``ring_in_data``    in   8      W     ring_clk  45 ns   Ring byte from the previous node
``ring_in_valid``   in   1      W     ring_clk  45 ns   Ring byte valid
``ring_out_data``   out  8      W     ring_clk  45 ns   Ring byte to the next node
``ring_out_valid``  out  1      W     ring_clk  45 ns   Ring byte valid
``clk``             in   1      W     \-        \-      Sample clock, 75 MHz
``ring_clk``        in   1      W     \-        \-      Ring clock, 10 MHz, asynchronous to ``clk``
``rst_n``           in   1      W     \-        \-      Sample-domain reset, active low, bounded by a maximum delay
``ring_rst_n``      in   1      W     \-        \-      Ring-domain reset, active low, bounded by a maximum delay
``test_mode``       in   1      W     shift     45 ns   Scan test mode, static in functional use
``scan_en``         in   1      W     shift     45 ns   Scan shift enable
``scan_in``         in   8      W     shift     45 ns   Scan chain inputs
``scan_out``        out  8      W     shift     45 ns   Scan chain outputs, low in the RTL before scan insertion
==================  ===  =====  ====  ========  ======  ===========================================================

In the shift mode every port is held to 45 ns in and out against the 50 ns shift
clock. Ports are driven by a ``sky130_fd_sc_hd__buf_2`` and loaded with 15 fF.

3. Sample path
==============

3.1 Latency and valid
---------------------

The sample captured at edge n is presented on ``ch_data`` so that the channelizer
samples it at edge n + 1040. The same holds for ``dc_sync`` to ``ch_sync`` and for
``dc_valid`` to ``ch_valid``, for every sample and with no exception.

A sample captured with ``dc_valid`` low is delayed like any other and leaves with
``ch_valid`` low. Its data are whatever was on the pins, and the detector counts
its magnitude as 0.

If ``rst_n`` rises between edges E - 1 and E, the first sample taken after
the reset is the one captured at edge E + 4. Samples before it are neither
delayed nor output. The channelizer takes the first sample at edge E + 1044,
and every output before it has ``ch_valid``, ``ch_data``, ``ch_sync``,
``ch_cancelled`` and ``ch_uncancelled`` at 0.

3.2 Sample time
---------------

The sample time counter gives every captured sample a 32-bit time. The first
sample taken after the release of ``rst_n`` has time 0, and each later sample
has the time of the one before plus 1, modulo 2\ :sup:`32`. A write to TIME_SET
loads the counter (section 9.4). The time is not visible at the sample ports. It
appears in event records and decides which samples belong to a window.

3.3 Windows and flags
---------------------

A trigger names the sample time ``det_time`` at which the detector first saw the
pulse. Its window is the 256 samples with times t0 to t0 + 255, where
t0 = ``det_time`` - 32, so the window starts 32 samples before the trigger.
Triggers are raised only while CTRL.DET_EN and STATUS.CFG_VALID are 1 and
outside the hold-off after a TIME_SET, and two triggers are at least 33 samples
apart. The noise floor starts at full scale after ``rst_n``, so no trigger is
raised in the first 16 x 2\ :sup:`FLOOR_SHIFT` + 17 samples (1,041 at the
reset value). The trigger rule is given bit for bit in
*Gurla-RFI Detector and Tracker*.

A trigger is fitted when all of the following hold at the trigger:

* CTRL.FIT_EN is 1.
* The slot that the tracker names for the trigger is active (STATUS.SLOT_ACTIVE).
* ``det_time`` is at least 1,300 later than the ``det_time`` of the last fitted
  trigger, or no trigger has been fitted since the release of ``rst_n`` or the
  last TIME_SET.

Every other trigger is unfitted. A trigger exactly 1,300 clocks after the last
fitted one is fitted, and one 1,299 clocks after it is not. The spacing rule is
checked on ``det_time`` values and does not depend on the fit engine's timing.
The fit engine is always idle and its capture buffers released by the time a
trigger meets the spacing rule, so these add no condition.

A fitted window becomes valid when the fit engine hands its amplitudes to the
canceller, which is well before sample t0 reaches the canceller. Every sample
whose time lies in a valid fitted window leaves with the model subtracted and
with ``ch_cancelled`` set to 11b. The cancelled value is given bit for bit in
*Fit engine and canceller*. The window stops being valid after its last
sample (t0 + 255) has left, so a later sample with a recurring time is never
cancelled by it. ``rst_n`` and TIME_SET also clear it.

An unfitted window is entered into the unfitted queue, which holds up to six
entries, each a pair of sample times [start, end]. A new window [t0, t0 + 255]
is handled as follows:

* If it overlaps or touches the newest entry (t0 is at most the newest end
  plus 1), the newest entry's end is moved to t0 + 255.
* Otherwise, if fewer than six entries are held, it becomes a new entry.
* Otherwise the newest entry's end is moved to t0 + 255. The samples between
  the old end and t0 are then flagged as well.

An entry leaves the queue after the sample at its end has left. Every sample
whose time lies in a queued entry leaves with ``ch_uncancelled`` high. A sample
can carry ``ch_cancelled`` and ``ch_uncancelled`` together, for example when a
trigger 100 clocks after a fitted one is refused.

4. Register ring
================

4.1 Packets
-----------

The ring is a byte-wide daisy chain on ``ring_clk``. A packet is exactly seven
bytes on consecutive cycles with ``ring_in_valid`` high, followed by at least one
cycle with ``ring_in_valid`` low. The bytes are given in the table below.

====  ==========================================
Byte  Content
====  ==========================================
0     Header, op in bits 7:6 and hop in bits 5:0
1     Address, bits 15:8
2     Address, bits 7:0
3     Data, bits 31:24
4     Data, bits 23:16
5     Data, bits 15:8
6     Data, bits 7:0
====  ==========================================

The node handles a packet by its op and hop fields as the next table shows.

==  ========  =====  ================  ==============  =============
op  Name      hop    Forwarded header  Forwarded data  Executed here
==  ========  =====  ================  ==============  =============
0   write     not 0  op 0, hop - 1     unchanged       no
0   write     0      op 2, hop 0       unchanged       yes
1   read      not 0  op 1, hop - 1     unchanged       no
1   read      0      op 2, hop 0       register value  yes
2   response  any    unchanged         unchanged       no
3   reserved  any    unchanged         unchanged       no
==  ========  =====  ================  ==============  =============

Every byte appears on ``ring_out_data`` one ``ring_clk`` after it arrived, and
``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle. ``ring_out_data``
carries no meaning while ``ring_out_valid`` is low.

A write is executed when its seventh byte arrives. A packet of fewer than seven
bytes is forwarded with its header changed as above but is not executed. A
short read replaces the data bytes that it has with the register value, as a
full read does. Bytes after the seventh, before the idle cycle, are forwarded
unchanged and ignored.
A read returns the value that the register holds at the ``ring_clk`` edge at
which data byte 3 arrives.

4.2 Register access
-------------------

The ring domain holds every RW register. A read of a RW register returns
the ring domain's value, which is the last value written to it since the ring
was last reset, or the value refilled from the sample domain after a ring reset.
STATUS and EV_DROPS are read from copies in the ring domain that the readback
stream refreshes (section 8.2). Reads of write-only, reserved and unmapped
addresses and of the template area return 0. Writes to read-only, reserved and
unmapped addresses are ignored, and they do not enter the word stream.

A write to a RW register, to TIME_SET, to STATUS_CLR or to the template area
enters the word stream to the sample domain (section 8.1) and takes effect there
when its word arrives.

5. Register map
===============

5.1 Map
-------

Every register is 32 bits wide. Bits that are not listed read 0 and are ignored
on write. The map is given in the table below.

================  =============  ======  ==========  ====================================
Address           Name           Access  Reset       Content
================  =============  ======  ==========  ====================================
0x0000            ID             RO      0x52464931  Block identifier ("RFI1")
0x0001            CTRL           RW      0x00000000  Detector and fit enables
0x0002            THRESH         RW      0x00001420  Trigger thresholds
0x0003            DETECT         RW      0x00402006  Noise-floor tracking and rearm
0x0004            SLOT_EN        RW      0x00000000  Requested slot enables
0x0005            TRACK_TOL      RW      0x00000040  Arrival tolerance
0x0006            STATUS         RO      see 5.3     Slot, configuration and error status
0x0007            STATUS_CLR     WO                  Clears sticky STATUS bits
0x0008            EV_DROPS       RO      0x00000000  Dropped event records
0x0009            TIME_SET       WO                  Loads the sample time counter
0x0010 + 4s       SLOT_PRI(s)    RW      0x00000000  Pulse repetition interval of slot s
0x0011 + 4s       SLOT_ROT(s)    RW      0x00000000  Rotation period of slot s
0x0012 + 4s       SLOT_DWELL(s)  RW      0x00000000  Dwell length of slot s
0x0013 + 4s       reserved
0x1000 + 64s + k  TPL(s, k)      WO                  Template point k of slot s
================  =============  ======  ==========  ====================================

Slot s runs from 0 to 7 and template point k from 0 to 63. The ring domain
takes the reset values at ``ring_rst_n`` and the sample domain at ``rst_n``.
Section 9.3 gives what follows each reset.

5.2 Fields
----------

The fields of the configuration registers are given in the table below.
*Gurla-RFI Detector and Tracker* gives the exact arithmetic in which THRESH,
DETECT, TRACK_TOL and the slot registers are used.

=============  =====  ===========  ======  ============================================================================
Register       Bits   Field        Reset   Meaning
=============  =====  ===========  ======  ============================================================================
CTRL           0      DET_EN       0       Detector enable. While 0 no trigger is raised
CTRL           1      FIT_EN       0       Fit enable. While 0 every trigger is unfitted
THRESH         7:0    T_NORMAL     0x20    Threshold outside predicted windows, in eighths of the noise floor
THRESH         15:8   T_WINDOW     0x14    Threshold inside predicted windows, in eighths of the noise floor
DETECT         3:0    FLOOR_SHIFT  6       Noise-floor block of 2\ :sup:`FLOOR_SHIFT` samples, 4 to 10 (clamped)
DETECT         15:8   REARM        0x20    Samples at or below threshold before the detector rearms (at least 32)
DETECT         31:16  FLOOR_MIN    0x0040  Lower bound of the noise floor
SLOT_EN        7:0    SLOT_EN      0       Requested enable of each slot
TRACK_TOL      15:0   TRACK_TOL    0x40    Half width of a predicted window, in clocks
SLOT_PRI(s)    23:0   PRI          0       Pulse repetition interval, in clocks
SLOT_ROT(s)    29:0   ROT          0       Antenna rotation period, in clocks
SLOT_DWELL(s)  23:0   DWELL        0       Dwell length, in clocks
TIME_SET       31:0   TIME                 Value loaded into the sample time counter
STATUS_CLR     27:25  CLEAR                Writing 1 clears the matching sticky STATUS bit
TPL(s, k)      31:16  ENVELOPE             Envelope, unsigned
TPL(s, k)      15:0   PHASE                Phase, 2\ :sup:`16` is one turn
EV_DROPS       15:0   DROPS        0       Event records dropped since the release of ``rst_n``, saturating
=============  =====  ===========  ======  ============================================================================

A trigger is raised when 8 P > F T, where P is the window power, F the noise
floor and T is T_WINDOW while the tracker predicts an arrival and T_NORMAL
otherwise. SLOT_ACTIVE decides only whether a trigger of the slot can be fitted,
and tracking goes on for every slot with a PRI.

Radars in the subband turn in 4 to 12 s. Any value of ROT is accepted and is
used as *Gurla-RFI Detector and Tracker* describes. With PRI 0 a slot takes up
no new emitter, and a TRACK slot inside its dwell keeps its last window until
``rst_n`` or a TIME_SET returns it to IDLE. A slot is therefore taken out of
use by writing PRI 0 and then TIME_SET.

5.3 STATUS
----------

STATUS is assembled in the sample domain and read through the readback stream.
Its bits are listed in the table below. The reset values are those seen after
``rst_n``.

=====  =================  =====  =======================================================================
Bits   Field              Reset  Meaning
=====  =================  =====  =======================================================================
7:0    SLOT_ACTIVE        0      Enable in effect for each slot
15:8   SLOT_IDLE          0xFF   Slot disabled, settled and held by no fit (disable acknowledgement)
23:16  TPL_LOADED         0      All 64 points of the slot written in order (section 6.2)
24     CFG_VALID          0      The configuration copy after ``rst_n`` has ended
25     ENABLE_REFUSED     0      Sticky. An enable was requested for a slot whose template is not loaded
26     STREAM_OVERFLOW    0      Sticky. A ring write found the word queue full and was dropped
27     TPL_WRITE_REFUSED  0      Sticky. A template write arrived for a slot that was not idle
28     FIT_BUSY           0      A fitted trigger holds the fit engine and its slot
=====  =================  =====  =======================================================================

STREAM_OVERFLOW is kept in the ring domain, and ``rst_n`` does not clear it. The
other sticky bits are kept in the sample domain and cleared by ``rst_n``.

6. Slots and templates
======================

6.1 Enable and acknowledgement
------------------------------

Each slot has a requested enable (SLOT_EN) and an enable in effect
(STATUS.SLOT_ACTIVE). Every SLOT_EN word that reaches the sample domain, by a
ring write or by the configuration copy, requests an enable for each bit that
is 1 while its slot is not active, and a disable for each bit that is 0. An
enable is granted only if the slot's TPL_LOADED bit is 1. Otherwise
SLOT_ACTIVE stays 0 and ENABLE_REFUSED is set, and a later SLOT_EN write
requests the enable again. A disable clears SLOT_ACTIVE at once.

A slot is idle when it is not active, its disable has settled, and no fit
holds it. A disable settles 32 clocks after the last SLOT_EN word, which covers
a trigger still on its way from the tracker to the fit engine. A fit holds its
slot from the trigger's acceptance until its hand-over to the canceller
(FIT_BUSY). The rise of SLOT_IDLE is the acknowledgement of a disable. The slot
used by a fit is latched at acceptance, so a disable or reload never affects
the fit in flight.

6.2 Template load
-----------------

A template write to slot s is accepted only while SLOT_IDLE[s] is 1. A write to
a slot that is not idle is refused and sets TPL_WRITE_REFUSED, and the template
store is left unchanged. Accepted writes go to template store address
{s, k}.

Each slot has a point counter that records in-order loading. It is cleared by
``rst_n`` and when SLOT_IDLE[s] rises. An accepted write of point k changes it
as follows:

* k = 0 sets it to 1.
* k equal to the counter adds 1.
* Any other k sets it to 127, which marks the load as broken until point 0 is
  written again.

TPL_LOADED[s] is 1 when the counter is 64. An enable is therefore granted only
if all 64 points were written in order since the disable acknowledgement and
the last release of ``rst_n``. A point lost to a full word queue or a reset
leaves TPL_LOADED at 0, and the enable is refused. Because the counter is
cleared when the slot becomes idle, a disabled slot cannot be enabled again
without a full reload.

The normal reload sequence is: clear the slot's SLOT_EN bit, read STATUS until
SLOT_IDLE[s] is 1, write points 0 to 63 in order, read STATUS until
TPL_LOADED[s] is 1, and set the SLOT_EN bit again.

The fit engine interpolates envelope and phase linearly between points, and
point k stands for window sample 4k. The template phase holds only the pulse's
own phase shape, because the carrier offset and the linear chirp are estimated
from the samples and added by the fit. *Fit engine and canceller* gives the
exact rule.

7. Event link
=============

7.1 Record
----------

Each trigger, fitted or not, produces one 64-bit record of two beats, unless
``rst_n`` or TIME_SET abandons it first (section 9). A beat is
transferred at an edge where ``ev_valid`` and ``ev_ready`` are both high.
While ``ev_valid`` is high and ``ev_ready`` low, ``ev_data`` and ``ev_valid``
hold. The fields are given in the table below.

====  =====  =======  ====================================================================
Beat  Bits   Field    Content
====  =====  =======  ====================================================================
0     31     FIRST    1
0     30     FITTED   1 if the trigger was fitted
0     29     MATCHED  1 if the trigger matched a predicted arrival
0     28:26  SLOT     Slot named by the tracker, also for an unmatched trigger
0     25:24           0
0     23:0   T0_HIGH  t0 bits 31:8
1     31     FIRST    0
1     30:23  T0_LOW   t0 bits 7:0
1     22:16  DROPPED  Records dropped just before this one, saturating at 127
1     15:8   MAG_H    H amplitude, max(\|re\|, \|im\|) >> (FIT_WIDTH - 8), 0 when unfitted
1     7:0    MAG_V    V amplitude, same rule
====  =====  =======  ====================================================================

Bit 31 lets the monitor frame records again after a reset of either side.

7.2 Order and overflow
----------------------

A fitted trigger's record is created when its amplitudes are handed to the
canceller, and an unfitted trigger's record when it is refused. Records are sent
in the order in which they were created. If the trigger sample (``det_time``)
is captured at edge d, a refused trigger's record is created at edge d + 12 and
a fitted trigger's at edge d + 860 + 5 ``FIT_WIDTH`` (d + 940 at 16). A trigger
refused while an earlier one is still being fitted therefore sends its record
first. When a refusal and a hand-over fall in one clock, the hand-over waits one
clock, so the refused trigger's record comes first.

Created records wait in a FIFO of eight records, which counts the record
whose beats are on the link. A record that finds the FIFO full is dropped. With
``ev_ready`` held low from an empty FIFO, eight records are kept and the ninth
is dropped. Each drop adds 1 to EV_DROPS, which saturates at 0xFFFF, and 1
to the count carried in DROPPED of the next record that enters the FIFO, which
saturates at 127. A record's place becomes free one clock after the edge at
which its second beat is transferred, so a record created at that edge still
finds the FIFO full and one created at the next edge does not. Records that
enter the FIFO are never reordered or lost afterwards, except by ``rst_n``.

With ``ev_ready`` high and no other record in the FIFO, the beats of a record
created at edge e are transferred at edges e + 4 and e + 6. ``ev_valid`` is low
for at least one clock after every transfer, so the link carries at most one
beat every two clocks. A beat that follows one that waited with ``ev_ready``
low is transferred two clocks after it at the earliest. ``ev_valid`` can be low
for longer between the beats of a record, and the monitor must accept any such
gap.

8. Configuration transfer
=========================

8.1 Word stream
---------------

Ring writes reach the sample domain as an ordered stream of words of a 16-bit
address and 32-bit data. Each word crosses by a four-phase request and
acknowledge handshake through two-stage synchronizers and is held stable until
acknowledged. A queue of four words in the ring domain stands in front of the
crossing. A ring write that finds the queue full is dropped and sets
STREAM_OVERFLOW. A dropped write changes nothing else, so the ring-domain copy
of the register keeps its old value and the two domains still agree.

Words take effect in the sample domain in the order of the ring writes. While
the sample domain is in reset the words wait in the queue, and writes beyond
the four that it holds are dropped. A word can be repeated after a reset of the
sample domain (section 9.3), and a repeated word has the same effect as a single
one, except a template point, whose repetition breaks the in-order count of
section 6.2.

8.2 Readback
------------

The sample domain sends a continuous cycle of readback words to the ring domain
by the same handshake: STATUS, then EV_DROPS, then every RW register in address
order (31 words). The ring domain refreshes its STATUS and EV_DROPS copies from
it. A cycle takes about 191 ``ring_clk`` periods, so a change of STATUS or
EV_DROPS can be read on the ring within 400 ``ring_clk`` periods.

8.3 Configuration copy
----------------------

After ``rst_n`` is released the sample domain reports CFG_VALID = 0. When the
ring domain reads that in a readback STATUS word, it copies every RW register
across in address order, followed by an end word, and CFG_VALID rises when the
end word is executed. Ring writes that are queued go ahead of the copy words.
No trigger is raised while CFG_VALID is 0.

The copy runs from the ring to the sample domain only when the sample domain
reports CFG_VALID = 0. When the ring domain starts after its own reset and the
sample domain reports CFG_VALID = 1, the ring domain instead refills its RW
registers from one complete readback cycle.

9. Clocks, modes and resets
===========================

9.1 Clocks and modes
--------------------

``clk`` and ``ring_clk`` are unrelated. The two modes are given in the table
below.

=====  =========  ========  =========  =======
Mode   clk        ring_clk  test_mode  scan_en
=====  =========  ========  =========  =======
func   13.333 ns  100 ns    0          0
shift  50 ns      50 ns     1          toggles
=====  =========  ========  =========  =======

In ``test_mode`` both reset synchronizers are bypassed, so the reset ports drive
the reset nets directly, every clock gate is transparent while ``scan_en`` is 1,
and every SRAM wrapper returns its registered write data as read data. A scan
capture cycle must pulse only one of ``clk`` and ``ring_clk``. The crossings
between the domains have no hold check, so a capture edge on both clocks in one
cycle could race.

9.2 Reset lengths
-----------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain. In the sample domain that
synchronizer drives two pairs of flip-flops. The sample-domain reset comes from
a pair that it clears asynchronously. ``rst_sram_n``, which resets the logic
that drives SRAM pins and clock-gate enables, comes from a pair that samples
it, so its assertion and release are both synchronous and a macro write either
completes intact or does not start. Both nets release at the same edge, and
``rst_sram_n`` asserts at the second ``clk`` edge after ``rst_n`` falls.

Each reset must be held low for at least 32 periods of ``clk`` and 4 periods of
``ring_clk``, alone or together, and both must be held that long after
``test_mode`` falls. In the func mode this is 427 ns.

9.3 Effect of each reset
------------------------

The effect of each reset is given in the table below.

==============  ===================================================================================
Reset           Effect
==============  ===================================================================================
``rst_n``       The sample domain clears and its sample time restarts at 0. The delay line refills
                before ``ch_valid`` rises again (section 3.1). Every window, queue entry and fit in
                flight is dropped. The event FIFO is emptied, a record being sent is abandoned, and
                ``ev_valid`` is low during the reset. EV_DROPS, TPL_LOADED, SLOT_ACTIVE, CFG_VALID
                and the sample-domain sticky bits are cleared. The ring domain keeps working and
                keeps its registers. Its ring writes wait in the word queue, and after the release
                it copies the configuration across (section 8.3). Any enable requested in that copy
                is refused until the slot's template is loaded again.

``ring_rst_n``  The ring domain resets its registers to the reset values of section 5, loses the
                words still in its queue and clears STREAM_OVERFLOW. It then refills its RW
                registers from a readback cycle. The sample domain keeps its configuration and goes
                on detecting, fitting and cancelling. Until the refill has ended and one cycle with
                ``ring_in_valid`` low has been seen, ring input is neither executed nor forwarded,
                and ``ring_out_valid`` stays 0.

Both            The ring domain comes up with the reset values and copies them across, since the
                sample domain reports CFG_VALID = 0.
==============  ===================================================================================

No port accepts a transfer while the logic behind it is in reset. Samples
captured during ``rst_n`` are neither delayed nor output, ``ev_valid`` is low,
and ring input is ignored during ``ring_rst_n``.

9.4 TIME_SET
------------

When a TIME_SET word with value V is executed in the sample domain, the sample
captured in that clock gets time V and later samples count on from it. In the
same clock every valid fitted window and every queued unfitted window is
cleared, and a fit in flight is abandoned without a window or a record, because
its t0 belongs to the old count. No trigger is raised for the samples with
times V to V + 2047, and the first trigger after them is subject to no spacing
rule.

If the sample with time V is captured at edge L, the channelizer takes the last
flagged sample of a cleared window at edge L + 7, and every later sample of it
leaves unflagged and uncancelled. A fit whose record is created at edge L or
earlier sends its record with its old-count t0, and its window is cleared with
the others. A fit that would hand over later is abandoned.

The clock at which the word is executed depends on the phase between the two
clocks and on the words queued before it. In the func mode with an empty queue,
the sample with time V is captured 11.5 to 12.5 ``clk`` periods after the
``ring_clk`` edge that takes the last byte of the TIME_SET packet, or one
period later where the synchronizer resolves late. The sample at which the
counter was loaded can be found from the t0 of the next record. Everything else
the block outputs depends only on differences of sample times and on the
captured data.

The hold-off counts samples of the new count, so a trigger on one of the last
eight samples before the load reaches the fit engine after it, still carrying
an old-count time, and is handled like any other trigger. Its window then
refers to old-count times. TIME_SET must therefore be written while no pulse is
present, and the outputs are specified only for that case.

10. Requests that meet
======================

Each case below names requests that can meet on one address or resource, and
gives the outcome or states that the order is free.

Template write and model read
   The fit engine reads the template store one point every four clocks during
   the model pass. Accepted template writes take the other cycles of port 0, so
   a read and a write never fall in one clock. A write to the slot in use is
   refused (section 6.2), and a write to another slot goes ahead during a fit.

Capture buffer and model buffer
   A capture buffer is written only while not frozen and read by the fit engine
   only while frozen. The model buffer is written during the model pass and
   read by the canceller only while a valid fitted window is pending. Because
   fitted triggers are at least 1,300 clocks apart, these never meet.

Configuration change during a fit
   The slot is latched at acceptance. A disable of that slot clears SLOT_ACTIVE
   at once, while SLOT_IDLE waits for the settle time and the hand-over. FIT_EN
   and SLOT_ACTIVE are read only when a trigger is accepted, so a change during
   a fit does not affect the fit in flight. Detector and tracker registers are
   read from the sample after their word is executed. THRESH and FLOOR_MIN
   enter the thresholds at the next floor update (*Gurla-RFI Detector and
   Tracker*, section 2.4), and a change of FLOOR_SHIFT makes its block
   incomplete (section 2.3).

Disable and trigger together
   A trigger of a slot whose disable is executed within a few clocks of it may
   be fitted or refused, and either outcome is correct. The 32-clock settle
   keeps template writes to the slot refused until such a fit has released it.

Trigger inside a window or under 1,300 clocks after a fitted one
   The trigger is unfitted, its window enters the unfitted queue and its record
   is sent with FITTED = 0. The fit in flight goes on. Samples that lie in both
   windows carry both flags.

Event back-pressure and overflow
   While ``ev_ready`` is low the current beat holds. Records created meanwhile
   queue in the FIFO, and those that find it full are dropped and counted as in
   section 7.2.

Ring writes to one register
   Words are executed in the order of the ring writes, so the last write wins.
   A SLOT_EN write and template words for the same slot take effect in the order
   in which they were written.

Ring read of STATUS or EV_DROPS and a readback update
   The order is free. The read returns the copy from before or after the update.

STATUS_CLR and a sticky event
   ENABLE_REFUSED and TPL_WRITE_REFUSED are set by words of the stream, and
   STREAM_OVERFLOW by a dropped write. Words and writes are handled one at a
   time, so a set and a clear never fall in one clock, and the later one wins.

Reset during a ring packet
   A packet cut by ``ring_rst_n`` is not executed, and the next node receives
   fewer than seven bytes and does not execute it either. After the release,
   bytes are ignored until the refill and an idle cycle, so the rest of a cut
   packet, or a packet that starts in the first cycle after the release, is
   never taken as a command. ``rst_n`` does not affect packet handling.

Reset during an event record
   ``rst_n`` drops ``ev_valid`` at once and abandons the record. The next record
   starts with its first beat.

Reset during a configuration word
   If ``ring_rst_n`` cuts a word, the sample domain applies it once or not at
   all, depending on whether its request had already entered the synchronizer,
   and the refill shows which. If ``rst_n`` cuts a word, the ring domain
   abandons the request, keeps the word queued and sends it again after the
   release. A word that had already been executed is then executed twice, which
   has the effect of once. The configuration copy that follows makes every RW
   register agree.

Reset during a template word
   Because the logic that drives the template store uses ``rst_sram_n``, the
   word is either written whole to its own address or not at all. ``rst_n``
   clears every point counter, and a template word sent again after the
   release sets its slot's counter to 127 unless it is point 0, so the slot
   must be loaded again. ``ring_rst_n`` alone leaves the counter as it was, and a
   lost point shows as TPL_LOADED staying 0.

Ring reset, then ``rst_n`` during the refill
   Registers not yet refilled keep their reset values, and the configuration
   copy after ``rst_n`` sends that mixture across. Both sides then agree.

TIME_SET during traffic
   See section 9.4.
