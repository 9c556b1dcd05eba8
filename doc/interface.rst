Numfor-DEMOD interface
======================

This manual gives what is seen at the ports of ``numfor_demod`` and of its
carrier partition ``carrier_demod``, and every register that a configuration
packet can write. All numbers are two's complement unless stated. Times in
cycles are ``clk_core`` cycles (7.518 ns).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - west
     - Core clock, 133 MHz
   * - ``clk_ref``
     - in
     - 1
     - west
     - Reference clock, 10 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - west
     - Core reset, active low
   * - ``rst_ref_n``
     - in
     - 1
     - west
     - Reference-domain reset, active low
   * - ``hop_strobe``
     - in
     - 1
     - west
     - Dwell boundary, high for one ``clk_ref`` cycle
   * - ``smp_data``
     - in
     - 32
     - south
     - One symbol (two samples), or a configuration word
   * - ``smp_valid``
     - in
     - 1
     - south
     - Beat valid
   * - ``smp_tag``
     - in
     - 4
     - south
     - Beat tag
   * - ``llr_data``
     - out
     - 40
     - north
     - LLRs of two symbols
   * - ``llr_tag``
     - out
     - 4
     - north
     - Carrier (1:0), first beat of a dwell (2), last beat of a dwell (3)
   * - ``llr_valid``
     - out
     - 1
     - north
     - Beat valid
   * - ``llr_ready``
     - in
     - 1
     - north
     - Sink ready
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - west
     - Test mode
   * - ``scan_in``
     - in
     - 10
     - west
     - Scan chain inputs (0 and 1 top logic, 2 to 9 partitions)
   * - ``scan_out``
     - out
     - 10
     - west
     - Scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

Sample port
-----------

A beat is taken in every cycle in which ``smp_valid`` is 1. There is no
back-pressure on this port.

.. list-table:: Tags
   :header-rows: 1

   * - ``smp_tag``
     - Beat
   * - 0 to 3
     - Symbol of carrier 0 to 3
   * - 4 to 7
     - Last symbol of the current dwell of carrier 0 to 3
   * - 8 to 13
     - Reserved, dropped without effect
   * - 14
     - Configuration header
   * - 15
     - Configuration data

A symbol beat holds two complex samples at two samples per symbol. The first
sample in time is in bits 15:0. In each sample, I is in the low byte and Q in
the high byte, both signed 8-bit.

.. list-table:: Symbol beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - First sample, I
   * - 15:8
     - First sample, Q
   * - 23:16
     - Second sample, I
   * - 31:24
     - Second sample, Q

Rules for the source:

* At most one beat of a carrier in any two consecutive cycles, and on average
  at most 20 Msym/s for each carrier.
* The last symbol of each dwell of a carrier is sent with tag 4 to 7. A dwell
  whose last beat is missing is closed by the next hop instead, and its last
  symbols then wait for that hop (see the specification, dwell end).
* Guard gap: no beat of any carrier from 64 cycles (481 ns) before the
  ``clk_ref`` rising edge that samples ``hop_strobe`` high until 8 cycles
  (60 ns) after it. A beat inside the gap may be counted in either dwell.
* Every dwell with a header carries a payload of at least four times its
  header length (the minimum dwell). A shorter one is processed correctly,
  but its backlog delays the next dwell's start and may overflow the buffer.
* At most three hops may wait behind a dwell that is still being processed.
  A fourth waiting hop is outside the design's limits, and the LLRs of the
  dwells concerned are not specified.

The guard gap makes the dwell boundary the same in every partition whatever
the phase of the strobe synchronizer, and lets the last symbol of the old
dwell leave the carrier loop before the hop reaches the partitions.

Hop strobe
----------

``hop_strobe`` is sampled on the rising edge of ``clk_ref``. A strobe is one
``clk_ref`` cycle high. The synchronized hop event follows the sampling edge
by two to four ``clk_core`` cycles. Strobes must be at least 4 ``clk_ref``
cycles apart. A strobe that is high when ``rst_ref_n`` or ``rst_core_n`` is
released gives no hop.

