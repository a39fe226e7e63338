Fit engine and canceller
========================

1. Design
---------

The fit engine (``rfi_fit``) turns one accepted trigger into a model of the
pulse and two complex amplitudes. It reads the frozen capture buffers twice.
The first pass measures the phase progression of the pulse and gives the
carrier offset and the chirp rate. The second pass writes the model buffer
(``u_model``) with the template envelope times a quadratic-phase phasor and,
in the same clocks, projects both polarizations onto that model. Two
dividers then turn the projections into amplitudes, which are handed to the
canceller together with the window start time t0.

The canceller (``rfi_canceller``) sits between the delay line and the
``ch_*`` ports. For every sample whose input time falls in the pending
window it subtracts amplitude times model word, saturates the result to
10 bits and sets ``ch_cancelled``. Samples in the windows of triggers that
were not fitted pass unchanged with ``ch_uncancelled``.

The reference model ``model/rfi_fit_model.py`` is bit-exact to the RTL. Its
functions ``fit_window`` and ``cancel_sample`` implement every formula of
sections 3 to 7.

The units contain the following parts.

==========================  ===================================================
Module                      Function
==========================  ===================================================
``rfi_fit``                 acceptance, sequencer, template and model buffers
``rfi_fit_project``         phase-difference sums, projection, model energy
``rfi_fit_vector``          normalization and CORDIC vectoring of two sums
``rfi_fit_generator``       template interpolation, model phase, rotation
``rfi_fit_rotate``          pipelined CORDIC rotator
``rfi_divider``             sequential divider, one quotient per start
``rfi_multiplier``          signed multiplier in two register stages
``rfi_accumulator``         accumulator in 12-bit segments with carries
``rfi_canceller``           subtraction, saturation, window flags
==========================  ===================================================

2. Number formats
-----------------

FW is the parameter ``FIT_WIDTH`` (12 to 16). All angles are in turns. The
formats below are used throughout.

