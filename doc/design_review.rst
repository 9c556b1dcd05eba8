Design review
=============

The plan was reviewed twice before design work, by readers who had no part
in it and were given only the requirements and the plan. Each row gives a
failing case that they worked through, its severity, the fix now in the
specification, and the bench run or script that covers it. Bench runs are
named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 128 to 200-symbol dwell with a 64-symbol header still holds 19 to
       43 old symbols at its hop, because the backlog drains at only
       6.6 Msym/s. Switching at once demodulates them with the new context,
       waiting breaks the bound, and repeated short dwells overflow the
       buffer.
     - high
     - Minimum dwell (payload at least four header lengths). The switch
       waits until the old dwell's last symbol has left the recurrence. The
       22-cycle bound applies to hops with no old symbol left.
     - ``dwell_length`` (minimum dwell, short dwell with exact LLRs,
       stalls ending 2 to 64 cycles before a hop)
   * - R2
     - The hop reached the four partitions at different cycles while beats
       reached them at others, so carrier 3's first header beat could land in
       the old dwell and train against shifted references.
     - high
     - A dwell number on every symbol, counted at the synchronized event,
       stored in every buffer word. Guard gap stated for the source.
     - ``hop_phase`` (odd_payload and min_dwell cases)
   * - R3
     - The 22-cycle budget left out the old dwell's last symbol and an FFE
       lookahead waiting for the next beat.
     - high
     - The last beat of a dwell is tagged (tags 4 to 7), FFE samples past the
       dwell read zero, and the guard gap lets the last symbol finish before
       the hop. Budget 12 cycles.
     - RTL assertions in every run; ``scripts/hop_latency.py`` on the
       workload (14 cycles at most)
   * - R4
     - The next dwell's reference words overwrote the live dwell's, which the
       replay still needs.
     - high
     - Two reference banks, exchanged at every switch.
     - ``contexts``
   * - R5
     - The replay started with the loop a header length ahead and with the
       window and history of the header's end.
     - medium
     - Phase set back by the header length times the frequency term; window
       and history cleared at each pass start. The model carries the rule.
     - Model tests; ``workload`` with frequency offset
   * - R6
     - The first hop after reset ran on an unloaded bank and wrote reset taps
       over context 0; a strobe high across reset release gave a spurious
       hop; a lone ``rst_ref_n`` could lose a hop.
     - medium-high
     - Entry 0 announced at reset release; bank valid bits and write-back of
       valid banks only; edge detector history resets to 1; an armed flag in
       the strobe capture; ``PLAN_CTRL`` restart.
     - ``reset_core``, ``reset_ref``
   * - R7
     - A registered ready in front of a naive output stage drops a beat, and
       a two-entry skid far from the merge receives beats after it is full.
     - medium
     - Skid buffer at the north pins; partition sends on a registered
       permission, and the merge FIFO keeps room for the round trip.
     - ``backpressure``, ``odd_payload``, ``dwell_length``
   * - R8
     - Packets framed by word position alone: a reset in mid-packet or a
       short packet turned data into a header.
     - medium
     - Tag 14 header with a count, tag 15 data; a header closes any open
       packet; orphan data dropped.
     - ``packets``
   * - R9
     - Registering ``scan_en`` and ``scan_mode`` on their way to a partition
       would switch the partitions between shift and capture at random.
     - medium
     - Clocks, resets, ``scan_en`` and ``scan_mode`` are buffered only.
     - ``scripts/scan_shift.py`` through every chain of both levels
   * - R10
     - The kit update bans functions that exist only at drive 1 (``o21ai``,
       ``a22oi``, ``a221oi``), so no resizer can swap them, and SRAM hold
       fixes need several short delay cells.
     - high
     - Fixed decomposition map in the ECO; substitutes count as the
       replacement; first pass closes with setup slack.
     - Not built yet: the ECO's sign-off and its banned-cell and
       change-count script
   * - R11
     - One complex multiplier per FFE tap breaks the 16,000-cell estimate.
     - medium
     - FFE and LMS time-shared over the slot.
     - First synthesis (Record of runs, first synthesis)
   * - R12
     - The channel between the stacked context SRAMs had to carry 204 nets
       through its west mouth.
     - medium
     - ``A_BM`` tied high (140 nets); channel about 100 um.
     - Partition global route with no overflow; congestion map
       (Record of runs, first full pass)
   * - R13
     - An odd payload could not be delivered exactly, since the empty half of
       the last beat looked like a lost symbol.
     - medium
     - Code 10000 marks an absent symbol; a lost symbol gives 0.
     - ``odd_payload``, ``loss``
   * - R14
     - The outline arithmetic did not close.
     - low
     - Die 5,320 x 1,330 um with a 140 um north strip.
     - ``scripts/check_floorplan.tcl`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The partition learned a dwell's end only from the hop, so the last
       symbols waited for the hop to allow zero samples, and the switch of
       the farthest partition took about 27 cycles.
     - high
     - Last beat tagged by the source (tags 4 to 7); the FFE flushes on it.
       The guard gap (64 cycles before the strobe's sampling edge) covers the
       full drain including the last LMS updates.
     - RTL assertions; ``scripts/hop_latency.py``; ``workload``
   * - S2
     - A dwell with no samples gave no bank exchange, so every later dwell
       used the context one entry behind.
     - high
     - Banks exchange on ``hop_event`` once the old symbols are done, with
       or without new samples; the dwell number holds new symbols back.
     - ``contexts`` (idle entry, carrier without beats); the switch
       assertion, which covers hops after an empty dwell
   * - S3
     - A full buffer dropped the dwell-start mark with its symbol, so the next
       dwell ran with the old context.
     - high
     - A dwell number in every buffer word instead of a mark; lost symbols
       counted per dwell and inserted as erasures in place.
     - ``loss``
   * - S4
     - An asynchronous reset assertion could change an SRAM's inputs inside
       its setup and hold window and corrupt a plan or context that is used
       after the reset.
     - medium
     - Reset synchronizers assert and release on the clock; minimum reset
       lengths include their delay.
     - ``reset_core``; reset recovery and removal timed at sign-off
   * - S5
     - New reference words never reached a context that stays live, because
       nothing was read when the next context equalled the live one.
     - high
     - Reference words are fetched for every announced dwell into a separate
       pair of banks; a write applies to every dwell announced after it.
     - ``contexts`` (same context, new references in a gap),
       ``collisions``