Configuration packets
---------------------

Configuration shares the sample port. A packet is a header beat (tag 14)
followed by data beats (tag 15). A header opens a packet and closes any open
one. Each data beat writes one 32-bit word at the packet's address, which then
increments by one.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Word address of the first data beat
   * - 23:16
     - Number of data beats, 1 to 255, with 0 meaning 256
   * - 31:24
     - Reserved, written 0

A packet closes when its count is reached, when another header arrives, or
when the core is reset. Data beats with no open packet are dropped and have no
effect. A packet that is closed early by a header has written the words it
received. Writes to unmapped addresses are dropped. Configuration and symbol
beats may be interleaved freely.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Word address
     - Target
   * - 0x0000
     - ``PLAN_CTRL`` register
   * - 0x0100 to 0x01FF
     - Plan SRAM, entry 0 to 255
   * - 0x0200 to 0x02FF
     - Reference SRAM, word 0 to 255
   * - 0x1000 + 0x800 * c
     - Carrier c registers (c = 0 to 3), see below
   * - 0x1400 + 0x800 * c to 0x17FF + 0x800 * c
     - Carrier c context words

``PLAN_CTRL`` (write only, reset 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Plan length minus one
   * - 15:8
     - Restart entry
   * - 16
     - ``HOLD``
   * - 31:17
     - Reserved, written 0

A write to ``PLAN_CTRL`` sets the length and restarts the plan at the restart
entry, and later dwells follow it in order. The entry after entry ``P`` is
``P + 1`` while ``P`` is below the last entry (length minus one), and entry 0
from the last entry or from any entry above it, for example after a restart
entry beyond a shortened plan. The dwell in progress is not changed. The plan
entry of a write is read when the write is taken, so write the plan SRAM
before ``PLAN_CTRL``.

After a core reset the plan has one entry (entry 0), ``HOLD`` is 0, and entry
0 is announced as the first dwell, read from the plan SRAM as it stands.
Until the first hop after a core reset every write is announced at once.
After power-up, when the plan SRAM holds no valid entry, write the plan and
then ``PLAN_CTRL`` before the first hop, so that the first dwell is the
restart entry (the start-up procedure). For the first hop's switch to meet
the bound, its strobe's sampling edge comes at least 64 ``clk_core`` cycles
after the last ``PLAN_CTRL`` or plan entry write and after the core leaves
reset (the start-up rule).

After the first hop, each dwell is announced once, right after the hop that
starts the dwell before it, so that no write ever replaces a dwell that the
partitions have prepared for the next hop. A write therefore takes effect one
hop later: the dwell that starts at the first hop after the write keeps the
entry that the hop before the write announced, that hop does not advance the
plan, and the restart entry starts at the second hop after the write. A write that the
scheduler takes in the cycle of a hop's synchronized event is the exception.
It replaces that hop's own announcement, so the restart entry starts at the
first hop after that hop. The scheduler takes a ``PLAN_CTRL`` or plan entry beat three
cycles after the sample port samples it, and the synchronized event follows
the ``clk_ref`` sampling edge by two to four cycles, so a beat sampled from
1 cycle before to 1 cycle after that edge may fall in the hop's cycle. A
second write while the first one's announcement still waits replaces it,
and the last write wins. No rule keeps ``PLAN_CTRL`` writes away from hops.
The specification gives the outcome cycle by cycle (Announcements).

``HOLD`` (cleared by a core reset) stops the plan on one entry. While it is
1, every hop that advances the plan announces again the entry that was
announced last, read again from the plan SRAM. A write with ``HOLD`` at 1, or
at 0 while ``HOLD`` is 0, sets the length and announces the restart entry as
above, and with ``HOLD`` at 1 every later hop announces that entry again. A
write with ``HOLD`` at 0 while ``HOLD`` is 1 releases the hold. It sets the
length, ignores the restart entry, starts no plan read, and leaves the dwell
already announced as it is, or, if a write's announcement still waits for
its hop, that write's entry. The next hop that advances the plan announces
the entry after the held one. A hop in the cycle of a write sees ``HOLD`` as
it was before the write. The specification gives the scheduler's steps (Plan
hold).