===================  ========================  ===============================
Quantity             Format                    Note
===================  ========================  ===============================
sample x             10-bit signed I and Q     capture word {12'b0, q, i}
template envelope e  16-bit unsigned           template word bits 31:16
template phase p     16 bits, 2^16 = one turn  template word bits 15:0
model phase theta    32 bits, 2^32 = one turn  wraps
offset w             32 bits signed            2^-32 turn per sample
chirp c              32 bits signed            2^-32 turn per sample squared
model word m         FW-bit signed re and im   abs(m) at most 0.93 x 2^(FW-1)
model buffer word    re in 15:0, im in 31:16   each sign-extended to 16 bits
numerator N          FW+19 bits signed         35 bits at FW = 16
energy E             2FW+9 bits                41 bits at FW = 16
amplitude A          FW-bit signed             2FW-13 fraction bits
event magnitude      8 bits unsigned           max(abs(re), abs(im)) >> (FW-8)
===================  ========================  ===============================

The template phase must hold only the pulse's own non-linear phase. The
carrier offset and any linear chirp are measured from the data and added by
the generator, so a template that also contains them is counted twice.

3. Phase-difference pass
------------------------

Let x_h[n] and x_v[n] be the window samples, n = 0 to 255, with
x[-1] = 0. The pass forms, for each polarization, the lag-1 product and its
sum over the window:

   d1_p[n] = x_p[n] * conj(x_p[n-1])

   S1 = sum over n and p of d1_p[n]

The sum of both polarizations, d1[n] = d1_h[n] + d1_v[n], is 22 bits wide.
It is rounded to FW bits before the second product:

   r[n] = (d1[n] + 2^(21-FW)) >> (22-FW)   (arithmetic shift, re and im)

   S2 = sum over n of r[n] * conj(r[n-16]),  with r[n] = 0 for n < 0

The lag of 16 makes the angle of S2 sixteen times the chirp rate, which
holds the chirp error to a useful size over a 256-sample window. The chirp
rate is ambiguous above 1/32 turn per sample squared, far beyond the radars
in the subband. S1 is accumulated in the projection accumulators (FW+19
bits), and S2 in the energy accumulator and one more of 2FW+9 bits.

The lag-1 products use the eight projection multipliers, with the previous
sample in place of the model word. The two energy multipliers and two
further FW x FW multipliers give S2.

4. Angles
---------

Both sums are vectored by one CORDIC unit. Each sum (re, im), taken as a
2FW+9-bit signed pair, is first normalized:

1. The bound b = re' | im' is formed, where v' is v for v >= 0 and ~v
   otherwise.
2. With t the index of the leading one of b (0 when b = 0), the pair is
   shifted left by max(0, 2FW+6-t) within 2FW+9 bits.
3. The top 24 bits of each shifted value form the start vector (x, y).

If re and im are both 0 the angle is 0. If x < 0 the vector is negated and
z starts at 2^31, otherwise z starts at 0. Then 24 iterations follow, for
i = 0 to 23, on 26-bit x and y:

* y >= 0: x += y >> i, y -= x >> i, z += a_i
* y < 0: x -= y >> i, y += x >> i, z -= a_i

Here a_i = round(atan(2^-i) / 2 pi x 2^32) and both updates use the old x
and y. The final z is the angle in turns.

The chirp and the offset follow from the two angles:

   c = angle(S2) >> 4   (arithmetic)

   w = angle(S1) - 127 c   (modulo 2^32)

The mean phase step of S1 belongs to the centre of the window, where the
chirp has added 127 c to the step at n = 1. The correction assumes that the
pulse energy is centred in the window.

The two contexts are iterated alternately in a two-stage loop (barrel shift,
then add), so each iteration costs two clocks and both angles are ready 57
clocks after the start.

5. Model generation
-------------------

Template point k of the latched slot sits at sample 4k. Envelope and phase
are interpolated linearly between points k = n >> 2 and k + 1, where point
64 is a copy of point 63:

   e[n] = e_k + (((e_k+1 - e_k) * s) >> 2),   s = n & 3

   p[n] = p_k + ((dp * s) >> 2),   dp = p_k+1 - p_k as a signed 16-bit value

The model phase adds the offset and the chirp incrementally:

   L[0] = 0,  f[0] = w,  L[n+1] = L[n] + f[n],  f[n+1] = f[n] + c

   theta[n] = (p[n] << 16) + L[n]   (modulo 2^32)

so that L[n] = w n + c n(n-1)/2. Both 32-bit sums run as two 16-bit halves,
the upper half one clock behind the lower, so no loop holds more than a
16-bit adder.

The rotator starts from the amplitude
a = ((e[n] >> (18-FW)) + (e[n] >> (21-FW))) << 2, which is 0.5625 of full
scale and keeps the rotated word inside FW bits after the CORDIC gain of
1.647. The quadrant is q = bits 31:30 of theta + 2^29, and the start vector
is (a, 0), (0, a), (-a, 0) or (0, -a) for q = 0 to 3. The residual angle,
(theta + 2^29 modulo 2^30) - 2^29, is shifted right by 24-FW into z. Each of
the FW stages then applies, with b_i = round(a_i / 2^(24-FW)):

* z >= 0: x -= y >> i, y += x >> i, z -= b_i
* z < 0: x += y >> i, y -= x >> i, z += b_i

on FW+3-bit x and y. The model word is m[n] = ((x + 2) >> 2, (y + 2) >> 2).

6. Projection and energy
------------------------

In the model pass the capture buffers are read again, one sample per clock,
in step with the rotator output. The sums are:

   N_p = sum over n of x_p[n] * conj(m[n])

   E = sum over n of (re m[n]^2 + im m[n]^2)

A product of a sample and a model component is at most 2^9 x 2^(FW-1), and
a sum of two of them 2^(FW+9). Over 256 terms N_p stays below 2^(FW+17), so
FW+19 bits hold it with one bit of margin even for a saturated input.
A model energy term is at most 2^(2FW-1), and the sum over 256 terms stays
below 2^(2FW+7), inside 2FW+9 bits.

Every accumulator adds one term per clock. It is split into segments of
12 bits, and each segment adds its slice of the term and the carry that the
segment below produced one clock earlier. The sum is exact four clocks
after the last term, before the sequencer reads it.

7. Amplitudes
-------------

Each of the four components is divided by the energy, with F = 2FW-13
fraction bits:

   A = sign(N) x min(round(abs(N) x 2^F / E), 2^(FW-1) - 1),   A = 0 when E = 0

The rounding is half away from zero. The divider forms
q = floor(abs(N) x 2^(F+1) / E) over FW+1 quotient bits by restoring division.
If the part of abs(N) x 2^(F+1) above the quotient bits is not below E, the
quotient saturates. Otherwise A = min((q + 1) >> 1, 2^(FW-1) - 1).

The scaling is chosen for the full-scale case. A saturated input
(I = Q = -512 on both polarizations) fitted with a full-scale constant
template gives model words with real parts of 30,350 to 30,351 and imaginary
parts of -1 to 5, and A = (-8,846, -8,844) for each polarization at FW = 16,
a little over a quarter of the range. The residual of that case is 0 or
1 LSB. A template whose envelope peaks below about 0.38 of full scale can
saturate A on a full-scale pulse, so templates should use the whole
envelope range.

The two dividers serve H and V together, the real parts first. A compare
takes two clocks because the remainder subtraction of 2FW+9 bits is split
in halves with a registered borrow. A division takes 2(FW+2) + 6 clocks
whatever its operands, so the hand-over time does not depend on the data.

8. Schedule
-----------

The sequencer has no data-dependent wait after the capture buffer is frozen.
The steps below are measured from the clock in which ``cap_frozen`` is seen.

=================================================  ============  ==========
Step                                               FW = 16       FW = 12
=================================================  ============  ==========
start                                              1             1
phase-difference reads                             256           256
pipeline drain and carry resolution                21            21
angles, until the generator starts                 47            47
template priming, rotator, 256 model words         288           284
drain and carry resolution                         15            15
divisions, real then imaginary parts               84            68
magnitudes and hand-over                           3             3
total                                              715           695
=================================================  ============  ==========

The generator starts while the angles are still being resolved, because it
spends its first 11 clocks on template reads and takes the offset only when
sample 0 reaches its phase stage, two clocks after the angles are ready.

The hand-over must reach the canceller before sample t0 does. Sample t0+255
is written into the capture buffer two clocks after it is taken from the
``dc_*`` pins, and ``cap_frozen`` rises with that write. Sample t0 reaches
the canceller's first stage 1,032 clocks after it was taken, which is 775
clocks after ``cap_frozen``. The pending bit must be set one clock earlier,
and the hand-over one clock before that, so 773 clocks are available.
The margin is 58 clocks at FW = 16.

9. Trigger acceptance
---------------------

A trigger from the tracker is registered once and decided in the next clock.
It is accepted when all of the following hold:

* ``cfg_fit_en``, ``cfg_valid`` and ``trk_slot_ok`` are 1,
* the fit engine is idle and ``cap_frozen`` is 0,
* no trigger was accepted since the last reset or TIME_SET, or
  (det_time - last accepted det_time) modulo 2^32 is at least 1,300.

An accepted trigger pulses ``cap_arm`` with ``cap_t0`` = t0 and latches t0,
the slot and the match flag. ``fit_busy`` is 1 with ``fit_slot`` from that
clock to the hand-over, so the slot's template cannot be reloaded under the
fit. Any other trigger is rejected. It pulses ``rej_valid`` with its t0 and
requests an unfitted event record. Both pulses come two clocks after
``trk_valid``.

If the capture buffer is not frozen within 511 clocks of the acceptance,
the arm came too late for the window. The trigger is then given up as
unfitted: ``rej_valid`` and an unfitted record are sent with its t0, and the
capture buffer is released. In normal operation the window closes about 230
clocks after the acceptance.

A TIME_SET pulse abandons a fit in flight. The engine returns to idle,
releases the capture buffer and sends neither a window nor a record. A
vectoring run or division in progress is left to finish, and its result is
not used.
A trigger that meets the TIME_SET pulse in the engine's two input clocks is
dropped without a record, and the spacing rule starts afresh.

10. Hand-over and event records
-------------------------------

At the end of the fit ``win_valid`` is pulsed for one clock with
``win_t0`` and the four amplitudes, which stay stable until the next
hand-over. In the same clock ``rec_valid`` requests a fitted record with the
event magnitudes. If a rejection requests a record in that clock, the
hand-over waits one clock, so records are requested one at a time and in
the order of their events. ``cap_release`` is pulsed when the model pass has
read its last samples, so the capture buffer takes new samples about 90
clocks before the hand-over.

11. Shared memory ports
-----------------------

Port 0 of the template store serves the generator and the ring. The
generator reads one point every four clocks during the model pass, 65 reads
with point 63 read twice. ``tpl_wr_ready`` is 0 exactly in the clocks in
which a read is loaded into the port registers, so a ring write is always
taken in a different clock from a read and is never delayed by more than
one clock. The port registers are reset only by ``rst_sram_n``, at a clock
edge, so a write either completes with its own address and data or does
not start.

Port 0 of the model buffer serves the generator's writes and the
canceller's reads. The generator writes only during the model pass, and the
canceller reads only while a fitted window is pending. With 1,300 clocks
between accepted triggers the pending window of one pulse ends at least 500
clocks before the next model pass begins, so the two never meet. The port
takes the write when both are requested, and an assertion in ``rfi_fit``
fails if that happens.

12. Canceller pipeline
----------------------

The canceller adds exactly eight register stages between ``d_*`` and the
``ch_*`` pins, the output registers included. Stage 1 samples ``d_*`` 1,032
clocks after the sample was taken from ``dc_*``, and the receiver samples
stage 8 at 1,040. The stages are listed below.

=====  ============================================================================
Stage  Content
=====  ============================================================================
1      input registers, model read address d_time[7:0] - t0[7:0], read enable
2      time - t0 of the pending window, time against the oldest unfitted entry
3      window and queue flags, model word arrives from the buffer
4      model word register
5      partial products of amplitude times model word (two per product)
6      products
7      complex sums with rounding constant, shifted right by F
8      subtract, saturate to 10 bits, select, output registers
=====  ============================================================================

Per polarization the cancelled sample is

   y_re = sat10(x_i - ((A_re m_re - A_im m_im + 2^(F-1)) >> F))

   y_im = sat10(x_q - ((A_re m_im + A_im m_re + 2^(F-1)) >> F))

with arithmetic shifts and sat10 clipping to -512 and 511. ``ch_cancelled``
is 2'b11 for every sample with (time - t0) modulo 2^32 below 256 while the
window is pending. ``ch_data``, ``ch_sync`` and both flags are 0 while the
delay line reports no valid samples (``out_ready`` low), and ``ch_valid``
is ``d_valid`` delayed.

13. Window valid bit
--------------------

The pending bit is set by ``win_valid``. It is cleared when a sample with
(time - t0) modulo 2^32 between 255 and 2^31 - 1 reaches stage 3, which
covers the last sample of the window and a window that is already behind
the stream. It is also cleared by ``rst_sram_n`` and by ``time_set``. In the
two clocks after a hand-over the offset of stage 2 still refers to the
previous window and is not used. Only one fitted window can be pending,
because accepted triggers are at least 1,300 clocks apart.

14. Unfitted windows
--------------------

Rejected windows are kept as start and end times in a queue of six entries.
A new window [t0, t0+255] is handled as follows:

* If t0 is at most one past the end of the newest entry, the newest end is
  extended to t0+255 when that is later.
* Otherwise, if the queue is full, the newest end is extended in the same
  way, and samples between the two windows are flagged as well.
* Otherwise the window is added as the newest entry.

``ch_uncancelled`` is 1 for a sample whose time lies in any entry, both ends
included. The oldest entry leaves when a sample with time at or after its
end has passed stage 3. Entries are disjoint and in time order, so only the
oldest entry is compared with the sample. The queue is cleared by ``rst_n``
and by ``time_set``. A sample can carry both flags.

A rejection is registered, compared with the newest end and applied in
three clocks. Rejections must be at least three clocks apart, which the
detector's minimum trigger spacing of 33 samples guarantees, and an
assertion checks it.

15. Resets
----------

All control of the fit engine, the port registers of both buffers, the
capture read registers and the canceller's pending bit and read enable use
the synchronous reset ``rst_sram_n``. A fit in progress is abandoned two
clocks after ``rst_n`` asserts. The record and rejection pulses, the
canceller's output registers and the unfitted queue use ``rst_n``. Datapath
registers have no reset and are cleared by the sequencer at the start of
each pass.

16. Accuracy
------------

The estimates are those of a single look at a 256-sample window. On a pulse
of 300 LSB with 3 LSB of noise per component, a template of the right
shape and chirps up to 10^-5 turn per sample squared, the model reduces the
window power by about 30 dB, close to the noise floor. The offset
correction of section 4 assumes the pulse energy is centred in the window.
A strong chirp on a pulse that fills only part of the window leaves a phase
slope error, and the depth falls to about 19 dB at 5 x 10^-5 turn per sample
squared. Pulses below about five times the noise amplitude are fitted
poorly and are cancelled only in part.
