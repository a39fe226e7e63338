==============================
Gurla-RFI Detector and Tracker
==============================

1. Design
=========

The detector (``rfi_detector``) finds radar pulses in the input stream before
the samples enter the delay line. For every sample it forms a magnitude
estimate of each polarization, squares and adds them, and sums that sample
power over a sliding window of 16 samples. The window power is compared with a
noise floor that the detector tracks on its own. A pulse is reported when the
window power first rises above the floor times a threshold factor. The factor
is lowered while the tracker predicts an arrival.

The tracker (``rfi_tracker``) holds eight emitter slots in flip-flops. Each
slot is configured with the pulse repetition interval, antenna rotation period
and dwell length of one emitter, and keeps the window in which its next pulse
is expected. Every trigger is matched against these windows, and the tracker
names the slot whose template the fit engine uses. It also tells the detector,
sample by sample, whether the sample lies in a predicted window.

Both units run on ``clk`` and are reset by the synchronized ``rst_n``. Neither
drives an SRAM or a clock-gate enable. The trigger for the sample presented on
``s_*`` in clock c leaves the tracker as ``trk_valid`` in clock c + 10.

2. Detector
===========

2.1 Magnitude and sample power
------------------------------

Each polarization p of a sample gives the magnitude estimate

   m\ :sub:`p` = max(\|i\|, \|q\|) + floor(min(\|i\|, \|q\|) / 2)

from its 10-bit I and Q values. The estimate is at most 768. A sample with
``s_valid`` low counts as zero. The sample power is

   p(n) = m\ :sub:`h`\ :sup:`2` + m\ :sub:`v`\ :sup:`2`

which is at most 1,179,648 and is held in 21 bits. Each square is formed from
the 5-bit halves of the magnitude, so no stage holds more than a 5 x 5 product
and one adder.

2.2 Window power
----------------

The window power of sample n is the sum of the sample powers of samples n - 15
to n:

   P(n) = p(n - 15) + ... + p(n)

It is kept as a running sum, adding p(n) and subtracting p(n - 16) from a
16-deep history, and is at most 18,874,368 (25 bits). Samples before the first
sample after reset count as zero.

2.3 Noise floor
---------------

The floor is the smallest block sum of the last epoch. A block is
2\ :sup:`S` consecutive samples, where S is FLOOR_SHIFT limited to 4 to 10, and
an epoch is eight blocks. Blocks and epochs are aligned to the sample time: a
block ends with the sample whose time has its low S bits all ones, and an epoch
ends with the sample whose time has its low S + 3 bits all ones. At the end of
every epoch in which all eight blocks were complete, the floor is loaded with

   F = max(floor(B\ :sub:`min` / 2\ :sup:`S - 4`), FLOOR_MIN)

where B\ :sub:`min` is the smallest of the eight block sums and S is the value
under which the epoch's last block closed. The division scales a block sum to
one 16-sample window, so F is in the units of P.

A block is incomplete if it holds the first sample after reset, the first
sample with a new time after a TIME_SET write, or the first sample after a
change of S. An epoch with an incomplete block leaves the floor unchanged. A
pulse of 256 samples touches at most five blocks of 64, so at the reset value
at least three blocks of each epoch hold only noise.

For Gaussian noise the window power has about 64 degrees of freedom (16
samples, two polarizations, two components), so its standard deviation is
about 0.18 of its mean. A block sum of 64 samples has a relative deviation of
about 0.09, and the smallest of eight lies about 1.4 deviations low, so F is
about 0.87 of the mean window power.

The floor depends only on the sample stream, FLOOR_SHIFT and FLOOR_MIN. It is
tracked from reset release whether or not the configuration has arrived or
triggers are enabled.

2.4 Threshold
-------------

Sample n crosses the threshold when

   8 x P(n) > F x T

where T is T_WINDOW if the tracker reports a predicted window for sample n and
T_NORMAL otherwise. The products F x T_NORMAL and F x T_WINDOW (33 bits each)
are formed one multiplier bit per clock after each floor update and apply from
the 18th sample after the last sample of the epoch. A change of T_NORMAL,
T_WINDOW or FLOOR_MIN therefore takes effect at the next floor update.

At the reset values the normal threshold is 4 F, about 3.5 times the mean noise
power and 14 deviations above it, and the window threshold is 2.5 F, about 6.7
deviations above it. With noise of 3 LSB r.m.s. per component a pulse of about
10 LSB magnitude in one polarization crosses the normal threshold.

2.5 Rearm
---------