``PLAN_CTRL`` cannot be read, so software keeps its own copy of ``HOLD`` and
clears it after ``rst_core_n``. While ``HOLD`` is 1, a write with bit 16 at 0
is always a release. To restart at a chosen entry while holding, write the
entry with bit 16 at 1, and release with a second write. A ``PLAN_CTRL``
beat sampled at the sample port within 8 ``clk_core`` cycles of the
``clk_ref`` edge that samples a strobe's rise may be taken before or after
that hop (the order is free), and so it takes effect at the first or the
second hop after it.

Plan entry (one 32-bit word per dwell), for each carrier c:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8c+5 : 8c
     - Context of carrier c, 0 to 63
   * - 8c+7 : 8c+6
     - Modulation: 0 QPSK, 1 8PSK, 2 16APSK, 3 idle

Reference SRAM word ``4 * ctx + w`` holds header reference symbols
``16 * w`` to ``16 * w + 15`` of context ``ctx``, two bits each, symbol ``k``
in bits ``2k+1 : 2k`` of its word. The low bit of a symbol is 1 for a negative
I, the high bit 1 for a negative Q. The reference SRAM is shared by the four
carriers.

Carrier registers
-----------------

Each field is taken by the carrier when the dwell's ``hop_event`` reaches it,
and held for that dwell even when the dwell starts later because the previous
one is still being processed. A write before a dwell's hop strobe therefore
applies to that dwell, and a write after it to the next one, except that a
write sampled at the sample port within 8 ``clk_core`` cycles of the
``clk_ref`` edge that samples the strobe may apply to either dwell, as for
``PLAN_CTRL``. All reset to 0 except where stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
   * - 0x000
     - ``HDR_LEN``
     - 6:0
     - Header length in symbols, 0 to 64; 0 means no header and no replay
   * - 0x001
     - ``MU``
     - 3:0
     - FFE step size as a right shift; 15 freezes the FFE taps
   * -
     -
     - 7:4
     - DFE step size as a right shift; 15 freezes the DFE taps
   * - 0x002
     - ``LOOP``
     - 3:0
     - Proportional gain shift ``kp``; 15 removes the term
   * -
     -
     - 7:4
     - Integral gain shift ``ki``; 15 removes the term
   * - 0x003
     - ``LLR_SHIFT``
     - 3:0
     - Demapper output shift

Fields not listed are reserved and written 0. Offsets 0x004 to 0x3FF are
unmapped.

Context words
-------------

Each carrier keeps 64 contexts. A context is eight 64-bit words, four in each
context SRAM, and a configuration write reaches one 32-bit half of a word.
The offset within the carrier's context region is
``{ctx[5:0], sram, word[1:0], half}``. The low half (``half`` 0) is held in a
staging register. The write of the high half commits both halves, the high
half with the staged low half, as one 64-bit word. Write each word low half
first. The staged low half stays after the commit, so a later high half
alone commits it again, and a core reset sets it to 0.

The eight words of a context are numbered ``g = 4 * sram + word``. Word ``g``
holds two taps and 16 bits of loop state:

.. list-table::
   :header-rows: 1

   * - Bits of word g
     - Field
   * - 23:0
     - Tap ``2g``: I in 11:0, Q in 23:12
   * - 47:24
     - Tap ``2g+1``: I in 35:24, Q in 47:36
   * - 63:48
     - Loop state bits ``16g+15 : 16g``

Taps 0 to 11 are the feedforward taps (tap 0 applies to the newest sample),
taps 12 to 15 the feedback taps for decisions one to four symbols old. Tap
values are Q1.10 (1024 is 1.0). Loop state bits 15:0 are the NCO phase
(65536 is one turn), bits 39:16 the frequency integrator, the rest reserved.
FFE taps of index ``FFE_TAPS`` and above are not used, and they and the
reserved loop-state bits are written back as 0.

