Numfor-DEMOD specification
==========================

Numfor-DEMOD is the receive demodulator of a satellite terminal modem. It
sits between the channelizer (south) and the FEC decoder (north), takes four
beam-hopping carriers on one sample stream, equalizes and tracks each carrier,
and emits max-log LLRs on one output stream. It is built in IHP SG13G2 for
133 MHz at the slow corner (1.08 V, 125 C).

The block has two levels. The carrier partition ``carrier_demod`` demodulates
one carrier; it is hardened once and placed four times as ``u_carrier0`` to
``u_carrier3``, west to east. The top ``numfor_demod`` holds the shared logic
and the four copies. Ports, packets and registers are given in the interface
manual (Numfor-DEMOD interface).

.. list-table:: Names
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``numfor_demod``
   * - Partition
     - ``carrier_demod``
   * - Core clock, 7.518 ns
     - ``clk_core``
   * - Reference clock, 100 ns, asynchronous
     - ``clk_ref``
   * - Resets, active low
     - ``rst_core_n``, ``rst_ref_n``
   * - Timing modes
     - ``func``, ``shift``
   * - Feedforward taps
     - ``FFE_TAPS``, 6 to 12

Carrier partition
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``smp_buffer``
     - Writes each symbol with its dwell number, last flag and loss count
       into the 256x48 buffer SRAM, and reads it back for the header pass,
       the replay and the payload.
   * - ``ffe``
     - Fractionally spaced feedforward equalizer, ``FFE_TAPS`` complex taps
       at T/2, computed by ceil(``FFE_TAPS``/5) complex multiply-accumulate
       units time-shared over the slot.
   * - ``derotator``, ``phase_detector``, ``loop_filter``, ``nco``
     - Second-order carrier loop.
   * - ``dfe``, ``slicer``
     - Four decision-feedback taps, hard decisions and the error term.
   * - ``demapper``
     - Max-log LLRs, 5 bits each.
   * - ``lms``
     - Sign-error LMS for the FFE and DFE taps, time-shared over the slot.
   * - ``context_ctrl``
     - Dwell state machine, the two 256x64 context SRAMs, the two tap banks,
       prefetch and write-back.
   * - ``ref_client``
     - Fetches the four reference words of each announced dwell into the
       idle reference bank.
   * - ``llr_pack``
     - Pairs two symbols into a 40-bit beat and holds the output FIFO.
   * - ``carrier_regs``
     - Per-carrier registers. The context controller takes their values at
       each ``hop_event`` and keeps them with the waiting hop, up to three
       hops, until that dwell's switch.

Symbol slot
~~~~~~~~~~~

The datapath takes one symbol every five cycles (26.6 Msym/s against the
20 Msym/s input), and the carrier loop closes in exactly those five cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c0
     - Derotation multiply of the FFE output by the NCO phasor
   * - c1
     - DFE subtraction (feedback sum prepared in the previous slot) and
       slicing
   * - c2
     - Phase detection against the decision or the reference symbol
   * - c3
     - PI loop filter and phase accumulation
   * - c4
     - Sine and cosine lookup, registered for c0 of the next slot

The FFE output, the feedback sum, the demapper and the LMS updates lie outside
this recurrence and are pipelined. A path that misses timing inside the
recurrence is fixed by moving work between c0 and c4 or by a faster structure,
never by a sixth cycle, because a longer loop loses tracking within a dwell.

A slot runs only when its symbol and the samples that the FFE needs are in
hand, and when the output FIFO has room; otherwise the slot waits. Results
never depend on such waits.

Dwell sequence
~~~~~~~~~~~~~~

A dwell of one carrier is a guard gap, a header of ``HDR_LEN`` known QPSK
symbols and a payload. Let ``N`` be the number of symbols of the dwell
(received and lost) and ``H = min(HDR_LEN, N)``. The datapath processes one
stream of symbols for each dwell:

1. the header pass: symbols 0 to H-1, as they arrive;
2. the replay: symbols 0 to H-1 again, read from the buffer;
3. the payload: symbols H to N-1, following the replay.

``HDR_LEN`` values above 64 are reserved.
With ``HDR_LEN`` 0 there is no header pass and no replay. LLRs are emitted for
payload symbols only. Every dwell emits exactly ``N - H`` symbols of LLRs.

At the start of each pass (header pass and replay) the FFE window and the DFE
history are cleared, so the replay starts from the same window and history as
the header pass. Replay symbol ``n`` sees exactly the samples of header symbol
``n``. The payload is not a new pass. It continues the replay without a
clear, so its first symbols see the replay's last decisions in the DFE
history. With ``H`` 0 the payload starts from a cleared history.

The NCO phase at the start of the replay is set back by the header length
times the frequency term:

``phase = (phase - H * (freq >>> 8)) mod 65536``

where ``phase`` and ``freq`` are the loop state after the header pass. The
frequency integrator and the taps keep their trained values.

In both header passes the decision is the reference symbol, for phase
detection, the DFE history and the LMS error (data-aided). In the payload it
is the slicer's decision for the dwell's modulation (decision-directed).

Dwell boundaries
~~~~~~~~~~~~~~~~

The top counts synchronized hop events and tags every symbol with the count
modulo 4 (its dwell number). The partition opens dwell ``n`` at its ``n``-th
``hop_event`` and processes in it exactly the symbols tagged ``n mod 4``.
Symbols that arrive before the first hop after reset, and symbols of a dwell
whose modulation is idle, are dropped. A symbol tagged with the next dwell's
number that arrives before that dwell's ``hop_event`` (inside the guard gap)
is dropped as well, because no open dwell has its number. Dropped symbols are
not counted as lost.

A dwell's symbols end with the symbol that has the last flag. If that symbol
is lost or the source omits the flag, the partition closes the dwell with an
end marker, a buffer word written behind the dwell's symbols: at once for a
lost last symbol, and at the next ``hop_event`` for a missing flag. The
dwell's symbols end when the marker is read, and the marker carries the
dwell's trailing losses (see Lost symbols). ``hop_event`` travels with the
distribution bus one cycle behind the symbols, so it never reaches a partition
before a symbol tagged with the old number. FFE window samples beyond the
dwell's last symbol read zero, so the last symbol never waits for the next
dwell.

A dwell that has received no symbol, stored or lost, when its closing
``hop_event`` arrives ends at that ``hop_event`` without a marker, provided
that it is already the dwell in the datapath (every earlier dwell has
switched). Its switch then keeps the bound of a finished dwell (Switch bound
and check). A dwell whose own switch still waits behind an earlier dwell is
closed by its marker.

The dwell switch happens at ``hop_event`` once the old dwell's last symbol
has left the recurrence and its last LMS updates are committed. New symbols
wait in the buffer until then. A dwell that receives no symbol still switches
on its hops.

Lost symbols
~~~~~~~~~~~~

A symbol that finds the buffer full is lost. The partition counts the lost
symbols of the current dwell in a 32-bit counter, which a stored symbol of the
dwell and each ``hop_event`` clear, and stores with the next symbol of the
same dwell the number lost just before it. Losses not followed by a stored
symbol of their dwell are carried by its end marker. The count saturates at
2^32 - 1, which is more than three minutes of losses at 20 Msym/s.

