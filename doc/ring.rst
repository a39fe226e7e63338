Ring node, crossings and sample path control
============================================

1. Design
---------

This chapter describes the units around the fit engine: the input registers,
the delay line, the capture buffers, the event link and the register ring with
its clock-domain crossings. What is seen at the ports and registers is
specified in the Interface Specification. This chapter gives the internal
structure behind it.

The units are listed in the table below.

=====================  ==========================================================
Module                 Function
=====================  ==========================================================
``rfi_input``          ``dc_*`` port registers, sample time counter
``rfi_delay_line``     four delay banks, write and read addressing, fill counter
``rfi_capture``        two circular capture buffers, arming and freeze
``rfi_event``          record FIFO, beat staging, drop counters
``rfi_ring``           ring node and sample-side half, crossing signals
``rfi_ring_node``      ring domain: packets, registers, word queue, copy, refill
``rfi_ring_sample``    sample domain: configuration, slot rules, STATUS, readback
=====================  ==========================================================

Every register that drives an SRAM pin or a clock-gate enable is reset by
``rst_sram_n`` or not at all. This covers the sample time counter and the
valid flag of the input registers, because they reach the capture address and
the delay words, and the stream receiver of the ring, because it drives the
template store port of the fit engine.

2. Input registers and sample time
----------------------------------

``rfi_input`` holds the ``dc_*`` port registers and the 32-bit sample time
counter. Its outputs ``s_data``, ``s_sync``, ``s_valid`` and ``s_time`` are
loaded at the edge that captures the sample, so ``s_time`` always belongs to
the sample on ``s_data``. The data and sync registers have no reset. The valid
flag and the counter are cleared by ``rst_sram_n``.

If ``rst_n`` rises between edges E - 1 and E, both sample-domain reset nets
release after edge E + 3. The sample captured at edge E + 4 has time 0 and a
valid flag from its pin. The counter holds 0 over that first sample and counts
from the second, so the reset state before it also shows time 0, with
``s_valid`` low.

A TIME_SET word makes the ring's sample side raise ``time_set`` for one clock.
The sample loaded at the next edge gets the written time, and ``s_time_set``
is high in the cycle in which ``s_time`` first shows it. ``s_time_set`` is the
TIME_SET pulse of the detector, the tracker, the fit engine and the canceller.

3. Delay line
-------------

3.1 Latency split
~~~~~~~~~~~~~~~~~

The sample captured at edge n is sampled by the channelizer at edge n + 1040.
The canceller takes exactly 8 register stages, its output port registers
included, so the sample must be on ``d_*`` in the cycle before edge n + 1032.
The stages from the ``dc_*`` pins to ``d_*`` are given in the table below.

============================================  ===========  ======
Stage                                         Loaded at    Edges
============================================  ===========  ======
``s_*`` port registers                        n            0
write pipeline                                n+1 to n+4   4
SRAM input registers (data, address, enable)  n+5          1
macro write                                   n+6          1
RAM delay D                                   n+1029       1023
wrapper read register                         n+1030       1
bank select, ``d_*`` registers                n+1031       1
============================================  ===========  ======

The sum is 1031 edges to the ``d_*`` load, so the first canceller stage takes
the sample at edge n + 1032 and the last loads ``ch_*`` at edge n + 1039.

3.2 Bank addressing
~~~~~~~~~~~~~~~~~~~

Each polarization has two 512 x 32 banks, 1024 entries in all. A sample is
written once and its entry is written again 1024 samples later, so the read
must come before that write and D is at most 1023. The write pipeline of four
stages makes up the difference to 1031 edges. D = 1023 is odd, and the two
banks of a polarization hold alternate samples, so in every clock one bank is
written through port 0 and the other is read through port 1.

A single 10-bit counter drives both sides. Its bit 0 selects the bank and bits
9:1 the address. The write registers take the count and the read registers take
the count plus one, which is the entry written 1023 clocks earlier in the bank
that is not being written. The delay therefore follows from the structure
alone and holds whatever the counter's start value.

A delay word is laid out as in the table below. The V word carries the same
flags, but only those of the H word are read.

======  ===============  ================================
Bits    Field            Note
======  ===============  ================================
31:22   0
21      valid            ``dc_valid`` of the sample
20      sync             ``dc_sync`` of the sample
19:10   q                H or V, 10-bit two's complement
9:0     i                H or V, 10-bit two's complement
======  ===============  ================================

3.3 Outputs
~~~~~~~~~~~

A fill counter, cleared by ``rst_n``, counts the edges from the first sample
after the release (edge E + 4) and stops at 1031. The ``d_*`` registers take
the banks' data from edge E + 1035 on, which is the edge that loads that first
sample, and ``out_ready`` rises with it. Before that, ``d_valid``, ``d_sync``
and ``d_data`` are loaded with 0, because the banks still hold samples from
before the reset or no data at all.

