=======================
Gurla-RFI Design Review
=======================

1. Plan review
==============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the failing case, its severity, the fix adopted in the
specification, and the testbench run or flow check that covers it. Testbench
runs are named by their ``+test`` argument.

==  ========================================  ========  ============================================  ========================
ID  Failing case                              Severity  Fix                                           Covered by
==  ========================================  ========  ============================================  ========================
R1  Samples before the trigger are written    Serious   The window is chosen by sample time. The fit  leading_edge
    into the delay line before the trigger              engine hands over t0, and the canceller
    exists, so a window tag in the line                 compares each delayed sample's time with t0
    misses them and shifts the model by the             to t0 + 255 and reads model address time -
    number of pre-trigger samples.                      t0. Refused windows queue by their times for
                                                        ``ch_uncancelled``.

R2  At ``FIT_WIDTH`` 18 a complex model word  Serious   ``FIT_WIDTH`` is 12 to 16, and the            saturated, at
    needs 36 bits, and a full-scale pulse               accumulators are ``FIT_WIDTH`` + 19 and 2     ``FIT_WIDTH`` 12 only.
    sums to 2^35 in a 35-bit accumulator, so            ``FIT_WIDTH`` + 9 bits, derived in the        No run covers 13 to 16,
    the amplitude changes sign and the                  design specification.                         because the bench keeps
    canceller adds the pulse. Energy reaches                                                          the default width.
    2^43 against 41 bits.

R3  A disable and reload of the slot of a     Serious   The slot is latched at acceptance. A disable  reload, template_reset
    fit in flight mixes old and new template            is acknowledged only when no fit holds the
    points, and a read and a write of one               slot, template writes need that
    address in one clock return undefined               acknowledgement, and they use the free
    data.                                               cycles of port 0.

R4  A reset of one domain during a            Serious   Crossing data registers have no reset. The    resets, reset_sweep,
    configuration transfer leaves the other             ring domain holds the configuration and       template_reset
    side with a cleared or mixed word, and              copies it across after ``rst_n``, and no
    ``rst_n`` alone loses the sample-side               trigger is raised until the copy ends.
    configuration.

R5  A reset in mid-record makes the monitor   Serious   Bit 31 marks the first beat of a record.      resets, ring_framing
    pair beats of different records, and a              Packets are separated by an idle cycle, and
    ring reset released mid-packet takes a              the node waits for one after its release.
    data byte as a header and writes a
    register.

R6  At 47% the channels are 144 um tall, and  Serious   Regions sized for 47%, each at most 60% at    First placement at both
    the centre and south logic start 66%                placement, with the detector in the input     outlines (``make
    full and reach 73 to 76% after taps,                strip, the tracker in the north-row gap and   place``, ``make place-
    tree and repair, where 74% did not route            part of the projection in the centre          thin``), region density
    on met1 to met4.                                    channel.                                      and congestion map,
                                                                                                      ``make check-floorplan``

R7  Each SRAM's vccd1 can be reached only by  Serious   met5 straps carrying only VPWR and VGND run   Grid, macro, LVS and IR
    via4 from met5, so a grid on met1 to                the full length, the supply pins are their    checks of ``make
    met4 leaves all eight macros unpowered.             ends on the west and east edges, and IR is    signoff``
                                                        fed there alone.

m1  Holding the capture buffers until the     Minor     That rule applies to the model buffer alone.  workload
    next window closes would fit the second             The capture buffers are released when the
    pulse on the first pulse's samples.                 projection pass ends.

m2  The 6.7 ns read budget is half the        Minor     About 5.4 ns remain after clock-to-output,    SRAM read paths in the
    period, not the time left for wire.                 uncertainty and setup, marked as an estimate  placed timing report
                                                        from a typical-only Liberty.                  (``make reports``)

m3  A trigger refused 100 clocks after a      Minor     Both flags may be set on one sample.          spacing
    fitted one leaves samples that are both
    cancelled and uncancelled.

m4  Adding 4 mW to each macro counts it       Minor     The power setting adds only the shortfall to  Macro figures of the
    twice, since its Liberty already gives              4 mW, per macro type.                         power report beside the
    about 4.1 mW with both clocks at 75 MHz.                                                          IR result of ``make
                                                                                                      signoff``

m5  Hold was planned at ff alone, while the   Minor     Setup and hold at ss, hold also at ff.        Sign-off timing in every
    requirements time it at ss too.                                                                   mode at both corners
                                                                                                      (``make signoff``)

m6  A second trigger inside a window was not  Minor     It is not fitted, its window leaves with      spacing
    specified.                                          ``ch_uncancelled``, and the first fit goes
                                                        on.

m7  The thin revision could lose the base     Minor     The thin revision keeps the frozen netlist,   None. No frozen or
    revision's scan chain order, although               chain order included.                         equivalence check of
    its scan-inserted netlist is frozen.                                                              ``gurla_rfi_thin`` has
                                                                                                      run, because the thin
                                                                                                      revision does not reuse
                                                                                                      the frozen netlist yet.

m8  Leaving test mode can start a domain      Minor     Both resets are held for their minimum        Scan shift simulation
    from a shifted reset state.                         length after ``test_mode`` falls.             followed by a functional
                                                                                                      start (``make scan-sim``)