The detector is armed after reset. An armed detector reports a trigger at the
first sample that crosses the threshold and is disarmed by it. It rearms after
R consecutive samples that do not cross the threshold, where R is REARM but at
least 32. The sample after those R samples can trigger again. Two triggers are
therefore at least 33 samples apart, which the tracker relies on.

A second pulse inside the 256-sample window of a first one triggers again once
the window power has stayed below the threshold for R samples. The window holds
only noise from the 16th sample after the last sample of the first pulse, so at
the reset value a second pulse that crosses 48 samples or more after the end of
the first one is reported.

2.6 Enables and hold-off
------------------------

A crossing by an armed detector is reported only if CFG_VALID and DET_EN are
both set and no hold-off is running. A crossing that is not reported still
disarms the detector, so a pulse already present when triggers are enabled is
not reported in its middle.

A TIME_SET write holds triggers off for the 2048 samples whose times are the
loaded value V to V + 2047, counted in samples. The same sample clears every
tracker slot. ``time_set`` must be asserted in the clock in which ``s_time``
first carries V.

2.7 Start-up
------------

After reset the floor is 2\ :sup:`25` - 1 and both thresholds are
2\ :sup:`33` - 1. The largest possible value of 8 x P is 150,994,944, so no
sample can cross, whatever the input. The first floor is taken at the end of
the first epoch that starts after reset release. With the sample time starting
at 0 this is the second epoch, which ends 16 x 2\ :sup:`S` samples after reset
(1,024 samples at the reset value). The thresholds follow 18 samples later.
White noise of a few LSB right after reset therefore raises no trigger, and
the configuration copy after ``rst_n`` normally ends within this time.

3. Tracker
==========

3.1 Slot states and windows
---------------------------

Each slot holds a state, a window from ``lo`` to ``hi`` and the time ``burst``
of the first trigger of its current burst. All times are 32-bit sample times.
A sample time t lies inside the window when (t - lo) mod 2\ :sup:`32` and
(hi - t) mod 2\ :sup:`32` are both below 2\ :sup:`31`. The window has expired
when (hi - t) mod 2\ :sup:`32` is 2\ :sup:`31` or more.

The four states are listed below. TOL is TRACK_TOL, and PRI, ROT and DWELL are
the slot's own registers.

=====  ==================================  =========================================
State  Meaning                             Window
=====  ==================================  =========================================
IDLE   No emitter held                     None
ACQ    One unmatched trigger seen at d     d + PRI +/- TOL
TRACK  Following a burst                   Next predicted arrival c, c +/- TOL
WAIT   Burst ended, next burst expected    burst + ROT +/- (DWELL + TOL)
=====  ==================================  =========================================

A slot is configured when its PRI is not zero. With PRI 0 a slot takes up no
new emitter, and a TRACK slot inside its dwell keeps its last window until
``rst_n`` or a TIME_SET returns it to IDLE. A slot is therefore taken out of
use by writing PRI 0 and then TIME_SET. SLOT_ACTIVE does not change the
tracking, so a slot that is disabled and reloaded keeps its prediction. It only
sets ``trk_slot_ok`` for a trigger reported on that slot.

3.2 Matching
------------

A trigger at sample time d matches a slot that is not IDLE and whose window
holds d. Slots in TRACK or WAIT are tried first and slots in ACQ second, and
within each group the lowest-numbered slot wins. The trigger is reported on the
winning slot with ``trk_matched`` set, and only that slot is updated.

3.3 Acquisition and unmatched triggers
--------------------------------------

A trigger that matches no slot is reported with ``trk_matched`` clear. Its slot
is chosen in this order:

1. The first configured IDLE slot at or after the acquisition pointer, wrapping
   from slot 7 to slot 0. That slot enters ACQ with its window at d + PRI and
   ``burst`` = d, and the pointer moves to the slot after it.
2. Otherwise the lowest-numbered configured slot, which is not updated.
3. Otherwise slot 0.

The pointer is slot 0 after ``rst_n`` and after a TIME_SET. The round-robin
order lets each configured slot test its own interval in turn against an
unknown emitter. A slot whose interval is wrong misses its window and returns
to IDLE.

3.4 Prediction update and rotation
----------------------------------

A slot is updated on a match and when its window expires. The updates are
listed below, with c the centre of the new window.

===========  ===================  =========  =============================================
State        Event                New state  New window and burst
===========  ===================  =========  =============================================
IDLE         Unmatched trigger d  ACQ        c = d + PRI, burst = d
ACQ          Match at d           TRACK      c = d + PRI
TRACK        Match at d           TRACK      c = d + PRI
WAIT         Match at d           TRACK      c = d + PRI, burst = d
TRACK        Expiry, in dwell     TRACK      c = lo + TOL + PRI
TRACK        Expiry, dwell over   WAIT       c = burst + ROT, half width DWELL + TOL
ACQ, WAIT    Expiry               IDLE       None
===========  ===================  =========  =============================================