Each lost symbol is processed in its place as an erased symbol: both samples
are zero, its phase error is 0, it makes no LMS update, and in the payload all
its LLRs are 0. Otherwise it is processed like any symbol: its slot advances
the NCO by the frequency term, and its decision (the reference point in the
header passes, the slicer's point in the payload) enters the DFE history.

In a dwell's payload, every symbol from the first lost symbol to the end of
the dwell is erased (the gap erasure). Symbols are lost only when the source
outruns the demodulator, and the loop and equalizer state after such a gap is
not trusted, so the FEC decoder gets erasures in place of confident LLRs, and
the context written back holds the taps from before the gap. A symbol erased
in this way keeps its own samples in the FFE window, which serve its
neighbours too. Otherwise it is processed like a lost symbol. The header pass
and the replay are never erased by the gap, and the loss counts, the buffer
and the end markers do not depend on it.

.. list-table:: Where a loss meets the gap erasure
   :header-rows: 1

   * - Case
     - Outcome
   * - Loss in the first payload symbol after the replay
     - The whole payload is erased.
   * - Loss in the last symbol of the payload
     - That symbol is erased through the end marker's trailing losses. The
       next dwell is not affected.
   * - Loss in the header
     - The header symbol is erased in the header pass and in the replay.
       The payload is erased only from a lost payload symbol on.
   * - Dwell with an idle modulation after a gap
     - It builds no record. The next dwell that is not idle starts without
       the gap.

The sequencer keeps the gap in the register ``u_sequencer.payload_gap``, on
the ungated ``clk_core`` with the synchronized core reset. It is set in the
cycle after a slot start that puts an erased payload record into the engine
pass, and cleared in the cycle after the dwell switch of every dwell whose
modulation is not idle (the sequencer's dwell start), which comes only after
the previous dwell's last symbol has left the recurrence, and by a core
reset. In the cycle of that dwell start the clear wins, and no record of the
new dwell exists yet: its first slot starts only after the FFE window's
preload, at least two cycles later, and sees the flag clear. The first erased
payload record of a dwell is therefore a lost symbol. While the flag is set,
each payload record that a slot start builds is erased. Slot starts are at
least five cycles apart, so the record of the next symbol after the lost one
already has the flag.

The buffer holds one 48-bit word for each stored symbol and each end marker.
A symbol stored after more than 255 losses in a row is written as a loss
record, with the whole count in place of its samples, and is read back as an
erasure. A run that long always reaches into the payload (``HDR_LEN`` is at
most 127), where the gap erasure erases the symbol anyway, so the record
changes no LLR.

.. list-table:: Buffer word
   :header-rows: 1

   * - Bits
     - Symbol, at most 255 losses before it
     - Loss record, more than 255 losses before it
     - End marker
   * - 31:0
     - Symbol beat as received
     - Symbols of the dwell lost just before this one
     - Trailing losses of the dwell
   * - 39:32
     - Symbols of the dwell lost just before this one
     - 0
     - 0
   * - 41:40
     - Dwell number
     - Dwell number
     - Dwell number
   * - 42
     - Last flag
     - Last flag
     - 1
   * - 43
     - 0
     - 0
     - 1
   * - 44
     - 0
     - 1
     - 1
   * - 47:45
     - 0
     - 0
     - 0

Bit 44 thus marks a word whose bits 31:0 hold a loss count, and bit 43 an end
marker. An entry is in use from its write until its last read, which for a
header symbol is in the replay. A symbol is stored only while fewer than 252
of the 256 entries are in use, and is lost otherwise. The last four entries
are kept for end markers, so that a dwell can be closed also when symbols fill
the buffer. A marker that finds every entry in use waits for a free one, and
symbols that arrive while it waits are lost.

Context memory
~~~~~~~~~~~~~~

Each partition keeps taps and loop state for 64 dwell contexts in its two
256x64 context SRAMs, at word ``4 * ctx + word`` of each (layout in the
interface manual). Two tap banks hold one context each: the FFE and DFE taps,
the phase and the frequency integrator, the context number and modulation,
and a valid bit. One bank is live (read and updated by the datapath), the
other idle. Two reference banks, exchanged at every dwell switch, hold the
four reference words of the live and the next dwell.

* ``hop_load`` announces the next dwell's context and modulation. The
  partition then fetches its four reference words into the idle reference
  bank, always, even when the context is the live one.
* If the live bank is not valid or holds another context than the announced
  one, the partition reads the context from both SRAMs into the idle tap
  bank once any write-back is complete, and sets the bank's valid bit. The
  exchange of an idle dwell leaves the live bank not valid, so the dwell
  after it reads its context again.
* At the dwell switch the tap banks exchange roles in one cycle, unless the
  next context equals the live one, in which case the live bank is kept and
  nothing is read or written. For an idle dwell the tap banks always
  exchange. The reference banks always exchange.
* After an exchange the old context is written back from the now idle bank to
  both SRAMs (four cycles, both SRAMs in parallel), only if that bank is
  valid. The bank's valid bit is then cleared and ``hop_done`` pulses.
* A switch waits until the next dwell's tap bank (when needed) and reference
  bank are valid.
* A configuration write to a context word goes to the SRAM and to each bank
  that holds that context, that is, a valid bank of that context or the
  idle bank while it is being loaded with it. In the cycle of an exchange
  the contents of each bank move to the other one, and the write goes to
  the bank that receives that context. The bank takes the word in the same
  cycle, ahead of a prefetch word or a tap update in that cycle.
* The commit of a context word goes to the SRAMs ahead of a prefetch read
  or a write-back word, which waits one cycle, because the configuration
  port has no back-pressure. A prefetch read after the commit returns the
  new word, and a write-back after it writes the bank, which holds the new
  word, so the SRAM and the banks agree in either order. A commit never
  restarts a prefetch and never holds the switch.
* Context commits reach a partition at most every other cycle, because the
  top's packets count their addresses up by one from beat to beat and the
  high half of a word is an odd address. A prefetch or a write-back then
  takes at most twice its four cycles.

Taps of index ``FFE_TAPS`` to 11 and the reserved loop-state bits are written
back as 0.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic right shift
(rounding toward minus infinity). ``satN(v)`` clamps ``v`` to the signed
``N``-bit range. ``sign(v)`` is +1 for ``v >= 0`` and -1 otherwise, and
``csgn(v) = sign(Re v) + j sign(Im v)``.

Feedforward equalizer
~~~~~~~~~~~~~~~~~~~~~

Let ``s[i]`` be sample ``i`` of the dwell (two per symbol, symbol ``m``
holding samples ``2m`` and ``2m+1``), with ``s[i] = 0`` outside
``0 .. 2N-1`` and for lost symbols. With ``la = floor(FFE_TAPS / 4)`` the
window of symbol ``n`` is ``x_k = s[2(n + la) + 1 - k]`` for
``k = 0 .. FFE_TAPS-1``, and

``y_n = sat12((sum_k c_k * x_k + 128) >>> 8)``

per component, with complex products ``c * x``, taps ``c_k`` in Q1.10 and
samples as received.

Derotator and NCO
~~~~~~~~~~~~~~~~~

The NCO holds a 16-bit phase (65536 is one turn). The phasor for a phase is
``C = round(255 * cos(2 pi i / 256))`` and ``S = round(255 * sin(2 pi i / 256))``
with ``i = phase[15:8]``, rounded half away from zero. Symbol ``n`` is
derotated with the phasor of ``phase_n``:

``z_I = sat12((y_I * C + y_Q * S + 128) >>> 8)``

``z_Q = sat12((y_Q * C - y_I * S + 128) >>> 8)``

Decision feedback and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With decisions ``a_m`` of the current pass (0 before the pass starts) and
feedback taps ``d_j`` (Q1.10, ``j = 1 .. 4``):

``f_n = sat12((sum_j d_j * a_{n-j} + 512) >>> 10)`` per component

``q_n = sat12(z_n - f_n)`` per component

The decision ``a_n`` is the reference point in the header passes and the
slicer's point in the payload. The error is ``e_n = q_n - a_n`` (13 bits).

.. list-table:: Constellations (signal units, radius 256)
   :header-rows: 1

   * - Modulation
     - Points and labels
   * - QPSK and header references
     - (+-181, +-181). Label bit 0 is 1 for negative I, bit 1 for negative Q.
   * - 8PSK
     - Point ``k`` at angle 45k degrees: (256, 0), (181, 181), (0, 256),
       (-181, 181), (-256, 0), (-181, -181), (0, -256), (181, -181). Label
       ``k xor (k >> 1)``.
   * - 16APSK 4+12
     - Inner ring (+-68, +-68). Outer ring at 15 + 30m degrees:
       (+-247, +-66), (+-181, +-181), (+-66, +-247). Label bit 0 is 1 for
       negative I and bit 1 for negative Q. Bits 3:2 are 00 for an outer
       point next to the I axis, 01 for an outer point on a diagonal, 11 for
       an outer point next to the Q axis and 10 for an inner point.

The slicer decides with ``a = |q_I|`` and ``b = |q_Q|``, and signs
``q_I >= 0`` and ``q_Q >= 0`` choosing the quadrant:

* QPSK: by the signs alone.
* 8PSK: the I-axis point if ``256 b < 106 a``, else the Q-axis point if
  ``256 a < 106 b``, else the diagonal point.
* 16APSK: the inner point if ``max(a, b) + (min(a, b) >> 1) < 186``; else the
  outer point next to the I axis if ``256 b < 148 a``, next to the Q axis if
  ``256 a < 148 b``, else on the diagonal.

Phase detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pe_n = sat12((q_Q * a_I - q_I * a_Q) >>> 10)``, or 0 for an erased symbol.

With ``p = pe_n * 4096`` (24 bits), ``ki`` and ``kp`` from ``LOOP`` (a shift
of 15 gives a term of 0):

``freq = sat24(freq + (p >>> ki))``

``phase_{n+1} = (phase_n + ((freq + (p >>> kp)) >>> 8)) mod 65536``

using the updated ``freq``. The sum ``freq + (p >>> kp)`` is not saturated
(25 bits). The loop updates in every slot of the stream, in the header pass,
the replay and the payload.

LMS
~~~

From symbol ``n`` (not erased), with its phasor ``(C, S)``, window ``x_k``
and the back-rotated error ``e_b = (e_I C - e_Q S) + j (e_Q C + e_I S)``:

* FFE, ``g = csgn(e_b)``, for each ``k``:
  ``t = (g_I x_I + g_Q x_Q) + j (g_Q x_I - g_I x_Q)`` and
  ``c_k = sat12(c_k - step(t, mu_ffe))`` per component.
* DFE, ``g = csgn(e_n)``, for each ``j``: with ``a = a_{n-j}``,
  ``u = (g_I a_I + g_Q a_Q) + j (g_Q a_I - g_I a_Q)`` and
  ``d_j = sat12(d_j + step(u, mu_dfe))`` per component.

The step rounds toward zero:

``step(v, m) = v >> m`` for ``v >= 0``, and ``-((-v) >> m)`` for ``v < 0``

so that a small term of either sign is dropped alike. An arithmetic shift
alone would round toward minus infinity and bias every tap. The RTL adds
``2^m - 1`` to a negative value before the arithmetic shift, which gives the
same result. A step of 15 makes no update. The update from stream symbol ``m`` (counting
every symbol of the header pass, the replay and the payload in order) is used
from stream symbol ``m + 3`` on: the FFE output and feedback sum of stream
symbol ``m`` use the taps with every update from stream symbols 0 to ``m - 3``.
This is fixed by stream position, not by cycles. Stream positions start at 0
with the first symbol of each dwell. The updates are applied one stream
symbol at a time in stream order, each with its own saturation. All updates
of a dwell are committed before its write-back and before the next dwell's
first symbol.

Demapper
~~~~~~~~

With ``r = (q + 4) >>> 3`` per component and each point ``p`` of the
modulation at ``round(p / 8)`` per component (rounded half away from zero),
``D(p) = (r_I - p_I)^2 + (r_Q - p_Q)^2``. For each label bit ``k`` of the
modulation, ``M0`` and ``M1`` are the least ``D`` over the points whose bit
``k`` is 0 and 1, and

``LLR_k = clamp((M1 - M0) >>> LLR_SHIFT, -15, 15)``

Beats pair payload symbols in order, and the first symbol of a pair is in
bits 19:0. When a dwell's payload is odd, the second symbol of its last beat
is absent, and its four fields are 0, as in an erasure. The FEC decoder clamps
every field to -15 to +15 before it reads ``llr_tag``, so no field may carry a
value outside that range.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``smp_ingress``
     - Registers the sample port at the pins, decodes the tag, adds the dwell
       number and last flag, and passes configuration beats to the decoder.
   * - ``cfg_decoder``
     - Frames packets, writes ``PLAN_CTRL``, the plan and reference SRAMs,
       and sends carrier writes down the distribution bus.
   * - ``smp_distribute``
     - The registered bus along the south strip, one stage at each
       partition, carrying symbols, carrier writes and hop messages.
   * - ``hop_sync``
     - Captures ``hop_strobe`` on ``clk_ref`` and brings it to ``clk_core``
       through a two-flop synchronizer and a rising-edge detector.
   * - ``hop_scheduler``
     - Steps through the plan SRAM, or holds on one entry, announces each
       next dwell and sends the dwell switch.
   * - ``ref_server``
     - Serves the partitions' reference reads from the reference SRAM,
       round-robin.
   * - ``llr_merge``
     - A FIFO for each partition, a round-robin merge and a two-entry skid
       buffer at the north pins.

Hop path
~~~~~~~~

The strobe is captured on ``clk_ref``. The capture register is gated by an
armed flag that sets only after the strobe has been seen low since
``rst_ref_n`` ended, so a strobe cut by that reset gives no hop and the reset
itself never makes a rising level. The level passes a two-flop synchronizer
into ``clk_core``, and a rising-edge detector whose history resets to 1 gives
the hop event, so a level that is high when the core reset ends gives none.

On the event ``smp_ingress`` advances the dwell number, and the scheduler
sends ``hop_event`` down the bus. A hop advances the plan when the previous
announcement has left the scheduler. The announced entry then moves to the
next one in order (or stays, while ``HOLD`` is 1), and the scheduler reads it
from the plan SRAM and sends ``hop_load`` with each carrier's context and
modulation. The read and the load take four cycles, so the load leaves in the
fourth cycle after the synchronized event, or in the fifth when a
configuration write to the same entry holds the read for a cycle (Plan and
reference memories). A hop that arrives while a plan read or its load is
still in flight, or while a load waits for it (Announcements), does not
advance the plan, so the entry being announced serves the dwell after it. A
load that would leave in the cycle of a synchronized event waits one cycle,
so that no partition sees ``hop_load`` and ``hop_event`` at once. After a
core reset the scheduler announces entry 0.

Announcements
~~~~~~~~~~~~~

A ``PLAN_CTRL`` write sets the plan length and the announced entry, and
starts a plan read whose load announces the restart entry. A partition has
only two tap banks and two reference banks, so an announcement that replaces
the dwell prepared for the next hop makes the partition fetch it again, and a
hop that comes during that fetch waits for it. After the first hop since a
core reset the scheduler therefore lets one load leave in each dwell, the
first one after the dwell's hop. A later load, which only a ``PLAN_CTRL``
write can start, waits in the scheduler's output stage for the next hop. That
hop finds the load waiting, so it does not advance the plan, and the load
leaves after the hop's ``hop_event`` as that hop's announcement, for the
dwell after it. The hop itself switches to the dwell that was prepared before
the write. Before the first hop every load leaves at once, as the start-up
procedure needs (interface manual, Address map).

The dwell that a write reaches thus depends only on the write's time relative
to the hops, which the scheduler sees, and not on the partitions' fetch
state, and a write in the middle of a dwell reaches the dwell after next. In
the table ``h`` is the cycle of the synchronized event of hop ``H``, which
starts dwell ``D``, and ``h'`` that of the hop before it. ``P`` is the entry
of dwell ``D`` as it was announced before the write, ``Q`` the entry that
``H`` announces when it advances the plan, ``R`` the write's restart entry
and ``N`` the entry after ``R`` in order. Each row gives the cycle in which
the scheduler takes the write.

.. list-table:: Outcome of a ``PLAN_CTRL`` write (not a release)
   :header-rows: 1

   * - Write taken in cycle
     - Dwell ``D``
     - Dwells after ``D``
     - Why
   * - Before the first hop after a core reset, at least 64 cycles before
       its strobe's sampling edge
     - ``R`` (``H`` is the first hop)
     - ``N``
     - Until the first hop every load leaves at once.
   * - ``h'`` (the previous hop's cycle)
     - ``R``
     - ``N``
     - The previous hop sees the state before the write. The write's entry
       replaces that hop's own announcement, whose read starts at
       ``h' + 1``, so it is the one announcement of ``D``.
   * - ``h' + 1`` to ``h - 1``
     - ``P``
     - ``R``, ``N``
     - ``D`` has had its announcement, so the write's load waits for
       ``H``, which does not advance the plan. The load leaves at
       ``h + 2`` at the earliest. A write in the last three cycles before
       ``h`` has its read or load still in flight at ``h``, with the same
       outcome.
   * - ``h``
     - ``P``
     - ``R``, ``N``
     - As the row for ``h'``, one hop later.
   * - ``h + 1`` until the next hop
     - ``P``
     - ``Q``, then ``R``, ``N``
     - ``H`` has announced ``Q``, and the write counts for the hop after
       ``H``.

While a load waits, a second write reads its entry into the waiting load
(the last write wins) and the load still waits. The waiting load holds the
plan entry as it was read at the write, so a plan SRAM write to that entry
after the ``PLAN_CTRL`` write reaches only later announcements. The plan is
therefore written before ``PLAN_CTRL``. The partitions fetch the reference
words after the load arrives.

Two registers of the scheduler, on the ungated ``clk_core`` with the
synchronized core reset, hold the rule:

.. list-table:: Announcement registers
   :header-rows: 1

   * - Register
     - Reset
     - Next state
   * - ``u_hop_scheduler.window_sent``
     - 0
     - 0 in the cycle after a hop, otherwise set in the cycle after a load
       leaves
   * - ``u_hop_scheduler.hop_seen``
     - 0
     - Set in the cycle after the first hop

A load leaves in the cycle after it is ready (its read active, or waiting)
if no hop comes in that cycle and either ``hop_seen`` is 0 or neither
``window_sent`` nor the output register ``hop_load`` is 1. Otherwise it
waits. A core reset clears both registers, so after it the scheduler
announces entry 0 at once and every load leaves until the first hop. A core
reset in the middle of a switch clears a waiting load with the rest of the
plan state, and the first cycle after it is the first of a new start-up.
``rst_ref_n`` alone reaches neither register. A hop lost to it leaves them
as they were, and a waiting load waits for the next hop that is not lost.

Plan hold
~~~~~~~~~

``PLAN_CTRL`` bit 16 is ``HOLD``. It lets a terminal stay on one beam while
it acquires, without rewriting the plan. The scheduler keeps it in the
register ``u_hop_scheduler.plan_hold``, on the ungated ``clk_core`` with the
synchronized core reset. Each write loads ``HOLD`` from bit 16 and the length
from bits 7:0, and the new ``HOLD`` is seen from the next cycle. The entry
after the last one, or after any entry above it, is entry 0.

.. list-table:: Scheduler steps with the hold
   :header-rows: 1

   * - Event in a cycle
     - ``HOLD`` before
     - Announced entry
     - Plan read and load
   * - Hop that advances the plan, no write
     - 0
     - The next entry in order, wrapping after the last
     - Yes
   * - Hop that advances the plan, no write
     - 1
     - Unchanged (the held entry)
     - Yes, the held entry again, read again from the plan SRAM
   * - Write with bit 16 at 1, or at 0 while ``HOLD`` is 0
     - Either
     - The restart entry
     - Yes, leaving as in Announcements
   * - Write with bit 16 at 0 while ``HOLD`` is 1 (a release)
     - 1
     - Unchanged, and the restart entry field is not used
     - Only if a hop advances the plan in the same cycle
   * - Write and a hop that advances the plan
     - Either
     - As for the write alone
     - Yes

A write that sets ``HOLD`` is announced as any other write, and from the hop
after which its entry is announced every hop that advances the plan announces
that entry again. A release starts no read and keeps the entry already
announced, or the entry of a load that waits for its hop. The first hop after
it that advances the plan announces the entry after the held one, wrapping by
the length that the release wrote. The entry that a hop in the cycle of the
release announces is the held one, because the hold is taken from before the
write. A hop that meets a read in flight or a waiting load does not advance
the plan, so it announces nothing new whatever ``HOLD`` holds. A core reset
clears ``HOLD`` with the plan position and length. ``rst_ref_n`` alone does
not reach it, and a hop lost to that reset leaves the held entry announced.

Plan and reference memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan SRAM and the reference SRAM are two-port macros
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, wrapper ``sram_256x32_2p``).
Configuration writes use port A, and the scheduler's plan read and the
reference server's reads use port B, so a configuration packet of any length
never takes a read's port. The macro has no conflict handling, so no word is
read on port B in the cycle in which it is written on port A.