A context SRAM's contents after power-up are unknown, so every context that
the plan uses must be written before its first dwell.

LLR port
--------

A beat is transferred in every cycle in which ``llr_valid`` and
``llr_ready`` are both 1. ``llr_valid`` never falls without a transfer, and
the beat does not change while it waits. While ``rst_core_n`` holds the core
in reset, ``llr_valid`` is 0.

.. list-table:: LLR beat
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - First symbol: LLR of bit k in bits ``5k+4 : 5k``, k = 0 to 3
   * - 39:20
     - Second symbol, same layout

Each LLR is a 5-bit value from -15 to +15. A positive value means that the bit
is more likely 0. Bits that the modulation lacks (bit 2 and 3 for QPSK, bit 3
for 8PSK) are 0. A symbol that was lost to a full buffer has every LLR 0 (an
erasure). Every payload symbol from the first one lost to a full buffer to
the end of its dwell is an erasure too, although only the lost ones were
missing, so one lost symbol erases the rest of its payload. The header passes
are not erased, each dwell starts without the gap, and the context written
back holds the taps from before the gap, since erasures make no LMS update.
When a dwell's payload is odd, the second symbol of its last beat is absent,
and its four fields are 00000, as in an erasure. No field ever holds 10000.

``llr_tag[1:0]`` is the carrier, ``llr_tag[2]`` marks a dwell's first beat and
``llr_tag[3]`` its last. A dwell of one or two payload symbols gives a single
beat with both flags. Every dwell emits exactly its payload length in symbols,
including erasures, and a dwell with no payload or an idle modulation emits no
beat. The beats of one carrier leave in symbol order. Beats of different
carriers are interleaved in an order that is not specified.

Carrier partition ports
-----------------------

The partition ``carrier_demod`` is hardened once and placed four times. Every
port is registered inside the partition, except ``clk_core``, ``rst_core_n``,
``scan_en`` and ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - west
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - west
     - Core reset from the top's pin, buffered only
   * - ``smp_valid``
     - in
     - 1
     - south
     - Symbol of this carrier
   * - ``smp_data``
     - in
     - 32
     - south
     - Symbol, as at the top
   * - ``smp_last``
     - in
     - 1
     - south
     - Last symbol of the dwell
   * - ``smp_dwell``
     - in
     - 2
     - south
     - Dwell number of the symbol, counted by the top at each hop
   * - ``cfg_valid``
     - in
     - 1
     - south
     - Configuration write to this carrier
   * - ``cfg_addr``
     - in
     - 11
     - south
     - Carrier-local word address (0x000 registers, 0x400 contexts)
   * - ``cfg_data``
     - in
     - 32
     - south
     - Write data
   * - ``hop_load``
     - in
     - 1
     - south
     - Announcement of the next dwell
   * - ``hop_ctx``
     - in
     - 6
     - south
     - Next dwell's context, valid with ``hop_load``
   * - ``hop_mod``
     - in
     - 2
     - south
     - Next dwell's modulation, valid with ``hop_load``
   * - ``hop_event``
     - in
     - 1
     - south
     - Dwell switch
   * - ``hop_done``
     - out
     - 1
     - south
     - Pulse: new dwell in use and old context written back
   * - ``ref_req``
     - out
     - 1
     - south
     - Reference word request, held until ``ref_valid``
   * - ``ref_addr``
     - out
     - 8
     - south
     - Reference SRAM word address
   * - ``ref_valid``
     - in
     - 1
     - south
     - Reference word returned
   * - ``ref_data``
     - in
     - 32
     - south
     - Reference word
   * - ``llr_valid``
     - out
     - 1
     - north
     - LLR beat
   * - ``llr_data``
     - out
     - 40
     - north
     - As at the top
   * - ``llr_first``
     - out
     - 1
     - north
     - First beat of a dwell
   * - ``llr_last``
     - out
     - 1
     - north
     - Last beat of a dwell
   * - ``llr_ready``
     - in
     - 1
     - north
     - Permission to send
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, buffered only
   * - ``scan_mode``
     - in
     - 1
     - west
     - Test mode, buffered only
   * - ``scan_in``
     - in
     - 2
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - west
     - Scan chain outputs