``d_time`` is ``s_time`` - 1030, registered with ``d_*``. It is the time of
the sample on ``d_*`` except for the 1031 samples that are in the line when
TIME_SET loads the counter. No window can refer to those samples, because
TIME_SET clears every window and holds triggers off for the next 2048 samples.

4. Capture buffers
------------------

Each polarization has one 256 x 32 capture buffer, written with every sample at
address ``s_time[7:0]`` one edge after ``s_*``, and by the macro one edge later.
The word is {12'b0, q, i}. Both buffers share one control path and their macro
clocks are gated by the wrapper, so they stop while neither port is used.

``rfi_fit`` arms the buffers with a one-clock ``cap_arm`` and the window start
``cap_t0``. The capture unit stores t0 + 255 and compares it with ``s_time``
on the way into the write registers. The write of sample t0 + 255 sets
``cap_frozen`` at the edge at which the macro takes it, and from then on
nothing is written. The buffers then hold exactly t0 to t0 + 255 at their time
addresses. ``cap_release`` clears ``cap_frozen`` and the arming, and the next sample
is written again. A release before the freeze cancels the arming, which the
fit engine uses when TIME_SET abandons a fit.

Port 0 serves both the writes and the fit engine's reads. While ``cap_frozen``
is 1 a 2:1 multiplexer gives the macro pins to ``cap_rd_en`` and
``cap_rd_addr``, which come straight from fit engine registers reset by
``rst_sram_n``. A read presented in the cycle before edge c is taken by the
macro at edge c and appears on ``cap_rd_data_h`` and ``cap_rd_data_v`` after
edge c + 1 (read latency 2). ``cap_arm`` must arrive before sample t0 + 255
reaches ``s_*``, which the trigger latency of the detector and tracker
guarantees by a wide margin.

5. Event link
-------------

5.1 Record FIFO
~~~~~~~~~~~~~~~

``rfi_event`` stores each accepted record request as one 60-bit entry of an
8-entry FIFO, as given in the table below. Entries have no reset, and the
pointers and counters are cleared by ``rst_n``.

=======  ======================================
Bits     Field
=======  ======================================
59       FITTED
58       MATCHED
57:55    slot
54:23    t0
22:16    records dropped before this one
15:8     MAG_H
7:0      MAG_V
=======  ======================================

A request is counted at the edge at which ``rec_valid`` rises, which is the
edge at which the Interface Specification (section 7.2) counts the record as
created, and the FIFO takes it one edge later. A record stays in the FIFO until
its second beat has been transferred. The transfer is registered, and the entry
is freed one clock later, so a request at the edge of the transfer still finds
a full FIFO and one an edge later does not. A request that finds eight records
stored is dropped. EV_DROPS counts the drops since ``rst_n`` and saturates at
0xFFFF. A 7-bit counter, saturating at 127, holds the drops since the last
stored record and is written into the next record that is stored.

5.2 Beat output
~~~~~~~~~~~~~~~

A fetch pointer reads the beats of the stored records in order into a one-beat
stage register. The output registers ``ev_data`` and ``ev_valid`` load from the
stage only while ``ev_valid`` is low, and a transfer clears ``ev_valid``.
``ev_ready`` thus drives only ``ev_valid`` and the registered transfer flag,
and stays off the FIFO logic. ``ev_valid`` is low for at least one clock after
every transfer, so the link carries at most one beat every two clocks. The
beat after one that waited with ``ev_ready`` low is transferred two clocks
after it at the earliest. The stage is refilled one clock after it has been
emptied, and records arrive far more slowly than that.

``ev_valid`` and ``ev_data`` are cleared by ``rst_n``, which empties the FIFO
and abandons a record whose first beat has been sent. The next record starts
with its first beat.

6. Ring node
------------

6.1 Forwarding
~~~~~~~~~~~~~~

``ring_out_data`` and ``ring_out_valid`` are loaded from ``ring_in_data`` and
``ring_in_valid`` at the edge that receives each byte, through the header and
response multiplexers. The forwarding latency is one ``ring_clk``, and the input
pins see only that logic before a register. A 3-bit position counter numbers
the bytes of a packet and is cleared by every cycle with ``ring_in_valid``
low. It stops at 7, so bytes after the seventh pass unchanged.

Byte 0 is modified as in the table below. The node latches whether the packet
is a command for this node and whether it is a read.

===========  ===========  ===================
op           hop          Forwarded header
===========  ===========  ===================
0, 1         not 0        op, hop - 1
0, 1         0            op 2, hop 0
2, 3         any          unchanged
===========  ===========  ===================

6.2 Reads
~~~~~~~~~

Bytes 1 and 2 are stored as the packet address. At the edge of byte 3 a
32-bit select multiplexer, addressed by the stored packet address, gives the
register value. Its top byte leaves at once and its lower 24 bits are stored
for bytes 4 to 6, so a read never returns a torn value. STATUS is read as the
readback copy with bit 26 taken from the ring-domain STREAM_OVERFLOW flag, and
EV_DROPS as its readback copy. Addresses above 0x003F, the template area,
write-only and reserved addresses read 0. The configuration copy has a second
multiplexer of its own, addressed by the copy address.

The byte that leaves is chosen from registered state (the position in the
packet and the stored header), and ``ring_in_valid`` gates it last. Writes
are armed at byte 5, so at byte 6 the input only qualifies the write. The
input ports thus pass at most a few gates to their first registers, which
the 45 ns input budget of the shift mode requires.

6.3 Writes
~~~~~~~~~~

A write for this node executes at the edge of byte 6 with the data of bytes 3
to 5 and the byte on the pins. Writes to RW registers, STATUS_CLR, TIME_SET and
the template area are pushed into a 4-word queue. A write that finds the queue
full is dropped entirely and sets STREAM_OVERFLOW. A RW register in the ring
domain is updated only when its word enters the queue, so the two domains
never disagree after a drop.

Queue words carry a 10-bit internal address, given in the table below.

========================  =========================================
Internal address          Meaning
========================  =========================================
0x000                     end of a configuration copy
0x001 to 0x02E            register address bits 5:0
0x200 + 64s + k           template point k of slot s
========================  =========================================

THRESH bits 31:16 and DETECT bits 7:4 are not implemented and read 0.

7. Crossings
------------

7.1 Handshake
~~~~~~~~~~~~~

Two handshakes cross between the domains, one in each direction. Each uses a
four-phase request and acknowledge through ``rfi_sync`` two-stage synchronizers.
The source loads its word register and raises its request at the same edge and
holds the word until the acknowledge returns. The destination copies the word
into its own registers in the clock in which the request has passed its
synchronizer, and works from that copy. Word registers have no reset. Every
crossing path is bounded by a maximum delay of one ``clk`` period with the hold
check false.

The signals are listed in the table below.

===================  ======  ================  ===========================================
Signal               From    Reset             Taken in the destination by
===================  ======  ================  ===========================================
``stream_req``       ring    ``ring_rst_n``    ``rfi_sync`` on ``clk``, ``rst_sram_n``
``stream_addr``      ring    none              qualified by ``stream_req``
``stream_data``      ring    none              qualified by ``stream_req``
``stream_ack``       sample  ``rst_sram_n``    ``rfi_sync`` on ``ring_clk``, ``ring_rst_n``
``readback_req``     sample  ``rst_n``         ``rfi_sync`` on ``ring_clk``, ``ring_rst_n``
``readback_addr``    sample  none              qualified by ``readback_req``
``readback_data``    sample  none              qualified by ``readback_req``
``readback_ack``     ring    ``ring_rst_n``    ``rfi_sync`` on ``clk``, ``rst_n``
``sample_alive``     sample  ``rst_n``         ``rfi_sync`` on ``ring_clk``, ``ring_rst_n``
===================  ======  ================  ===========================================

A word takes about six ring clocks: two to three for the request to pass its
synchronizer, a few sample clocks for the acknowledge, and again two to three
for the request to fall. A packet takes at least eight ring clocks, so the
queue drains faster than packets arrive.

7.2 Stream receiver
~~~~~~~~~~~~~~~~~~~

The sample side copies a word into its own registers when the request arrives,
executes it in the next clock and acknowledges it. A template word waits in
between until the fit engine takes it (``tpl_wr_valid`` and ``tpl_wr_ready``),
and ``tpl_wr_addr`` and ``tpl_wr_data`` come straight from the copied word.
The receiver, its synchronizer and ``tpl_wr_valid`` use ``rst_sram_n``. An
asynchronous ``rst_n`` assertion can therefore not change the receiver in
mid-clock, and a template word is offered whole or not at all. The accept
decision reads SLOT_IDLE, which ``rst_n`` clears at once, so a template word
that executes in the clock of an ``rst_n`` assertion may be accepted or
refused. It is written whole in either case, and the fit engine it was meant
for is being reset with it.

7.3 Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_alive`` is set one clock after ``rst_sram_n`` releases and cleared by
``rst_n``. While the ring side sees it low, it drops a pending request and
keeps the word queued. After the release the word is sent again, and it may
then execute twice. A repeated configuration word has no further effect, and
a repeated template point breaks the in-order count of its slot, which leaves
TPL_LOADED at 0 as for a lost point.

A ring reset drops the ring's request, and the sample side finishes the word
it holds, acknowledges it and returns to idle when it sees the request low.
Each side waits for the other's acknowledge to be low before a new request.
The minimum reset length of 32 ``clk`` and 4 ``ring_clk`` periods lets the side
that is not reset see the request fall and lower its acknowledge before the
reset ends, so neither side starts from a stale handshake.

8. Configuration copy and refill
--------------------------------

8.1 Readback cycle
~~~~~~~~~~~~~~~~~~

The sample side sends its words in a fixed cycle, given in the table below. A
cycle of 31 words takes about 190 ring clocks.

=======  ===============================================
Words    Content
=======  ===============================================
1        STATUS, assembled in the sample domain
1        EV_DROPS
5        CTRL, THRESH, DETECT, SLOT_EN, TRACK_TOL
24       SLOT_PRI, SLOT_ROT, SLOT_DWELL of slots 0 to 7
=======  ===============================================

The ring side updates its STATUS and EV_DROPS copies from every cycle. It
writes the configuration words into its registers only during a refill. While
``sample_alive`` is low the copies are held at their values after ``rst_n``
(STATUS 0x0000FF00 apart from STREAM_OVERFLOW, EV_DROPS 0), and readback words
are ignored, so a word sent before the reset cannot restore a stale
CFG_VALID.

8.2 Copy after rst_n
~~~~~~~~~~~~~~~~~~~~

A STATUS word with CFG_VALID = 0 starts the copy. The ring side sends every RW
register in the readback order, read through the select multiplexer at the
moment the word is loaded, and then the end word, whose execution sets
CFG_VALID. Queued ring writes go ahead of copy words, so the copy never
delays a ring write. The copy restarts from the first register if the sample
side is reset during it.

Readback words that were under way at the end of a copy can still show
CFG_VALID = 0. The ring side therefore starts no new copy until it has seen a
STATUS word with CFG_VALID = 1 or the sample side has been reset.

8.3 Refill after ring_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its reset the ring domain holds the reset values and ignores the ring.
The first STATUS word decides what follows:

* With CFG_VALID = 1 the ring side writes every configuration word of that
  readback cycle into its registers through the same write port as ring
  writes. The refill ends with the last slot register.
* With CFG_VALID = 0 the ring side keeps its reset values and starts the copy.

Once either has happened, the node waits for a cycle with ``ring_in_valid``
low and then executes and forwards packets. If the sample side is reset during
a refill, the registers not yet refilled keep their reset values, and the copy
that follows sends the mixture across.

9. Slot rules in the sample domain
----------------------------------

SLOT_ACTIVE, the point counters, ENABLE_REFUSED and TPL_WRITE_REFUSED are
registers of ``rfi_ring_sample``, cleared by ``rst_n``. A SLOT_EN word sets
SLOT_ACTIVE to SLOT_EN AND (SLOT_ACTIVE OR TPL_LOADED). Each slot whose
SLOT_ACTIVE falls is marked as settling. A 5-bit counter restarted by every
SLOT_EN word clears the marks after 32 clocks. SLOT_IDLE[s] is

   not SLOT_ACTIVE[s] and not settling[s] and not (FIT_BUSY and fit_slot = s).

The settle time covers a trigger of the slot that the tracker produced before
the disable and that the fit engine accepts a few clocks later. The rise of
SLOT_IDLE[s] clears the point counter of the slot. Template words are accepted
or refused in the clock in which they execute.

10. Reset domains
-----------------

The registers of these units are reset as given in the table below.

===============  ============================================================
Reset            Registers
===============  ============================================================
``ring_rst_n``   ring node, ring registers, queue pointers, ring handshake
``rst_sram_n``   sample time, input valid, delay and capture control, stream
                 receiver, ``tpl_wr_valid``, ``time_set``
``rst_n``        sample configuration, slot rules, readback sender, fill
                 counter, ``d_*``, event FIFO and link
none             port data, crossing word registers, FIFO entries, delay and
                 capture data
===============  ============================================================

11. Storage
-----------

The configuration is held twice, once in each domain, because reads are
answered in the ring domain and the sample domain must keep running through a
ring reset. The bits held are given in the table below.

==================================  ======  ======
Item                                Ring    Sample
==================================  ======  ======
CTRL, THRESH, DETECT, SLOT_EN       54      54
TRACK_TOL                           16      16
slot registers, 8 x (24 + 30 + 24)  624     624
STATUS and EV_DROPS copies          48
word queue, 4 x 42                  168
crossing word registers             80      80
point counters, 8 x 7                       56
event FIFO, 8 x 60                          480
delay write pipeline, 4 x 42                168
==================================  ======  ======