A plan read whose entry is written in the same cycle waits one cycle and then
returns the new entry. A packet writes each word once, at consecutive
addresses, so the same word is never written in two cycles in a row, and no
packet delays an announcement by more than one cycle.

A reference read whose word is written in the same cycle leaves the macro
alone and returns the written word from the write data register, so
reference reads never wait. The server issues one read a cycle, round-robin
among the partitions' requests. A read issued before the write of its word
returns the old word.

Switch bound and check
~~~~~~~~~~~~~~~~~~~~~~

The dwell switch, from the synchronized hop event to the new context in use
with the old one written back, is budgeted for the farthest partition
(``u_carrier0`` and ``u_carrier3``, whose bus stages are the last of each
branch):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Hop scheduler register
     - 1
   * - Relay from the scheduler at the west end to the bus head at the middle
     - 1
   * - Bus head
     - 1
   * - Bus stages of the inner and then the outer partition
     - 2
   * - Partition input register, bank exchange and write-back of four words
       to both context SRAMs, to ``hop_done``
     - 8, or 12 with context commits every other cycle
   * - Total, against a limit of 22
     - 13, or 17

The switch keeps this bound only when the next dwell's banks are ready at the
hop. The tap bank is ready seven cycles after the announcement is taken or
after the write-back ends, whichever is later, or eleven with context commits
every other cycle (Context memory). Each
reference word takes about ten, since the request is registered at the
partition, passes two bus stages to the reference server and returns through
the same stages, and with the first request one cycle after the announcement
and one cycle to mark the bank valid the four words take at most 43 cycles.
Strobes are at least four ``clk_ref`` cycles apart, so synchronized hop events
are at least 51 ``clk_core`` cycles apart. A dwell's one announcement leaves
the scheduler three cycles after its hop's ``hop_event``, or four when a
configuration write holds the plan read, and takes the same path, so its
fetch ends 47 or 48 cycles after ``hop_event`` reached a partition, before
the next hop can, with three cycles left. Configuration writes never hold a
reference read (Plan and reference memories). This holds as long
as the hop before the dwell does not wait for its switch. While that hop
waits, the partition has no free bank and fetches the dwell's words after the
switch.