The partition's LLR port uses a registered permission instead of a per-beat
handshake: a beat is transferred in every cycle in which ``llr_valid`` is 1,
and a beat is transferred at edge ``n`` only if the partition sampled
``llr_ready`` high at edge ``n - 2``. The top holds ``llr_ready`` high while
its merge FIFO for the carrier has room for the beats that can still arrive
over the registered round trip.

The partition holds ``ref_req`` and ``ref_addr`` until it sees ``ref_valid``,
has one request open at a time, and drops ``ref_req`` for at least one cycle
between requests. ``hop_load`` and ``hop_event`` are one-cycle pulses and
never arrive in the same cycle. The top sends a context word's high half
at most every other cycle, because its packets count the address up by one
from beat to beat, and the partition's switch bound holds under any such
configuration writes. High halves in consecutive cycles are written
correctly but can hold the switch while they last. The first symbol of a dwell arrives at least
3 cycles after its ``hop_event``. A ``hop_load`` announces the dwell that
starts at the next ``hop_event``, or, while a hop waits for its switch, the
dwell after the waiting hop; several loads between two hops announce one
dwell, and the last wins. ``hop_done`` is a one-cycle pulse for every
``hop_event``.

Requests that meet
------------------

The plan SRAM and the reference SRAM have a write port for configuration and
a read port of their own for the announcements and the reference fetches, so
configuration packets never take a read's port.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write to a plan entry and the scheduler's read of the
       same entry in the same cycle
     - The read waits one cycle and returns the new entry. A write to
       another entry and the read go ahead in the same cycle. The read of a
       hop's announcement starts in the cycle after the hop's synchronized
       event, and that of a ``PLAN_CTRL`` write in the cycle after the write.
       An entry that the scheduler takes in or before the read's cycle is
       used for that announcement, and a later write reaches only later
       announcements.
   * - Configuration write to a reference word and a partition's read of the
       same word in the same cycle
     - The read leaves the SRAM alone and returns the written word, with no
       delay. A read issued before the write returns the old word. Reference words are fetched for every announced dwell, also
       when its context is the live one, so a write applies to every dwell
       whose fetch reads the word after the write. A dwell's words are
       fetched once its announcement reaches the partition, which is right
       after the hop before the dwell, or at the write before the first hop
       (Address map), and end within 50 cycles of that hop. While the hop
       before a dwell waits for its switch, the partition has no free bank
       and fetches the dwell's words after that switch. A reference SRAM write in the cycles of a fetch may or
       may not reach that dwell, so write a context's reference words while
       no dwell of that context is announced or in progress.
   * - Two or more partitions requesting reference words
     - Served round-robin. The order is free. Each request is served within
       8 cycles, whatever the configuration writes.
   * - Configuration packets to the plan or reference SRAM, of any length,
       at any time
     - The writes take their own port. A plan read waits only for a write
       to its own entry, and a reference read never waits, as in the rows
       above. No time rule applies to these packets.
   * - Configuration write to a context word against prefetch, write-back or
       dwell switch
     - After the write, the SRAM and any bank that holds the context contain
       the written word, whatever the order. A dwell is in progress from its
       switch to the next switch. A write while no dwell of the context is
       in progress applies from the first symbol of the next dwell that
       uses it. A write while a dwell of the context is in progress takes
       effect at an unspecified symbol of that dwell, and the write-back
       saves the word with the LMS updates made after it, which later dwells
       then use. The switch cycle is not seen at the ports, so write a
       context while none of its dwells is announced or in progress when
       the symbol at which the word applies matters. The frequency
       integrator spans words 1 and 2, so a loop update can fall between
       their commits to a context in progress. Context packets of any length
       at any time keep every switch that the specification bounds (Switch
       bound and check) within the bound: a write never holds the switch or
       restarts a prefetch, and delays a prefetch read or a write-back word
       by one cycle.
   * - Symbol write and read of the buffer SRAM in the same cycle
     - The write goes first, and the read waits one cycle. Neither is lost.
   * - Beats of the four partitions at the LLR merge
     - Round-robin among carriers with a beat waiting. The order between
       carriers is free. Each carrier's order is kept and no beat is lost.
   * - Configuration write to a carrier register in use
     - The register changes at once. The carrier takes the new value at the
       next dwell's hop.
   * - Configuration write to the context staging register of another word
     - A low half followed by a low half of another word replaces the staged
       value. A high half commits with whatever low half is staged.
   * - Hop while a configuration packet is open
     - The packet continues. Its writes apply as above, so a packet that
       spans a dwell start may be taken partly by each dwell.
   * - ``PLAN_CTRL`` write, other than a release of ``HOLD``, and hops,
       after the first hop since a core reset
     - Announced right after the next hop, which then does not advance the
       plan, or with that hop's own announcement when the scheduler takes
       it in the hop's cycle (Address map). The scheduler sends one
       announcement a dwell, so a hop never finds its prepared dwell
       replaced, and every switch after the first meets the bound whatever
       the time of the write.
   * - ``PLAN_CTRL`` write before the first hop since a core reset
     - Announced at once. The first hop meets the bound under the start-up
       rule (Address map).
   * - ``PLAN_CTRL`` write that releases ``HOLD`` in the cycle of a hop or
       while a hop is being processed
     - The held entry stays announced for the dwell after that hop, since a
       hop in the write's cycle sees ``HOLD`` from before the write and a
       release sends no announcement. The next hop that advances the plan
       announces the entry after the held one.
   * - A loss in a payload and the symbols after it
     - The lost symbol and every later payload symbol of the dwell are
       erasures, whatever the buffer holds for them.