A match re-centres the prediction on the trigger, so the window follows the
emitter's clock. An expiry in TRACK means a pulse was missed. The next arrival
is still inside the dwell when (lo + TOL + PRI - burst) mod 2\ :sup:`32` is
below DWELL, and the slot steps on by one interval. Otherwise the beam has
moved on and the slot waits for the next rotation. The WAIT window is wide
because the first pulse of the next burst can come up to one interval after
burst + ROT, and up to a dwell earlier when the burst was acquired late. A
match in WAIT restarts the burst. A slot that misses its WAIT window, or whose
acquisition is not confirmed by the next pulse, returns to IDLE.

3.5 Predicted-window output
---------------------------

``trk_in_window`` is set for sample n when a slot in ACQ or TRACK holds the
sample time of n inside its window. WAIT windows do not lower the threshold,
because they are much wider than a pulse interval.

3.6 Update unit and timing
--------------------------

All slot updates go through one update unit with a single 32-bit adder, so the
slot registers are written rarely and with enables. The unit takes one clock
for an expiry to IDLE, three clocks for a match or acquisition and six clocks
for an expiry in TRACK.

An update that starts in clock s (the decision clock, or for a queued trigger
the clock in which the unit becomes free) works in clocks s + 1 to s + L, where
L is one, three or six. The next update can start in clock s + L. The slot is
busy from the clock after the decision through clock s + L + 4, which covers
the depth of the window compare. A busy slot shows no window, cannot match,
cannot expire and is not chosen for acquisition.

Each clock the tracker decides for one sample, in the clock in which the
detector presents that sample's ``det_trigger``. A trigger update has priority.
A trigger that arrives while the unit is working waits in a one-entry queue and
starts when the unit is free. When neither applies, the slot numbered
(t mod 8), with t the sample time being decided, is checked for expiry and
updated if its window has expired. An expiry is therefore seen at most eight
samples late.

The window flag ``trk_in_window`` for sample n is formed two clocks before the
decision for n, from the slot states and busy flags of that clock.

4. Registers
============

The fields used by the detector and tracker are listed below. Fields not shown
read as zero and are ignored.

=============  =======  ===========  =========  =========================================================
Register       Address  Field        Reset      Meaning
=============  =======  ===========  =========  =========================================================
CTRL           0x0001   [0] DET_EN   0          Triggers enabled
THRESH         0x0002   [7:0]        0x20       T_NORMAL, threshold factor in eighths
THRESH         0x0002   [15:8]       0x14       T_WINDOW, factor in eighths inside a predicted window
DETECT         0x0003   [3:0]        6          FLOOR_SHIFT, block of 2\ :sup:`S` samples, S limited to 4..10
DETECT         0x0003   [15:8]       0x20       REARM, samples below threshold before rearm, at least 32
DETECT         0x0003   [31:16]      0x0040     FLOOR_MIN, lower limit of the floor in units of P
TRACK_TOL      0x0005   [15:0]       0x0040     TOL, half width of a predicted window in clocks
SLOT_PRI(s)    0x0010   [23:0]       0          Pulse repetition interval in clocks, 0 for no new emitter
SLOT_ROT(s)    0x0011   [29:0]       0          Antenna rotation period in clocks
SLOT_DWELL(s)  0x0012   [23:0]       0          Burst length in clocks
=============  =======  ===========  =========  =========================================================

The slot registers of slot s are at the listed address plus 4 s. The reset
values of THRESH and DETECT are 0x00001420 and 0x00402006. The detector and
tracker expect every field above to be static while pulses are present.

5. Ports and latency
====================

The detector's ports are listed below. Configuration inputs come from
``rfi_ring`` as sample-domain registers.

=====================  =====  =====  ==================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================
``s_valid``            in     1      Sample valid
``s_data``             in     40     {v_q, v_i, h_q, h_i}
``s_time``             in     32     Sample time
``time_set``           in     1      First sample with the time loaded by TIME_SET
``cfg_valid``          in     1      Configuration copy ended (CFG_VALID)
``cfg_det_en``         in     1      DET_EN
``cfg_t_normal``       in     8      T_NORMAL
``cfg_t_window``       in     8      T_WINDOW
``cfg_floor_shift``    in     4      FLOOR_SHIFT
``cfg_rearm``          in     8      REARM
``cfg_floor_min``      in     16     FLOOR_MIN
``trk_in_window``      in     1      Predicted window for the sample being compared
``det_trigger``        out    1      Trigger, one clock
``det_time``           out    32     Time of the sample at the decision stage
``det_clear``          out    1      First sample with a new time, at the decision stage
``det_lead_time``      out    32     Time of the sample three clocks ahead, for the window compare
=====================  =====  =====  ==================================================