The partition's share of the bound is 17 cycles and the top's 5. The top's
assertion checks that ``hop_event`` reaches every partition within five
cycles of the synchronized event. The partition's check covers each hop
after the first since the partition's reset that finds no earlier hop
waiting and the old dwell's symbols finished or none received, and that,
if the check left out the hop before it, comes at least 38 cycles after the
last switch ended, other than a hop in the cycle in
which the datapath starts a dwell that is not idle, and fails if ``hop_done`` comes more
than 17 cycles after the hop. A hop in the cycle in which ``hop_done`` pulses
is left out, as one 0 cycles after that switch. The check puts no condition on the
banks or on the time of any announcement.

The requirements' bound is read as applying to these hops. The cases left
out, each for a reason that no announcement time causes, are:

* a hop that waits behind an earlier one or behind a dwell still being
  processed, whose switch waits for that work by design (interface manual,
  at most three waiting hops);
* a hop that comes less than 38 cycles after the switch of a hop that the
  check left out, since such a switch may end late, behind waiting hops or
  a dwell still being processed, and the idle bank is busy until its
  write-back ends, so the fetch for this hop can only start then (the fetch, exchange
  and write-back take 55 cycles after that write-back ends when context
  commits come every other cycle, and 55 less the 17-cycle share is 38);
* the first hop after a core reset, whose announcement the start-up procedure
  sends at the software's time, and which meets the bound under the start-up
  rule (interface manual, Address map).

The worst switch measured on the workload is 14 cycles, at the first hop of the workload, in ``u_carrier0`` (run 24) (``scripts/hop_latency.py``). With context packets rewriting the announced context across every hop, the bench's ``context_packet`` keeps each switch within the partition's share, and the context bench measures at most 10 cycles in the controller with commits every other cycle, against 6 without.

LLR flow control
~~~~~~~~~~~~~~~~

A partition sends beats while its registered ``llr_ready`` is high. The merge
FIFO of each partition raises ``llr_ready`` while it has at least as many free
entries as beats can arrive over the registered round trip (from the FIFO's
level through the return registers to the partition and back through the
forward registers). At the north pins a two-entry skid buffer lets
``llr_ready`` be registered without losing a beat.

Clocks, resets and test
-----------------------

``clk_core`` clocks everything but the strobe capture. ``clk_ref`` carries
only the hop strobe, and its one crossing is the two-flop synchronizer.

Each level synchronizes its reset pins with a three-stage synchronizer whose
output both asserts and releases on the clock. The reset therefore never
changes a register that feeds an SRAM input inside the macro's setup and hold
window. Reset lengths and effects are given in the interface manual.

Every register is a scan register. In ``shift`` both clocks run at 25 MHz,
``scan_en`` and ``scan_mode`` are 1, clock gates are transparent through
their test enable, and resets follow their pins, which are held high. The
``clk_ref`` registers join chain 0 behind a lockup latch. Clocks, resets,
``scan_en`` and ``scan_mode`` reach the partitions through buffers only.
The functional constraints hold both at 0 by case analysis, under which the
layout flow's timer gives their nets no wire and no slew, though their slew,
load and fanout limits hold in every mode. The flow therefore repairs those
nets with the case analysis lifted, after the tree is built (which moves the
clock gates to their registers) and after global routing.
Register groups with an enable are clock-gated, aiming at four fifths of all
registers behind a gate. SRAMs, clock gates, synchronizers and reset
synchronizers stand behind wrappers. SRAM BIST inputs are tied off and the
delay inputs (``A_DLY``, ``B_DLY``) are tied to 1. Writes are whole words, so
every write port's bit mask is tied high. Port A of the two-port SRAMs only
writes (its read enable is tied low), and port B only reads (its write enable
and bit mask are tied low).

Clock trees
~~~~~~~~~~~

The trees of both levels are built for a skew of at most 0.15 ns and a slew
of at most 0.22 ns at the slow corner, with no more than eight loads on a
clock net. At the top, a trunk of buffers runs along the south strip from the
west clock pin to the middle of the die, splits east and west, and ends in
one tap for each partition, every tap three stages behind the split. From
each tap a branch runs north through the channel west of its partition to a
buffer beside the partition's clock pin. The top's own registers hang on the
tap of their region in the south strip, or on a buffer at the branch's north
end where the region has registers in the north strip. The tree builder
grows the trees below these buffers and counts each partition's own clock
latency from its timing view, so the top's registers are clocked about when
the partitions' registers are.

The partition's SRAM clock pins are taken off the clock net while its tree is
built and are driven afterwards by branches of their own: a chain of buffers
from a net of the tree that no clock gate drives, to a buffer beside the pin.
The chain's length is fitted by measurement, so that each SRAM is clocked
0.5 ns ahead of the mean arrival at the registers at the slow corner, within
half the skew target. The lead follows from the SRAM's read path and input
hold, with the library figures below.

.. list-table:: SRAM clock lead
   :header-rows: 1

   * - Path
     - Corner
     - Budget
   * - Read: clock to ``A_DOUT`` 5.55 ns, wire 0.25 ns, capture register
       setup 0.37 ns, clock uncertainty 0.22 ns
     - slow
     - 6.39 ns of the 7.518 ns period, so the slack is 1.13 ns plus the lead
   * - Input hold: hold of ``A_ADDR`` up to 0.41 ns and clock uncertainty
       0.05 ns, against a register's clock to output of 0.19 ns and a
       shortest path of 0.10 ns
     - fast
     - the pin must be clocked at least 0.17 ns ahead of the registers
   * - Tree delay at the fast corner against the slow corner
     - both
     - about 0.4 (register mean 0.58 ns against 1.44 ns), so 0.17 ns at the
       fast corner is about 0.44 ns at the slow corner
   * - Input setup: a setup of the SRAM inputs of up to 0.85 ns, and write
       paths of up to 5.6 ns
     - slow
     - loses the lead

The lead is rounded up to 0.5 ns. The read path gains it and the SRAM inputs'
hold gains about 0.2 ns of it at the fast corner, while the write paths, which
had the most slack of the three, lose it. The SRAMs of the top sit on its
tree like registers, with no lead.

In the routed partition of run 24 the SRAMs are clocked 0.268 to 0.401 ns
ahead of the registers' mean at the slow corner and 0.125 to 0.163 ns at the
fast corner, on the hand-off parasitics (``make clock-report``), less than
the lead aimed at (in run 22 it was 0.573 to 0.681 ns and 0.247 to 0.262 ns).
The read and write paths and the SRAM inputs' hold meet sign-off's slack at
every corner (run 24). The partition's worst hold path ends at a data input
of the upper context SRAM, from the idle tap bank, at +0.065 ns at the fast
corner; the other figures were not extracted.

Sizes and margins
-----------------

Buffer
~~~~~~

The buffer holds the header until the replay has read it, plus the payload
that arrives meanwhile. With a 64-symbol header at 20 Msym/s the header pass
ends about 64 symbols after the header started (3.2 us). The replay then
frees the header's entries at 26.6 Msym/s while about 48 payload symbols
arrive at 20 Msym/s, so the use peaks at about 65 entries as the replay
starts, and stays below 112 (64 + 48) even if no entry were freed before
the replay ends. The backlog of about 48 symbols then drains at 6.6 Msym/s,
which takes about 970 cycles (7.3 us, about 146 symbol times). A dwell
therefore finishes before its hop only if its payload is at least four
header lengths (the minimum dwell).

LLR back-pressure stops payload slots only. Slots of the header pass and
the replay never wait for room in the output FIFO. At 20 Msym/s the 140
entries that stay free below the store limit of 252 even at 112 in use last
7.0 us of stall. A stall that ends too late in a dwell leaves a backlog that
delays the next dwell's switch but gives exact LLRs.

Memory timing
~~~~~~~~~~~~~

Every SRAM output is captured by a register with no logic in front, because
a read takes about 5.5 ns of the 7.518 ns period at the slow corner. The
context SRAMs are the exception: their words go through the idle tap bank's
input selection into the bank's registers, which the SRAM clock lead pays
for. SRAM
input hold reaches 1.05 ns at the slow corner and 0.41 ns at the fast
corner. The partition's SRAMs are clocked ahead of its registers for both
(Clock trees), and the flow repairs what hold remains.

Port budgets
~~~~~~~~~~~~