Resets
------

Each clock domain has its own reset. The reset pins are synchronized in each
level, and the synchronized reset both asserts and releases on the clock, so
both clocks must run during reset. At power-up, hold both resets until
``clk_ref`` has made at least four rising edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Clears all core logic of the top and the partitions: open packets,
       plan position and length, ``HOLD``, announcements and a waiting
       load, banks and their valid bits, the gap erasure,
       buffers, FIFOs and LLR beats in flight. SRAM contents (plan, reference,
       contexts) are kept, but a reset during a write-back leaves that
       context with some words old and some new, so write it again. The core enters reset on the third or fourth
       rising edge of ``clk_core`` after the pin falls, and leaves it on the
       third or fourth after the pin rises, since the first synchronizer
       stage may take a change close to an edge one edge late. While it is
       in reset, ``llr_valid`` is 0 and sample and configuration beats are
       dropped. A beat still in the pipeline when the reset acts is lost, so
       beats sampled from the third edge before the pin falls may or may not
       take effect. A beat sampled on the fifth edge after the pin rises is
       taken. After release the plan restarts at entry 0.
       A strobe sampled by ``clk_ref`` at least 4 ``clk_core`` cycles before
       the core leaves reset gives no hop.
   * - ``rst_ref_n``
     - 4 ``clk_ref`` cycles
     - Clears the strobe capture registers only. They enter reset on the
       third or fourth rising edge of ``clk_ref`` after the pin falls, and
       leave it on the third or fourth after the pin rises. A strobe sampled
       while they are in reset, or high on the first edge after, gives no
       hop. A strobe sampled on the sixth edge after the pin rises gives a
       hop. Core logic continues, and ``HOLD``, the announcement state and
       the gap erasure are kept. A lost hop is recovered by a ``PLAN_CTRL``
       write, which takes effect one hop later like any other (Address
       map).

A reset of one domain alone never gives a spurious hop. After ``rst_core_n``
the plan restarts at entry 0 without the hold, and every write is announced
at once until the first hop.