The tracker's ports are listed below. The per-slot inputs are packed arrays
indexed by slot.

=====================  =====  ========  ==================================================
Port                   Dir    Width     Function
=====================  =====  ========  ==================================================
``det_trigger``        in     1         From the detector
``det_time``           in     32        From the detector
``det_clear``          in     1         From the detector
``det_lead_time``      in     32        From the detector
``cfg_track_tol``      in     16        TRACK_TOL
``cfg_slot_active``    in     8         SLOT_ACTIVE
``cfg_slot_pri``       in     8 x 24    SLOT_PRI per slot
``cfg_slot_rot``       in     8 x 30    SLOT_ROT per slot
``cfg_slot_dwell``     in     8 x 24    SLOT_DWELL per slot
``trk_in_window``      out    1         To the detector
``trk_valid``          out    1         Trigger, one clock
``trk_t0``             out    32        det_time - 32
``trk_det_time``       out    32        Time of the triggering sample, held to the next trigger
``trk_slot``           out    3         Slot of the trigger
``trk_matched``        out    1         The trigger matched a predicted arrival
``trk_slot_ok``        out    1         SLOT_ACTIVE[trk_slot]
=====================  =====  ========  ==================================================

The latencies from the clock in which a sample is on ``s_*`` are listed below.

=================================================  ======
Event                                              Clock
=================================================  ======
Sample on ``s_*``                                  c
Window power P(n) in its register                  c + 7
Threshold compare                                  c + 8
``det_trigger``, ``det_time``, ``det_clear``       c + 9
``trk_valid`` and the other ``trk_*`` outputs      c + 10
=================================================  ======

6. Arithmetic, timing and size
==============================

Each pipeline stage holds at most one carry chain wider than 10 bits, and the
33-bit threshold compare is split at bit 17 over two stages. The tracker's
32-bit window differences are split into a 16-bit borrow stage and a 16-bit
sign stage, and its window flags are delayed by two registers to the decision
stage. Stages whose inputs may be mid-update are covered by the busy rule of
section 3.6.

The figures below come from a synthesis of each unit alone with the flow's
synthesis steps, clock gates included and scan not inserted, timed at
ss_100C_1v60 with 0.4 ns uncertainty, ideal clocks and no wires.

================  =====  ==========  ===========  ==================  =============
Unit              Cells  Flip-flops  Clock gates  Worst arrival (ns)  Planned cells
================  =====  ==========  ===========  ==================  =============
``rfi_detector``  5,592  1,246       7            4.8                 2,500
``rfi_tracker``   7,338  1,057       30           9.2                 5,000
================  =====  ==========  ===========  ==================  =============

Both units are larger than planned. In the detector the 16-sample power
history (336 flip-flops) and the sample time carried to the decision stage
(256) take a quarter of the count. In the tracker the slot registers hold 784
flip-flops, and the rest is mostly the eight window compares and the eight-way
selection in front of the update adder.

The tracker's worst path runs from the update unit's slot number, which
selects among the eight slots before the adder, and its first net has a fanout
of 140 that placement repair will buffer.

7. Reference model
==================

``model/rfi_detect_model.py`` is the bit-exact and cycle-exact reference for
the trigger stream and the predicted-window flag. Its class ``DetectorTracker``
is built from register values by name (THRESH, DETECT, TRACK_TOL, CTRL,
SLOT_ACTIVE, and SLOT_PRI, SLOT_ROT and SLOT_DWELL as lists of eight). A
missing register takes its reset value. ``step(time, h_i, h_q, v_i, v_q, valid,
trig_enable)`` is called once per sample, starting with the first sample after
``rst_n`` is released. It returns None or the trigger of that sample as a
dictionary of ``det_time``, ``t0``, ``slot``, ``matched`` and ``slot_ok``, and
leaves the sample's predicted-window flag in ``in_window``.

``trig_enable`` is the only input that carries configuration timing. It must
be false while CFG_VALID or DET_EN is low and for the 2048 held-off samples
after a TIME_SET write. A TIME_SET is recognised when a sample time does not
follow the previous one, or may be given as ``time_set=True``.

The model applies its register values from reset release. The hardware agrees
with it when the configuration is static while pulses are present, as in the
testbench, which configures first and then waits. After a change of DETECT or
THRESH the floor and thresholds agree again from the second floor update after
the change, provided no sample crosses a threshold in between.