Sample input (3.4 ns external delay), LLR output (3.0 ns) and ``llr_ready``
(3.0 ns) leave about 4 ns inside, so these ports are registered at the pins.
Partition ports are registered inside the partition and driven by registers
next to its pins in the top, and long top wires are registered at least
every 1.4 mm.

Timing views
~~~~~~~~~~~~

Every timing step of the flow reads the views that sign-off reads: the flow
platform's cell Liberty at each corner, the kit's SRAM Liberty, and after the
late kit update the generated kit. The final layouts are extracted at each
corner as sign-off extracts them, from the kit's nominal rules with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
the final reports and the Liberty views of both levels are timed on those
parasitics. Only the repair during routing cannot follow: the router's
repair on extracted parasitics takes one rules file for both corners, so it
works on the nominal rules, and the final reports show what sign-off sees.
The flow's final slack and sign-off's agree within 2% of the period at both
levels, frozen and after the ECO (runs 7 and 10 of the run records).

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception in the constraints has its reason beside it. Those that touch
paths inside one clock rest on the following.

* ``scan_in`` and ``scan_out`` are not timed for setup in ``func``. A scan
  register takes its scan input only while ``scan_en`` is 1, and in
  functional operation ``scan_en`` is held at 0 (interface manual), which the
  constraints also state by case analysis and which every bench run drives.
  The ``shift`` mode times these paths at its own period. Hold stays checked
  in both modes.
* ``rst_core_n`` and ``rst_ref_n`` are bounded by a maximum delay to their
  synchronizers and have no hold check, because the synchronizer resolves the
  pin's timing and the bench tests each reset at every phase of the strobe
  crossing.
* The strobe level crosses from ``clk_ref`` to ``clk_core`` only through the
  two-flop synchronizer, with a maximum delay of 5 ns and no hold check. The
  only path from ``clk_core`` to ``clk_ref`` is the scan chain through the
  lockup latch, used in ``shift`` alone.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 1.5% for the partition
and 1.5% for the top, because their drops add.

Floorplan
---------

The outline is a 4:1 rectangle with the channelizer to the south and the FEC
decoder to the north. The four partitions stand in one row with 40 um
channels, a south strip carries the sample bus and the top's logic, and a
north strip carries the LLR merge. Samples enter on the south edge, LLRs leave
on the north edge, and clocks, strobe, resets and scan are on the west edge.

The plan's first estimate (16,000 cells of about 385,000 um2 per partition,
a 1,280 x 970 um partition and a 5,320 x 1,330 um die) placed the partition
at 59% utilization, so the outline was derived again from the first routed
partition:

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition cells after scan, tree and repair (31,600 instances)
     - 473,400 um2
   * - Partition macros (256x48 and two 256x64)
     - 257,200 um2
   * - Partition core at 52%
     - 1.405 mm2
   * - Partition width less height, from the 4:1 die below
     - 310 um
   * - Partition die
     - 1,360 x 1,050 um (core 1,356.5 x 1,043.3 um, 51.6%)
   * - South strip, north strip, end margins, channels
     - 220 um, 140 um, 60 um west and 20 um east, 40 um
   * - Top die, 4:1
     - 5,640 x 1,410 um (60 + 4 x 1,360 + 3 x 40 + 20 by 220 + 1,050 + 140)

The die is an exact 4:1 rectangle when ``4 Wp + 200 = 4 (Hp + 360)``, so the
partition's width exceeds its height by 310 um.

Planned size
~~~~~~~~~~~~

The partition synthesizes to 24,915 cells
(607,858 um2 with its SRAMs)
against the plan's estimate of 16,000 cells, and the top's own logic to
4,759 cells against an estimate of 12,000.
``FFE_TAPS`` is 6, the smallest accepted value. In release 1.0 it moved the
count least (about 28,600 cells at 8 taps and 32,900 at 12), and later RTL
was not synthesized at other tap counts. Nothing is padded or left out to
meet the estimates.

The tables below give each unit's cells and area at synthesis, with
registers, combinational cells, clock gates and SRAMs apart. They come from a
second synthesis that keeps every module border (``make unit-size``), so
each cell stays in the module that holds it in the RTL. That run has about
3% more cells and 1% more area than the flat synthesis that the layout
takes, and each table ends with both totals. A derivative can be sized from
these rows.

The units that exceed the plan are large for these reasons:

* ``u_context`` holds the two 256x64 context SRAMs (75% of its area) and,
  as registers, the live and idle tap banks of 280 bits each (six
  feedforward and four feedback taps of 24 bits, 16 bits of phase and
  24 bits of frequency), with the staging word and the settings entries:
  741 registers.
* ``u_ffe`` issues six taps over the five cycles of a symbol, so it has
  two lanes of four 12 x 8 bit multipliers with wide operand selection,
  one sample window of six symbols and a copy of the two preload symbols
  (256 registers). Up to 10 taps keep two lanes, and 11 or 12 taps need a
  third lane. Each tap also adds 48 registers to the context banks.
* ``u_dfe`` has four 12 x 10 bit multipliers, registered complex sums, two
  25-bit accumulators and a five-deep history of 5-bit point codes.
* ``u_lms`` is mostly combinational: two 13 x 9 bit multipliers rotate the
  error back by the phasor over two cycles, and the sign-LMS steps
  saturate 12-bit taps for two feedforward lanes and one feedback tap.
* ``u_demapper`` forms eight candidate metrics for one label bit a cycle,
  from the soft symbol and four shared sums of its components.
* ``u_derotator`` has four 12 x 9 bit multipliers and two 22-bit sums.
* ``u_refs`` keeps the reference words in registers.
* At the top, ``u_llr_merge`` holds four FIFOs of eight 42-bit entries as
  registers (1,344 of its 1,484), and ``u_smp_distribute`` 420 pipeline
  registers that carry samples, configuration and reference words to the
  partitions. The plan's estimate for the top assumed more logic around
  the scheduler and reference server, which are small beside their
  two-port SRAMs (96,267 um2 each).

.. include:: unit_size.rst

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 8b4b250, after the first pass of both levels
to GDS and a whole sign-off run of each. The outline above is fixed from then
on and is never grown: the partition die is 1,360 x 1,050 um and the top die
5,640 x 1,410 um, and both stand as goals in the sign-off configurations
together with the partition's 52% utilization. An RTL change after the
freeze needs a reason from a report, a review or a failing test, which the
change names, and the coverage check runs in CI. The late kit update is
taken as an ECO on the frozen databases, which make rebuilds from the frozen
RTL and scripts.

Release 1.1 freezes the partition's RTL again as of commit 3cb168c, with
run 7's ECO bound as the reason: no allowed ECO on the release 1.0 partition
could go below 56.48% utilization (Area recovery). The outline, edges and
pins are those of release 1.0, and the top's RTL is unchanged. Release 1.0
still builds from its own commit.

Release 1.3 freezes the RTL of both levels again as of commit 7bb995e, with
the power breakdown of run 13 and the plan's review as its reasons (Power at
the workload). The outline, edges and pins do not change. Besides the clock
gates of the plan, two changes came from the first layouts of the gated RTL.
The DFE's product operand holds the decoded point (20 bits) in place of its
5-bit code, because decode and multiply in one cycle had become the
partition's worst path after the kit update's replacements (-0.565 ns at the
flow's last report). The control gates added for power are open while the
core reset is low, because a simulation that starts with the reset already
low would otherwise keep random values in registers that the gates hold
(the top's mutant run from a random start did, in a loss counter). In silicon
the asynchronous reset clears them by level in either case.

Release 2.0 freezes the RTL of both
levels again as of commit 286dcb3, with the
same outline, edges and pins. It holds the plan hold (Plan hold), the gap
erasure and the loss record (Lost symbols), the announcement rule
(Announcements), the zero fields of an absent symbol (Demapper), the LMS
step's rounding (LMS), the two-port plan and reference SRAMs (Plan and
reference memories) and the switch check (Switch bound and check). Each
change names its reason in its commit.

Release 2.1 changes the partition's context controller and tap banks, so
that configuration commits of context words never restart a prefetch or
hold a dwell switch (Context memory), and the partition's switch check
(Switch bound and check). The outline, edges and pins do not change, and
both levels are laid out again from the RTL.

In each partition the buffer SRAM sits at the south-west corner with its pins
facing north. The two context SRAMs are stacked at the north-east corner with
their pins facing south and a channel of about 100 um between them, because
the upper SRAM's 140 live nets leave through that channel's west mouth. Sample,
configuration, hop and reference pins lie on the south edge east of the
buffer SRAM, and LLR pins on the north edge west of the context SRAMs, so data
flows from south to north through the middle of the partition.

At the top, the plan SRAM and the hop scheduler sit at the west end of the
south strip beside the strobe synchronizer. The sample pins, ingress,
configuration decoder, reference server and reference SRAM sit at the middle
of the south strip, and the LLR pins and the merge at the middle of the north
strip. Both two-port SRAMs (702.83 x 136.97 um) lie along the south edge of
the core in MX orientation, with their pins facing north into the 220 um
strip. The block holds 14 SRAMs, three in each partition and two at the
top.

.. figure:: images/carrier_demod.png

   The partition's final placement by unit, with its SRAMs, pins and spare
   clusters (run 24).

.. figure:: images/numfor_demod.png

   The top, with the four partitions, its strips, its SRAMs and its spare
   clusters (run 24).

.. figure:: images/carrier_demod_congestion.png

   The partition's routing congestion at global route (run 24).

The supply grids of both levels are drawn apart in
``images/carrier_demod_grid.png`` and ``images/numfor_demod_grid.png``.

Partition signals use Metal1 to Metal5, with a grid of Metal1 rails, Metal5
straps and TopMetal1 straps and supply pins on TopMetal1. Metal5 straps cross
the SRAMs' Metal4 supply pins. Top signals use up to TopMetal1, only in the
strips and channels, with a grid on TopMetal1 and TopMetal2.

Fill cells alone close the rows, since the kit's decap cells break rule M1.b
beside some wires. The partition's rows are filled whole. The top's strips
are rows of up to 5,640 um in which its logic takes a small share of the
length, so the top keeps fill only where it holds logic: the die is cut into
columns of 20 sites (9.6 um), aligned in every row, and the fill of each
column that holds no other cell in a row is left out of that row
(``flow/lib/fill.tcl``, at the final stage and after the ECO). Every cell of
the kit carries its own well and substrate ties, so an empty stretch of row
needs no fill. With the columns aligned, the wells of two abutting rows end
at the same x or run on past it, so no NWell notch below the 0.62 um of rule
NW.b is left; a ``fill_2`` across a column edge gives way to the ``fill_1``
on the kept side. Filled whole, the top held 448,571 fill cells, and two
parts of the kit's DRC deck (its front-end and latch-up rules, which run
flat on one thread) had not ended after more than four hours on it (run 3
of the run records); the final stage now keeps 29,856 of them, and the
sign-off command's DRC of the top takes about eight minutes (run 5).