m9  The ``cells`` limit at twice the          Minor     Not adopted. The limit is only a ceiling      Cell count of the first
    estimate admits 120,000 cells through               against a runaway synthesis. The first        synthesis in the runs
    sign-off's factor of 1.5.                           synthesis gave 53,395 cells at                table
                                                        ``FIT_WIDTH`` 12, the width nearest the
                                                        plan, and the planned size was corrected.
==  ========================================  ========  ============================================  ========================

The review found no fault in the north row's width (2,912 um in a 3,021 um
core), the port budgets with registers next to their pins, the 680-clock fit
budget, the reuse of buffers at 1,300-clock spacing, or ``scan_en`` in the
shift mode. The last is tight, with about 2.3 to 3.1 ns needed against 3.0 to
3.8 ns available, and is watched in every timing report of the shift mode.

2. Second review
================

The specification was reviewed again for hazards at resets, clock crossings and
counter wrap. Its findings are given in the table below in the same form.

==  ========================================  ========  ============================================  ========================
ID  Failing case                              Severity  Fix                                           Covered by
==  ========================================  ========  ============================================  ========================
S1  Template words are lost while the sample  Serious   Each slot has an in-order point counter and   reload, resets,
    domain is in reset or the word queue is             a loaded flag. An enable is refused unless    template_reset
    full, and the slot is then enabled with             all 64 points arrived in order since the
    a partly old template.                              disable acknowledgement and the last
                                                        ``rst_n``. STATUS shows TPL_LOADED,
                                                        ENABLE_REFUSED and the sticky
                                                        STREAM_OVERFLOW.

S2  An asynchronous assertion of ``rst_n``    Serious   Every register that feeds an SRAM pin or a    template_reset, in every
    in the cycle of a template write can                macro clock-gate enable is reset by the       clock of a template
    change the address before the write                 fully synchronous ``rst_sram_n`` or not at    write, and reload. A
    enable falls and write a wrong word into            all.                                          word written to a wrong
    another slot.                                                                                     address is not visible
                                                                                                      at the ports, because
                                                                                                      every slot needs a full
                                                                                                      reload after ``rst_n``.
                                                                                                      No test covers that
                                                                                                      write itself.

S3  When the 32-bit sample time wraps, the    Serious   Each fitted window has a valid bit, set at    wrap
    times of an old fitted window recur and             hand-over and cleared after its last sample,
    the old fit is subtracted again.                    by ``rst_n`` and by TIME_SET.

S4  A ring reset alone replaced the running   Serious   After ``ring_rst_n`` alone the sample domain  resets, reset_sweep
    configuration with the ring's reset                 keeps its configuration and detection, and
    values.                                             the ring refills from readback. The ring
                                                        copies to the sample domain only after
                                                        ``rst_n``.

S5  A burst of refused triggers can overflow  Serious   Queue entries hold a start and an end, a      burst, backpressure. No
    the unfitted queue, and the samples of              window that overlaps or touches the newest    test reaches the
    the lost windows leave unflagged.                   entry is merged into it, the queue has six    extension on overflow,
                                                        entries, and on overflow the newest entry is  because a sixth disjoint
                                                        extended.                                     window cannot be live.

S6  A scan capture cycle that pulses both     Minor     Each capture cycle pulses only one of         Scan shift simulation
    clocks can race across the crossings,               ``clk`` and ``ring_clk``, as the design       (``make scan-sim``),
    whose hold checks are false.                        specification and the integration notes       one capture on each
                                                        state.                                        clock alone
==  ========================================  ========  ============================================  ========================

3. Review of the reset release and the macro power count
========================================================

The reset structure of the Design Specification, section 3.2, was changed so
that one synchronizer decides the release of both sample-domain reset nets,
and every macro now counts the full 4 mW in the power setting. Both changes
were reviewed against the requirements and the plan alone. The findings are
given in the table below in the same form.

==  ========================================  ========  ============================================  ========================
ID  Failing case                              Severity  Fix                                           Covered by
==  ========================================  ========  ============================================  ========================
T1  ``rst_n`` falls just before an edge       Serious   None in this change, since the sample-domain  template_reset and
    while a template write waits. Logic on              reset was asserted asynchronously before it   reload. No reset-domain
    the asynchronous sample-domain reset                too. The registers that decide a macro write  crossing analysis of the
    changes inside the setup window of the              (the ring word's request, the fit engine's    whole fan-in of the
    SRAM-facing registers, which reset two              state, the generator and the capture          SRAM-facing registers
    edges later on ``rst_sram_n``, so they              control) are on ``rst_sram_n``, and the       was run, so the case
    can capture a mixed address with the                address and data registers have no reset,     stays open.
    write enable set.                                   as finding S2 requires.

T2  In shift, a 0 passing through the         Moderate  In ``test_mode`` the reset port clears both   Scan shift simulation
    synchronizer's second flip-flop clears              pairs instead of the synchronizer, as the     (``make scan-sim``) on
    the pairs behind it and loses the bits              RTL does.                                     the routed netlist.
    shifting through them.

T3  4 mW is added on top of each macro's own  Minor     None. The sign-off setting adds one figure    Power and IR in
    measured power, so the ungated delay                for each macro type. The template store's     sign-off. The reported
    banks count about 8.1 mW each and the               shortfall is almost the whole 4 mW, so the    power exceeds the
    block's power is reported high by the               other instances of its type are counted       requirements' count by
    macros' own power.                                  high. The IR drop stays far below its limit.  the macros' own power.
==  ========================================  ========  ============================================  ========================