Late kit update
---------------

After both levels had passed sign-off, the kit owner banned the drive-1
and-or and or-and cells with their inverting forms and the two slowest delay
cells, and raised the unit capacitance of Metal1 to Metal5 by 10% in both the
router's RC values and the extraction rules. TopMetal1 and TopMetal2 are
unchanged. The update is built at build time from the installed kit and flow
platform by ``scripts/kit_update.py`` into ``build/kit``, and checked against
them by ``scripts/kit_check.py``.

.. list-table:: Update
   :header-rows: 1

   * - Item
     - Change
   * - Banned logic cells
     - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_a221oi_1``, ``sg13g2_o21ai_1``, marked ``dont_use`` in each
       corner's Liberty
   * - Banned delay cells
     - ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, chosen from the
       slow corner's delays at the middle of the table (0.585, 0.673 and
       0.995 ns for sd1, sd2 and sd3)
   * - Capacitance
     - Metal1 to Metal5 area and edge capacitance in the technology LEF, the
       layer and wire values of the RC settings, and the coupling and
       fringe columns of the Metal 1 to Metal 5 extraction tables, each
       times 1.1

The update is taken as an ECO on the frozen routed database of each level,
which make rebuilds from the frozen RTL and scripts. The ECO needs no RTL or
testbench change. The frozen layout is read as DEF with the updated LEF, so
the database takes the new layers, and every banned instance is replaced:

.. list-table:: Replacements
   :header-rows: 1

   * - Banned cell
     - Replacement
   * - ``a21o_1``, ``a21oi_1``
     - the drive-2 cell of the same function, in place
   * - ``o21ai_1``
     - ``or2_1`` of A1 and A2, into ``nand2_1`` with B1
   * - ``a22oi_1``
     - ``and2_1`` of B1 and B2, into ``a21oi_2`` with A1 and A2
   * - ``a221oi_1``
     - ``a21o_2`` of B1, B2 and C1, into ``a21oi_2`` with A1 and A2
   * - ``dlygate4sd2_1``
     - ``dlygate4sd1_1`` and ``buf_1`` in series
   * - ``dlygate4sd3_1``
     - three ``dlygate4sd1_1`` in series

The current freeze comes after the update was announced. Its partition is
synthesized and repaired without ``sg13g2_a22oi_1``, whose replacement costs
the ECO the most area (12.7 um2 each). With the full library the frozen
partition held 3,218 of them, and ``make eco-bound`` showed that no allowed
ECO on it could reach the 52% target (at least 52.017%, run 20). Without
them the frozen partition fills 48.10% of its core, the bound falls to
50.80%, and the ECO reaches 51.51% (run 20). The top keeps the full library.

The pair of an ``a22oi_1`` or ``a221oi_1`` with the lower setup slack is
taken as its A pair, which stays on the direct path. Every other cell is
locked while the new cells are legalized, only the new cells may then be
resized for setup, and only the nets that they touch are routed again. The
top's ECO places the partition's ECO views. Each level's ECO is signed off by
its own configuration (``signoff/carrier_demod_eco.toml``,
``signoff/numfor_demod_eco.toml``), with the same limits, the updated kit,
and a frozen table that keeps ports, pins, pin order, outline and the clock
tree. ``scripts/banned_cells.py`` shows that no banned cell is left in either
netlist, and ``scripts/eco_changes.py`` counts the instances changed beyond
the replacements against 4% of each level's placed instances.

Area recovery
-------------

Release 1.0 takes the kit update as an ECO on a partition that fills 51.40%
of its core, and no allowed ECO on that database meets the 52% target
(bound 56.48%, run 7). Release 1.1 recovers area in the partition's RTL and
flow, freezes it again in the same outline and takes the ECO on the new
databases. The top's RTL does not change.

Budget
~~~~~~

The core of 1,415,190 um2 holds at 52% 735,900 um2 of cells and macros. The
three SRAMs take 257,211 um2, so at most 478,700 um2 of standard cells may
stand after the ECO, and 464,500 um2 at 51%, which leaves the ECO's own
repair some room. Run 7's frozen partition placed 469,730 um2 of standard
cells, and its ECO added 81,400 um2 (17%), almost all of it in the
replacements of 9,363 banned cells. A replacement costs the ECO 12.7 um2 for
an ``a22oi_1``, 7.3 um2 for an ``o21ai_1`` and 5.4 um2 for an ``a21oi_1``
(``make eco-bound``). The frozen partition therefore has to come to about
400,000 um2, or to fewer banned cells in proportion. A register costs about
66 um2 placed (the scan flip-flop, 63.5 um2, and its share of the clock
tree), and an ``a22oi_1`` 10.8 um2 frozen and 12.7 um2 more after the ECO.

.. list-table:: Run 7's partition by kind of cell (placed, standard cells)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Scan flip-flops
     - 3,292
     - 209,213
   * - Logic, with 647 tie cells (4,696 um2)
     - 21,202
     - 209,817
   * - Buffers and inverters of synthesis and repair
     - 6,134
     - 40,921
   * - Clock tree and clock gates
     - 749
     - 9,065
   * - Antenna diodes
     - 131
     - 713
   * - All
     - 31,508
     - 469,729

Changes
~~~~~~~

Each candidate was checked against the RTL and the synthesis report of each
unit. The function, the ports, ``FFE_TAPS`` and the names that the
specification's limits use do not change. The savings below are at
synthesis, from ``make unit-size`` on the release 1.0 and 1.1 RTL. They
include the change of the synthesis goal, which applies to every unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Registers
     - Area (um2)
   * - ``u_lms``
     - The back-rotated error is used only for its two signs, once a
       symbol. Two multipliers, shared over c3 and c4, form the real
       part's sign at the end of c3 and the imaginary part's at the end of
       c4, in place of four multipliers in c3. The tap steps negate the sum
       and difference of the two inputs in place of four terms.
     - 4 to 5
     - 35,843 to 25,440
   * - ``u_ffe``
     - Each lane registers its complex product in place of four real
       products. One sample window, which shifts through the whole dwell,
       with a copy of the two preload symbols, in place of the header and
       replay windows (Slot schedule).
     - 705 to 500
     - 81,261 to 66,351
   * - ``u_demapper``
     - The multiples of the soft symbol are formed in the cycle that uses
       them in place of being registered. The diagonal candidates take
       their terms from four shared sums of the components, and the 16-bit
       metrics and minima replace 18-bit ones, since the soft symbol stays
       within 256.
     - 230 to 118
     - 43,764 to 26,374
   * - ``u_dfe``
     - The multiply-accumulate registers its complex sums in place of four
       products. The decision history and the product operand hold 5-bit
       point codes (sign bits and one of seven shapes, which cover every
       point of every modulation and zero), decoded at the multipliers and
       at the update lane.
     - 315 to 183
     - 41,220 to 31,366
   * - ``u_context``
     - The idle tap bank takes prefetch words straight from the context
       SRAMs, one cycle earlier, in place of a capture register stage.
       Reads, arbitration with configuration commits and the valid bit
       keep their cycles.
     - 855 to 741
     - 254,438 to 248,878
   * - ``u_pack``
     - An output FIFO of two beats in place of four. At most one beat can
       reach the packer after the last slot that saw room, so two never
       overflow, and an assertion checks it.
     - 241 to 154
     - 14,391 to 9,397
   * - Synthesis
     - High effort with area as the goal beside the clock
     - none
     - about 1% of the logic
   * - ECO
     - Frozen cells on paths that still miss 0.2 ns of setup after the
       replacements are sized may be sized too, within the 4%.
     - none
     - none

The partition's flat synthesis falls from 27,576 cells, 3,292 registers and
649,707 um2 to 23,453 cells, 2,641 registers and 584,353 um2, and its
banned-family cells from 9,222 to 8,457.

Candidates left as they are:

* ``u_refs`` keeps two banks of four reference words, because the next
  dwell's words arrive while the live dwell's header pass and replay still
  read theirs. The partition has no spare SRAM port for them.
* ``u_context`` exchanges its two tap banks in one cycle at the dwell
  switch. With one bank the switch would write the old context back and read
  the new one in series, which adds at least nine cycles to the measured 14
  and breaks the partition's share of 17 cycles.
* Three complex multipliers in place of four in an FFE lane came out larger
  at synthesis (pre-adders of 13 and 9 bits), and were not taken.
* The buffer trees of the scan enable and of the reset follow from the
  Liberty fanout limit of 8 and stay. The tie cells stay too: the router's
  repair places one beside each tied pin whatever the flow asks.

Slot schedule
~~~~~~~~~~~~~

The recurrence keeps its five cycles, so one symbol per slot and 26.6 Msym/s
stay. A started slot runs c0 to c4 without a stop, and waits fall between
slots, when no cycle of the slot is active. Only work outside the recurrence
moves:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Recurrence (unchanged)
     - LMS back-rotation
     - FFE (six taps)
     - DFE
   * - c0
     - derotation
     - none
     - product of taps 4 and 5 registered, product of taps 2 and 3 added
     - tap 3 issued, feedback saturated and registered
   * - c1
     - feedback subtraction, slicing
     - none
     - product of taps 4 and 5 added
     - tap 4 issued; accumulator starts from 512
   * - c2
     - phase detection, error registered
     - none
     - taps 0 and 1 issued
     - tap 1 issued
   * - c3
     - loop filter
     - real part ``eI C - eQ S``, its sign registered
     - taps 2 and 3 issued, product of taps 0 and 1 registered
     - none
   * - c4
     - NCO lookup, phasor registered
     - imaginary part ``eQ C + eI S``, its sign registered
     - taps 4 and 5 issued, product of taps 2 and 3 registered; the
       accumulator starts from 128 with the product of taps 0 and 1; the
       output of the symbol issued in the previous slot saturated and
       registered
     - tap 2 issued

Each FFE lane registers its complex product the cycle after the issue, in
place of four real products, and the accumulator adds it the cycle after
that. The DFE registers its complex sums likewise. The LMS reads the error
register, loaded at the end of c2, and the phasor register, loaded at the
end of c4, in c3 and c4 of a running slot, when both hold symbol ``n``'s
values. Both load points are therefore fixed: a move of work inside the
recurrence must keep them, or move the LMS's reads with them. The FFE takes
both signs at the end of the next slot's c1, as before, and applies the
update only for a valid symbol that is not erased, so the last update of a
dwell commits as in release 1.0 and the dwell switch is unchanged.

The FFE keeps one sample window, which shifts through the whole dwell. At
the start of the replay the header's last symbols stay in the window's older
half, where the updates behind the recurrence still find them, and the two
preload symbols of the replay come from a copy taken in the header pass,
because the buffer serves them only once. No slot waits for this. Tap
registers, LLRs, back-pressure, the header replay and the behaviour under
reset are the same as in release 1.0, cycle for cycle at the ports.

Spare cells
-----------

Both levels hold spare cells, placed before their layouts are frozen, so
that a functional change found after the base layers are made can be taken
in metal alone. The spares are placed by ``flow/lib/spares.tcl`` in
the placement stage, after timed global placement and before repair and
legalization. The core is cut into a grid of regions, and each region that
holds enough placed standard cells gets one cluster at the centroid of those
cells. A cluster therefore stands among the logic that it may have to mend,
and none stands over an SRAM or, at the top, over a partition.

.. list-table:: Spare grid
   :header-rows: 1

   * - Level
     - Grid
     - Region
     - Least cells for a cluster
     - Clusters
   * - ``carrier_demod``
     - 4 x 4 over the core
     - about 340 x 260 um
     - 200
     - 14
   * - ``numfor_demod``
     - 12 x 3 over the core
     - about 470 x 470 um
     - 100
     - 15, in the south and the north strip

Mix
~~~

The mix follows the fixes that a late change most often needs. A condition
with an inverted or missing term takes an inverter and a two-input gate, or
an and-or. A changed constant in a word changes one gate for each bit that
differs, so a cluster holds three AND gates, which reach every bit of a
5-bit field from two clusters. A new state bit takes a flip-flop, a
multiplexer for its load enable, and an XOR for a toggle or a compare. Every
cell comes from a family that the kit update keeps: the and-or is the
drive-2 ``a21oi_2``, and no delay cell is used.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 14.5
   * - ``sg13g2_nand2_2``
     - 2
     - 21.8
   * - ``sg13g2_nor2_2``
     - 2
     - 21.8
   * - ``sg13g2_and2_2``
     - 3
     - 32.7
   * - ``sg13g2_or2_2``
     - 1
     - 10.9
   * - ``sg13g2_a21oi_2``
     - 1
     - 14.5
   * - ``sg13g2_mux2_2``
     - 1
     - 20.0
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.5
   * - ``sg13g2_tiehi``
     - 1
     - 7.3
   * - ``sg13g2_tielo``
     - 4
     - 29.0
   * - All
     - 19
     - 250.4

Every gate input of an unused spare is tied low, and so is the flip-flop's
data. The 27 tied inputs of a cluster share four tie-low cells, of at most
eight loads each, which is the Liberty's default fanout that the
specification's limits follow; the tie-high cell drives nothing and stands by
for a fix that needs a constant one. Outputs are left open, except the
flip-flop's, which is on its chain. Spare gates, tie cells and tie nets are
marked ``dont_touch`` from the placement stage on, in the tree, routing and
kit-update stages too, so that no repair sizes, buffers or removes them. The
flip-flops stay free while the tree is built, because a ``dont_touch``
register stops the tree builder. Cells are named ``spare_NN_KIND_I``, the
tie-low cells ``spare_NN_tielo``, ``spare_NN_tielo_2`` to ``_4`` with nets
``spare_NN_low`` and ``spare_NN_low_2`` to ``_4``, and the tie-high net
``spare_NN_high``.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is connected to every tree at placement, so that using it
adds no load to a tree that is built to the fanout limit, and a metal-only
change cannot add a buffer. Its clock pin joins ``clk_core`` before the tree
is built, so the tree drives it like any other ungated register. It is
stitched into the nearest chain just before the nearest register of that
chain on ``clk_core`` that is not a later synchronizer stage: its scan input
takes that register's old scan input, and that register's scan input takes
its output, over a net named ``scan_link_spare_NN_sdfrbpq_1``. Its scan
enable joins that register's branch of the scan-enable tree, and its reset
the branch of the nearest register whose reset comes from the level's
synchronized core reset. Repair then builds both trees with the spares on
them, within eight loads a branch. Only its data is tied low.

Full scan therefore holds with every spare flip-flop, used or unused: an
unused one shifts like any other register and captures 0. A fix that uses
one moves only its D to the new logic and adds its Q's new loads; its clock,
reset, scan enable and chain stay. ``scripts/scan_shift.py`` and
``scripts/check_floorplan.tcl`` want every register on a chain, spares too,
and fail on one that is not. The spare flip-flops count as ungated registers
in the gating share. A change that needs a new state bit takes the nearest
unused spare flip-flop.

Reach
~~~~~

A spare that mends a path adds the wire to it and back. At the slow corner
a drive-2 AND gate adds about 2.2 ns per pF of load, and a drive-1 gate
about twice that. With the kit update's 0.19 fF/um on Metal2 to Metal5, a
spare 100 um (x plus y) from the centre of its pins adds about 0.05 ns on
its output and up to 0.08 ns on the net that feeds it, and the wire's own
RC is small below 500 um. In the partition's 4 x 4 grid no placed cell is
more than about 300 um (x plus y) from a cluster, which costs up to 0.4 ns.
These costs hold for the AND, OR and multiplexer spares. A NOR or and-or
spare adds about twice as much, and the XOR four times, so a fix is timed on
its own netlist at sign-off parasitics and takes a spare closer to the path,
or a cell of the path's own cone that the fix frees, where the slack is
short. Regions that hold few cells get no cluster: the channel between the
context SRAMs is up to about 480 um from the nearest cluster, so a fix
there costs up to 0.65 ns.

Area
~~~~

The spares enter the frozen layout, so the partition's 52% after the kit
update counts them. Run 10 left 11,600 um2 of room under 52% after the ECO
(51.18% of the 1,415,190 um2 core). A cluster takes 250.4 um2, so 14
clusters take 3,506 um2 (0.25% of the partition's core). The top has no
utilization target. The layout around them is placed, repaired
and routed again, so the whole step is larger than the clusters alone: in
run 12, with clusters of 228.6 um2 and one tie-low cell each, the frozen
partition grew by 0.43 points and its ECO by 0.31 points, and 7,200 um2 of
room was left under 52% after the ECO. Run 13's figures, with the four
tie-low cells and the stitched flip-flops, are in the table.

.. list-table:: Partition utilization
   :header-rows: 1

   * - Layout
     - Release 1.1 (run 10)
     - Run 12 (one tie-low cell a cluster)
     - Release 1.2 (run 13)
     - Run 14
     - Release 1.3 (run 15)
     - Release 1.4 (run 17)
     - Release 2.0 (run 22)
     - Release 2.1 (run 24)
   * - Frozen
     - 45.96%
     - 46.39%
     - 46.33%
     - 46.84%
     - 46.84%
     - 46.84%
     - 48.10%
     - 48.25%
   * - After the kit update
     - 51.18%
     - 51.49%
     - 51.53%
     - 51.97%
     - 51.98%
     - 51.98%
     - 51.51%
     - 51.84%

The figures are sign-off's, from the runs named.

Release 1.3's clock gates and their enables, the DFE's wider operand and the
repair around them grew the frozen partition by 0.51 points, more than run
13's 0.47 points of room under 52% after the kit update. The kit update's
ECO therefore recovers area within its change budget: it removes repair
buffers of up to four loads within 80 um that keep 0.45 ns of setup slack,
without taking a driver over eight loads, and sizes frozen cells down while
every path keeps 0.2 ns at the flow's slow corner. Cells between an SRAM
output and the next register keep their size, because the flow reads those
read paths about 0.2 ns better than sign-off.
In run 14 the ECO reached 51.97% at +0.046 ns, but changed 4.03% of the
frozen placed instances beyond the replacements, over the target of under
4%, because legalization around the new cells moves more than the share
that the recovery counts. The share is now 3.5%: in run 15 the ECO changed
3.823% (1,075 of 28,118 instances: 546 removed, 270 resized, 259 moved) at
51.98% and +0.058 ns, signed off.

Power at the workload
---------------------

Sign-off measures power on the testbench's sustained workload (the bench's
``workload`` test on the ``workload`` case), simulated on the final netlist
without cell delays, at the typical corner (1.2 V, 25 C) with its extracted
parasitics and ``clk_core`` at 7.518 ns. Glitches are not counted. The
workload runs all four carriers at once over six dwells. Each carrier runs
QPSK, 8PSK and 16APSK twice on three contexts of its own, with headers of
64, 48, 32 and 40 symbols and payloads of four to six header lengths, at
20.25 Msym/s a carrier. It sends 6,782 symbol beats and 123.1 us long
(16,374 core cycles). The partition's figure is that of ``u_carrier0`` in
this run, and the top's counts each partition copy at the partition's own
figure. The figures below are fixed to this workload and period, so that
releases compare.

Breakdown
~~~~~~~~~

Release 1.2 (run 13) drew 15.30 mW in the frozen partition and 17.13 mW
after the kit update, and 66.92 and 74.45 mW in the top. The tables by class
and by unit are generated from run 13's reports by
``scripts/power_breakdown.py`` (Power tables).

Most of the partition's power is clock power in registers. A register of
``sg13g2_sdfrbpq_1`` draws about 5.6 uW at the typical corner from its clock
pin alone when it is clocked every cycle, whether its data changes or not,
and 2,655 registers drew 6.20 mW. Of these, 218 were clocked every cycle
although their data changed in fewer than one cycle in fifty (the control
registers of the context controller, reference client, buffer, configuration
registers and sequencer, 1.18 mW), and 422 were clocked in all five slots of
a symbol by the datapath's pipeline gates although three to four of the slots
carry work (FFE, DFE and demapper, 2.89 mW). The SRAMs drew 1.69 mW, almost
all in the buffer SRAM, which is enabled only in cycles with an access
(30%: a write for each sample beat and a read for each symbol). The clock
tree drew 1.96 mW and the combinational logic 5.21 mW.

The kit update adds 1.83 mW to the partition. Its replacements of the banned
and-or cells (8,457 of them in release 1.1) by pairs of simple gates switch
more capacitance, and Metal1 to Metal5 carry 10% more of it.

At the top's own logic (5.73 mW in run 13) the clock tree drew about 2 mW,
because its trunk and branches span the die to the four partitions' clock
pins, and 176 ungated control registers of the LLR merge, sample
distribution, hop scheduler, reference server and configuration decoder
drew 0.97 mW.

Recovery plan
~~~~~~~~~~~~~

The targets are 10% below run 13 at every configuration, on the same
workload and period: the partition at most 13.77 mW frozen and 15.41 mW
after the kit update, and the top at most 60.2 mW frozen and 67.0 mW after
the kit update. They stand as goals on ``power_mw`` in each sign-off
configuration. Because the top counts four
copies, the partition must come down by more than 10%, about 1.6 mW frozen
and 1.9 mW after the kit update, unless the top's own logic comes down too.

Each change puts registers that hold their value behind a clock gate whose
enable is true in every cycle in which any of them can change. No cycle,
slot or SRAM access moves. A control register keeps exactly the value that it
had in release 1.2 in every cycle, so its enable is derived from the
register's own next state and not from a list of events, and
``tests/gating/gating_proof.py`` proves each changed control module equal to
its release 1.2 version, register by register. A datapath register keeps its
value in every cycle in which it is captured or added unmasked, and in its
idle slots it may hold a stale operand or product in place of zero. The
datapath's valid flags are clocked by the slot's own pipeline gate, so they
hold through the waits between slots. The throughput, the five-cycle
recurrence and the dwell switch do not change. Valid bits, one-cycle pulses
and the registers at the ports stay ungated where their enable would be the
register itself.

.. list-table:: Recovery plan (savings at the typical corner on the workload)
   :header-rows: 1

   * - Cause
     - Change
     - Expected saving
     - Area
     - Timing
   * - FFE lanes: with six taps on two lanes, each lane holds a tap in three
       of the five slots, and its operand and product registers loaded zero
       in the other two (214 registers, 1.45 mW)
     - Operand registers load only in a slot with a tap, product registers
       one slot later, from a valid flag for each lane, and the accumulator
       takes a lane's product only while its flag is set
     - 0.6 mW in the registers and more in the multipliers, whose inputs no
       longer return to zero
     - five clock gates, four flags and masks of 52 bits, about 700 um2
     - one AND level on the accumulator's inputs
   * - DFE: the multiply-accumulate (125 registers) loads in all five slots
       and has four taps
     - Operands load in the four issue slots, products skip phase 4 and the
       accumulator phase 0, where it added zero, each stage on a gate of its
       own
     - 0.2 mW
     - three clock gates, about 80 um2
     - none
   * - Demapper: 81 pipeline registers load in all five slots, although a
       modulation has two to four label bits and phase 2 repeats bit 0
     - Pair minima load only for a present bit outside phase 2, and their
       difference one slot later from the minima's present flag; the present
       flags still load every slot
     - 0.2 mW
     - two clock gates, about 60 um2
     - none
   * - Context controller and reference client: 93 control registers
       clocked every cycle, changed only around hop events, fetches and
       write-backs
     - clock gates enabled by those events and the controller's busy flags
     - 0.45 mW
     - a few gates and their enables, under 400 um2
     - the enable paths into the gates' latches
   * - Buffer, configuration registers and sequencer: 125 control registers
       clocked every cycle (pointers, counters, markers and settings)
     - clock gates enabled by the write, read, hand-over and configuration
       strobes
     - 0.6 mW
     - under 500 um2
     - the enable paths into the gates' latches
   * - Top's own control registers (176)
     - the same, by the merge's pushes and pops, the distribution's beats,
       the scheduler's reads and configuration writes
     - 0.8 mW at the top
     - under 600 um2 of the top
     - the enable paths into the gates' latches

The RTL of both levels is frozen again for this release (RTL freeze), and
the spares and the kit update's ECO are taken again on the new
frozen databases by their scripts. The partition should then draw about 13.1 mW frozen and 14.9 mW after the kit
update, and the top about 57 mW and 65 mW. The area cost, about 1,700 um2,
is 0.12 points of the partition's core against the 6,600 um2 left under 52%
after the kit update in run 13. A register behind a gate is as fast as
before, and a gate's enable must arrive one latch setup before the clock's
rising edge, so the enables use the signals that the registers' own next
state already uses.

Left as they are:

* The buffer SRAM is enabled only for an access. A bypass of the SRAM for
  payload symbols that the datapath takes at once would save up to about
  1.4 mW, but it changes the buffer's access schedule and the header
  replay, so it is not part of this release.
* The clock tree is built to the skew target of 0.15 ns and the fanout limit
  of eight, and its root and trunk buffers carry the whole partition. Fewer
  ungated registers lighten the tree's leaves without a change to it.
* The spare flip-flops (one in each cluster) stay on the ungated clock, so
  that a fix that uses one needs no gate (about 0.08 mW in each partition).
* The kit update's replacements are made as before, since the ECO must
  stay under 4% of changed instances beyond them.

Results
~~~~~~~

Run 14 measured the configurations below on the same workload and period as
run 13 (Record of runs), and run 15, the whole clean run of release 1.3, again
after the flow's repair of the case-held scan nets.

.. list-table:: Power against the targets (mW)
   :header-rows: 1

   * - Configuration
     - Run 13
     - Target
     - Run 14
     - Run 15 (release 1.3)
     - Change, run 13 to run 15
     - Run 17 (release 1.4)
     - Run 22 (release 2.0)
     - Run 24 (release 2.1)
   * - ``carrier_demod``
     - 15.30
     - 13.77
     - 13.15
     - 13.15
     - -14.1%
     - 13.15
     - 13.34
     - 13.26
   * - ``carrier_demod_eco``
     - 17.13
     - 15.41
     - 14.77
     - 14.79
     - -13.7%
     - 14.79
     - 14.60
     - 14.53
   * - ``numfor_demod``
     - 66.92
     - 60.2
     - 57.37
     - 57.31
     - -14.4%
     - 57.31
     - 58.54
     - 58.10
   * - ``numfor_demod_eco``
     - 74.45
     - 67.0
     - 64.09
     - 64.08
     - -13.9%
     - 64.08
     - 63.76
     - 63.39

.. list-table:: Saving of each change in the frozen partition against its estimate (mW, run 13 to run 14, by unit from the power tables)
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
   * - FFE lanes (``u_ffe``)
     - 0.6 and more
     - 0.53
   * - DFE multiply-accumulate (``u_dfe``)
     - 0.2
     - 0.09, after 15 more operand registers for the decoded point
   * - Demapper pipeline (``u_demapper``)
     - 0.2
     - 0.21
   * - Context controller and reference client (``u_context``, ``u_refs``)
     - 0.45
     - 0.42
   * - Buffer, configuration registers and sequencer (``u_buffer``,
       ``u_regs``, ``u_sequencer``)
     - 0.6
     - 0.51
   * - Clock tree, whose leaves toggle less
     - not estimated
     - 0.39
   * - Whole partition
     - 2.2
     - 2.15 (15.30 to 13.15)

The clock gates themselves draw 0.08 mW more. After the kit update the
partition saves 2.35 mW (17.13 to 14.77), because fewer toggling gates also
carry the replacements' extra capacitance.

Power tables
~~~~~~~~~~~~

The tables below are generated by ``scripts/power_breakdown.py`` from the
sign-off reports of run 13 (release 1.2), run 14 and run 15 (release 1.3), for the
partition and the top, frozen and after the kit update. The top's tables
hold its own cells, and its total adds each partition copy at the
partition's figure.

.. include:: power_r13.rst

.. include:: power_r14.rst

.. include:: power_r15.rst
