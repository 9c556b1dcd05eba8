Design review
=============

The plan was reviewed twice before design work, and its area recovery for
release 1.1, its spare cells, its power recovery for release 1.3, the hold
and gap fix of release 1.4, the late announcement fix of release 1.5 and the
context commit change of release 2.1 once more before each change, each time by a reader who had no part in it and was
given only the requirements and the plan. Each row gives a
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
     - The absent symbol's fields are 00000, as in an erasure, because the
       FEC decoder clamps every field; the last-beat flag and the payload
       length tell it from a symbol (interface manual, LLR port).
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

Area recovery review
--------------------

The reader was given the requirements and the specification with its area
recovery plan, and worked the symbol recurrence, a dwell switch in
mid-symbol, the header replay, LLR back-pressure, each reset in mid-traffic
and the budget through it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - One sample window with the slots waiting at the header-to-replay
       boundary. With ``HDR_LEN`` 4, replay symbol 0 must use the taps with
       the updates of header symbols 0 and 1 only, while the updates of
       header symbols 2 and 3 still need the header's samples. Waiting
       would apply them first and change every later LLR. Both sets of
       samples (14 for six taps) do not fit one 12-sample window.
     - high
     - No wait. The single window keeps shifting through the dwell, so the
       header's last symbols stay in its older half for the updates behind
       the recurrence, and the two preload symbols are kept in a copy
       (64 registers) that feeds the first replay slots. Slots, stream
       positions and throughput are unchanged.
     - every bench run, ``workload`` (``carrier_msps`` 20.25),
       ``dwell_length``, ``odd_payload``; a lock-step comparison with the
       release 1.0 units through the twelve runs, outside the repository
   * - A2
     - The FFE reads the error signs at the end of the next slot's c1. If
       the slot phases ran on while a slot waits, or idle c3 and c4 cycles
       reloaded the signs, an update would use another symbol's phasor or
       arrive after the taps were read.
     - high
     - Stated in the slot schedule: a started slot runs c0 to c4 without a
       stop, waits fall between slots with no phase active, and the sign
       registers load only in c3 and c4 of a running slot. An update is
       applied only for a symbol behind the recurrence that is valid and
       not erased, as in release 1.0.
     - ``backpressure`` (random stalls), ``dwell_length``, ``reset_core``,
       ``loss``
   * - A3
     - The imaginary sign is right only while the phasor changes exactly at
       the end of c4 and the error at the end of c2. Moving the NCO lookup
       to c3 to mend a recurrence path would give wrong signs silently.
     - medium
     - The slot schedule makes both load points a constraint on any move of
       work inside the recurrence.
     - every bench run (a wrong sign changes taps and LLRs)
   * - A4
     - The planned savings total about 38,000 um2 after the ECO, against
       72,400 um2 needed for 52%.
     - high
     - Savings totalled in the plan and measured at layout; further units
       taken (demapper, context capture, DFE history); where 52% is still
       missed the open item keeps the best figure and the new bound.
     - ``make eco-bound``; the release 1.1 record
   * - A5
     - The table of run 7's cells by kind summed to 473,713 um2 against
       469,730 um2 in the text.
     - low
     - The tie cells were counted twice; the table now sums to 469,729 um2.
     - the specification's budget
   * - A6
     - The buffer peak of 112 entries assumed that no header entry is freed
       before the replay ends, and the stall time counted 144 free entries
       against a store limit of 252.
     - low
     - The peak is about 65 entries, bounded by 112; 140 entries stay free
       (7.0 us of stall); only payload slots wait for output room.
     - ``backpressure``, ``dwell_length``
   * - A7
     - "Timing at the units' outputs is the same" is false for the LMS,
       whose imaginary sign now loads at the end of c4.
     - low
     - The plan claims equality at the tap registers and the LLR stream,
       and states that the last update of a dwell commits as before.
     - every bench run; RTL switch assertions; ``scripts/hop_latency.py``
   * - A8
     - The slot table showed products in c4 and the FFE output saturated in
       c4 without saying which products that output holds.
     - low
     - The slot schedule gives each unit's issue cycles and the cycle whose
       result it uses.
     - the specification's slot schedule

Spare cells and the LLR fix
---------------------------

The spare plan and the metal-only fix of the LLR port (specification, Spare
cells and Demapper) were reviewed by a reader who had no part in them, given
only the requirements, the change asked for and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One tie-low cell drives 29 spare inputs, against the Liberty's
       default fanout of eight, and the tie nets are held against repair.
     - high
     - Each cluster's 27 tied inputs now share four tie-low cells of at
       most eight loads each (``spare_tie_loads`` in each level's setup),
       made by the placement stage as the inputs need them; the frozen
       layouts were built again with them.
     - the load count of the ``spare_NN_low*`` nets in the routed netlists
       (run 13: at most 8); sign-off electrical of run 13
   * - S2
     - The text gave 3,200 um2 of spares and about 8,400 um2 of room, but
       the frozen step is 0.43 points and the room left 7,200 um2.
     - medium
     - The layout around the spares is placed again; the text now gives
       the measured steps and room.
     - sign-off goals, runs 12 and 13
   * - S3
     - A used spare flip-flop adds a load to scan-enable and reset trees
       built to the fanout limit, and a metal-only fix cannot add a
       buffer. Unused spare flip-flops are on no chain.
     - medium
     - The placement stage stitches each spare flip-flop into the nearest
       chain and hangs it on the nearest branches of the scan-enable and
       core reset trees before repair builds them, so a used spare adds no
       load to a tree, and full scan includes every spare, used or not.
     - ``scripts/scan_shift.py`` and ``scripts/check_floorplan.tcl`` (every
       register on a chain, spares too; the shift simulation of run 13);
       sign-off electrical and equivalence of run 13
   * - S4
     - The channel between the context SRAMs holds buffers up to about
       480 um from the nearest cluster, against the claimed 300 um.
     - medium
     - The reach now names the channel and its cost.
     - the specification's reach
   * - S5
     - The 0.4 ns cost holds for AND spares only; an XOR spare 300 um
       away costs about 0.8 ns.
     - low
     - Costs by kind of spare; a fix is timed on its own netlist.
     - sign-off slack of ``carrier_demod_fix`` (commit 62170eb)
   * - S6
     - "Two clusters within 120 um of the packer" cannot hold at the
       grid's spacing.
     - low
     - The text gives the measured distances (run 13: 73 to 130 um).
     - ``build/carrier_demod_fix/7_fix.txt`` (commit 62170eb)
   * - S7
     - The fix may add no cell, so no antenna diode can be added after its
       routing.
     - low
     - Sign-off's antenna check runs on the fixed layout and passed.
     - sign-off antenna of ``carrier_demod_fix`` (commit 62170eb)
   * - S8
     - The plan did not say whether the replaced gates keep their inputs,
       nor the loads on ``half_valid`` and its complement.
     - low
     - The old gates keep their inputs; the loads are given, and the patch
       script keeps every net within eight loads.
     - sign-off electrical of ``carrier_demod_fix`` (commit 62170eb)

Cases that held: the cluster area from the LEF (228.6 um2), no spare in the
kit update's banned list, the wire resistance, the 100 um reach, the top's
grid, the changed bits of the LLR beat (bits 24, 29, 34 and 39 of both FIFO
entries are the complete set), the one-symbol, two-symbol, erased and
back-pressured beats, and equivalence and LVS with unused spares.

Power recovery
--------------

The recovery plan of release 1.3 (specification, Power at the workload) was
reviewed by a reader who had no part in it, given only the requirements, the
interface manual and the changed specification. The first four rows concern
enables listed as events, which the plan now derives from each register's
next state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A dwell whose last symbol leaves the recurrence after its
       ``hop_event`` switches in a cycle with no hop event, fetch or
       write-back, so a controller gated by those events never exchanges
       the banks. A context word committed while the controller is idle,
       and the clearing of the one-cycle ``hop_done``, fall outside them
       too.
     - high
     - Each enable covers every cycle in which a register of its group
       changes, from its next state, and the changed control modules are
       proved equal to release 1.2 register by register.
     - ``tests/gating/gating_proof.py``; ``dwell_length``, ``hop_phase``,
       ``contexts``, ``make context-bench``
   * - P2
     - Under an LLR stall of more than 7 us the buffer fills, and each new
       symbol is lost with no write or read, so a loss counter gated by the
       write, read and hand-over strobes stops. An end marker due at a
       ``hop_event`` in the guard gap has no strobe either.
     - high
     - The write gate opens on every symbol of the carrier, stored or lost,
       and on ``hop_event``; the dwell gate on the hop, marker and loss
       events.
     - ``tests/gating/gating_proof.py``; ``loss``, ``backpressure``,
       ``odd_payload``
   * - P3
     - A hop in the guard gap with no configuration or LLR traffic, the
       scheduler's first read after a core reset, and a partition's
       reference request are not among the top's listed events.
     - high
     - The scheduler's and server's gates open on any write, hop, read in
       progress or request, and on any strobe still high.
     - ``tests/gating/gating_proof.py``; ``hop_phase``, ``reset_core``,
       ``contexts``
   * - P4
     - A registered ``llr_ready`` and the FIFOs' room flags must change with
       no push or pop when the sink resumes, and a bus valid bit or a
       one-cycle pulse must clear with no beat.
     - high
     - The FIFO pointer gates open on a write, a read, or a room flag that
       lags its count, and the bus stages' strobe gates open whenever a
       strobe input differs from its register; ``llr_valid``,
       ``skid_valid`` and the distribution's head hop pulses stay ungated.
     - ``tests/gating/gating_proof.py``; ``backpressure``, ``packets``
   * - P5
     - The plan gave 1.05 mW for 218 control registers, which drew
       1.18 mW, and its margin after the kit update rested on an
       unmeasured saving in the multipliers.
     - medium
     - The figures are corrected, and each change was measured at
       placement and sign-off (Record of runs, run 14).
     - sign-off power of every configuration, goals on ``power_mw``
   * - P6
     - The DFE's three stages have three idle phases, so two gates cannot
       serve them.
     - low
     - Three gates, one a stage.
     - ``dwell_length``, ``contexts`` (feedback sums in every LLR)
   * - P7
     - The FFE and DFE operands are read by the multipliers in idle slots
       and now hold the last taps, so "every register holds its value"
       was false for them.
     - low
     - The specification says which registers keep their values in every
       cycle (control) and which only where they are captured or added
       (datapath).
     - every bench run (LLRs compared with the reference model)
   * - P8
     - The plan changed the RTL of both levels without a new freeze and
       without taking the ECO and fix again.
     - low
     - RTL freeze 1.3 for both levels; spares, ECO and fix are taken again
       by their scripts on the new frozen databases.
     - sign-off of all six configurations (run 14)

Cases that held: the dwell switch bound (no cycle is added), the header
replay for headers of 1, 2 and 64 symbols, stale FFE products with and
without gaps between slots, the first slot after reset, ``FFE_TAPS`` from 6
to 12, the DFE's held tap-1 product, the demapper's present flags, the
datapath's waits under back-pressure, scan shift and capture through the new
gates, each reset alone, the area, and the targets' arithmetic.

Hold and gap fix review
-----------------------

The specification and interface text of the hold and gap fix were reviewed
before the patches, by a reader given only the requirements, the
specification and the interface manual. H11 was found afterwards by the
patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Hold on entry 10 of an 8-entry plan, then a release that shortens the
       plan to 4 entries: "the entry after the held one" could be 11 or 0.
       A restart entry beyond the length raises the same question.
     - high
     - The interface states the wrap: the entry after ``P`` is ``P + 1``
       below the last entry, and 0 from the last entry or above it.
     - ``plan_hold`` (plan of length one); the patched model's
       ``test_plan_hold_and_release``
   * - H2
     - A release while a hop is being processed met the older row that says
       every write announces its restart entry again.
     - high
     - The older row now excludes a release; a new row gives the release in
       the cycle of a hop or while one is processed.
     - ``plan_hold`` (three hops waiting, release and ``HOLD`` writes between
       them)
   * - H3
     - "In the cycle of a hop" cannot be placed from the ports, so two designs
       with different decoder depths could both meet the text.
     - high
     - The interface gives the band in port terms (a beat within 8 cycles
       of the strobe's sampling edge may fall either side), and a write
       after the first hop takes effect one hop later, so no time rule
       keeps writes away from hops.
     - ``late_announce`` (writes and releases at every offset across two
       hops, at several strobe spacings)
   * - H4
     - "Dwell start that fetches" did not name the event that clears the gap
       flag; clearing it at the next ``hop_event`` would give confident LLRs
       to a backlog of the gapped dwell.
     - medium
     - Cleared in the cycle after the dwell switch of a dwell that is not
       idle, which comes after the old dwell's last symbol.
     - ``gap`` (a, b: the next dwell exact after a gapped one)
   * - H5
     - Set and clear priority and the first record of a dwell after a gap
       were not given.
     - medium
     - The clear wins in its cycle, no record of the new dwell exists yet,
       and the first slot comes at least two cycles later.
     - ``gap`` (b, c)
   * - H6
     - The interface's "the entry that the hop before it announced" disagreed
       with the table after a write with ``HOLD`` at 1.
     - medium
     - Rewritten as "the entry that was announced last".
     - ``plan_hold`` (``HOLD`` written again while held moves the hold)
   * - H7
     - A write with bit 16 at 0 is a release or a restart depending on state
       that software cannot read, for example after a hop lost to
       ``rst_ref_n``.
     - medium
     - The interface says software keeps its own copy of ``HOLD``, cleared
       after ``rst_core_n``, and how to restart while holding.
     - ``plan_hold_reset``
   * - H8
     - One lost symbol erases up to the rest of a long payload, and the
       stated reason contradicted Lost symbols.
     - medium
     - No change to the function, which is the one ordered. The reason is
       restated and the consequence is said plainly.
     - ``gap`` (a)
   * - H9
     - Context memory does not say where waiting announcements are kept when
       three hops wait with different contexts.
     - medium
     - No change: it predates the fix and is not altered by it. Three hops
       waiting, with a release between them that changes the next context,
       give the dwells in order.
     - ``plan_hold``
   * - H10
     - References to rules that Hop path did not hold, the spare flip-flop
       text saying new state bits were not yet taken, and "the same in all
       variants" beside a table where the variants differ.
     - low
     - Hop path gives the four-cycle read and the hop that does not advance
       the plan; both texts corrected.
     - documents only
   * - H11
     - A ``PLAN_CTRL`` write whose announcement reaches a partition within
       four cycles before the hop made that hop's switch wait for the new
       fetch: up to 46 cycles in the partition, against its share of 17.
       The LLR fix's RTL does the same.
     - high
     - After the first hop the scheduler sends one announcement a dwell,
       and a later write's load waits for the next hop (specification,
       Announcements). The switch check puts no condition on the banks or
       on the time of an announcement (Switch bound and check).
     - ``late_announce``; the switch check in every run

Cases that held: a normal write and a release in the cycle of a hop, a loss
in the last payload symbol (the flag is set before the next switch), a loss
in the first payload symbol after the replay (the whole payload erased),
losses in the header alone (no gap), each reset alone in mid-traffic and a
write in the first cycle after ``rst_core_n``, and scan shift and capture
through the used spare flip-flops.

Late announcement fix review
----------------------------

The specification and interface text of the late announcement fix were
reviewed before the patches by a reader given only the requirements, the
specification and the interface manual, who worked the cases of a write at
each offset around a hop, ``HOLD``, waiting hops, a plan of length one,
each reset alone, reference SRAM writes, scan and plan SRAM writes through
the text. The design changed after the review: the four-cycle window and
its counter gave way to one announcement a dwell (L1, L14), so rows refer
to the text as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A hop that met a read in flight left the window open for the whole
       dwell, so a write in the middle of it replaced the prepared dwell.
     - high
     - The scheduler now sends one announcement a dwell; a load in flight
       at a hop leaves after it as that hop's announcement and closes the
       dwell to later ones.
     - ``late_announce``; model ``test_write_either_side_of_a_hop``
   * - L2
     - With a hop waiting, two loads after it (the hop's own and a
       write's) could be read as two queued dwells.
     - high
     - One announcement a dwell, and the text says that loads between two
       hops announce one dwell, the last winning.
     - ``plan_hold`` (three hops waiting); ``late_announce``
   * - L3
     - A hop that comes before its dwell's announcement (the read delayed
       by plan SRAM writes) leaves the partitions waiting.
     - medium
     - The plan SRAM has a read port of its own, so a plan packet holds
       the hop's read for at most one cycle, when it writes the entry being
       read, and the announcement leaves within five cycles of the hop
       (specification, Plan and reference memories).
     - ``plan_packet`` (a packet at every offset from 0 to 20 cycles after
       a hop, against a run without it)
   * - L4
     - A switch that ends late behind waiting hops, or a late first hop,
       delays the fetch for the next hop, which the check then covers.
     - medium
     - The check leaves out a hop within 38 cycles of the end of the last
       switch, a hop in the cycle of ``hop_done`` counting as 0 cycles
       after it, and the start-up rule covers the first hop; the text lists
       every case that the bound leaves out and why.
     - ``plan_hold``, ``dwell_length`` (waiting hops), ``done_hop``; the
       switch check
   * - L5
     - The window's edge differed between the two documents and was not
       given at the port.
     - medium
     - The window is now the hop's own cycle only; the interface gives the
       port's three-cycle latency and the band in which the order is free.
     - ``late_announce`` (a write passes each hop one offset after a
       release)
   * - L6
     - "Starts a plan read" was not defined, nor whether two reads overlap.
     - medium
     - The rule is on the loads, which the text defines cycle by cycle;
       the read runs as before.
     - ``late_announce``
   * - L7
     - Reference SRAM writes delay the fetch, and the 64-cycle rule counted
       from the ``PLAN_CTRL`` write.
     - medium
     - The reference SRAM has a read port of its own, and a read waits
       only for a write to its own word (interface manual, Requests that
       meet).
     - ``ref_packet`` (a packet at every offset from 0 to 20 cycles after
       a hop, against a run without it)
   * - L8
     - A second load while a reference request is open adds a round trip
       to the fetch.
     - low
     - With one announcement a dwell the case no longer arises after the
       first hop.
     - ``late_announce``
   * - L9
     - Sentences that fix3 contradicts: "a ``hop_load`` announces the dwell
       that starts at the next ``hop_event``", Hop path's exclusion and 46
       cycles, and which partition is farthest.
     - low
     - Each rewritten for the one design; ``u_carrier0`` is behind the
       most bus stages.
     - documents only
   * - L10
     - The table's ``P`` did not fit its last row.
     - medium
     - ``P``, ``Q``, ``R`` and ``N`` defined once, by dwell.
     - model ``test_write_mid_dwell_waits_for_next_hop``
   * - L11
     - Lists of behaviour by revision (absent symbol, gap erasure,
       resets, release in a hop's cycle) were incomplete.
     - low
     - The documents describe one design, with no list by revision.
     - documents only
   * - L12
     - The requirements' bound has no stated exceptions.
     - low
     - The specification lists the cases that the bound and the check
       leave out, each with its reason.
     - the switch check
   * - L13
     - Approximate figures (about 42, about 13).
     - low
     - The fetch time is derived (about ten cycles a reference word, 43 at
       most) and the margin to the next hop from it.
     - ``late_announce``
   * - L14
     - Scan could load counter values that the text did not define, and
       the top's spares are far from the scheduler.
     - low
     - No counter remains; the spares taken and their distances are in the
       run record.
     - scan shift check
   * - L15
     - Resets cutting a write-back or a switch, and ``hop_done`` for a cut
       switch, are not described.
     - low
     - No change: the behaviour predates the fix.
     - ``reset_core``
   * - L16
     - When ``hop_done`` pulses if the next context equals the live one.
     - low
     - No change: it predates the fix (Context memory gives it).
     - ``contexts``

Cases that held: a write in the middle of a dwell at either partition, a
second write while a load waits, ``HOLD`` set by a waiting write, releases
with and without a waiting load, a plan SRAM write to the entry before its
read, a plan of length one, a core reset clearing the new registers and the
waiting load, ``rst_ref_n`` alone, and scan through the used spare
flip-flops.

Release 2.0 review
------------------

The specification and interface text of release 2.0 (two-port plan and
reference SRAMs, loss records, the LMS step's rounding, the switch check,
the partition's library without ``a22oi_1``, the announcement rule) were
reviewed by a reader given only the requirements, the specification and the
interface manual. The review came after the layouts of run 22 had been
started, so no finding changed the design of this release; rows without a
fix stay open and are on the README's open list.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A hop that comes while the previous hop's late switch is writing back
       (after its exchange, before its ``hop_done``) into a dwell that
       received no symbol finds no hop waiting and the last switch more
       than 38 cycles before, so the check covers it, but its fetch can
       start only after that switch.
     - high
     - Open. The check's exclusions cover the cycle of ``hop_done`` only;
       no test drives a hop into the other cycles of a late write-back.
     - not covered
   * - N2
     - A sink that holds ``llr_ready`` low for several microseconds under
       dwells of 20 symbols lets more than three hops wait, which the
       interface places outside the design's limits, although the limit is
       a rule for the source, which cannot see ``llr_ready``.
     - high
     - Open. The interface's limit on waiting hops has no counterpart for
       the sink.
     - not covered
   * - N3
     - The fetch's 43 cycles rest on about ten cycles a word, while the only
       stated bound is service within 8 cycles; at that bound a fetch takes
       61 cycles and the next hop's switch would exceed its share. The
       interface's "within 50 cycles of that hop" and the specification's
       47 or 48 cycles after the partition's ``hop_event`` count from
       different events.
     - medium
     - Open (text). The measured switch stays at 14 cycles
       (``scripts/hop_latency.py``).
     - ``plan_packet``, ``ref_packet``, ``late_announce``
   * - N4
     - The budget table gives the partition 8 cycles of the switch, while
       the partition's share is 17 and 14 were measured; the 38-cycle
       exclusion is derived from that line (12 with context commits every
       other cycle).
     - medium
     - Open (text).
     - ``done_hop``
   * - N5
     - The first hop after a reset is never checked, and a late first
       switch also leaves the second hop out of the check.
     - medium
     - Open. The start-up rule is the only guard.
     - ``reset_core``, ``plan_hold_reset``
   * - N6
     - The cycle in which the announcement registers are sampled is not
       given, so one reading lets a waiting load leave with a hop event.
     - medium
     - Open (text). The RTL holds a load that would leave with an event.
     - ``late_announce``
   * - N7
     - The delay from the sample port to a plan SRAM write is not given, so
       a restart entry written just before ``PLAN_CTRL`` may or may not be
       announced.
     - medium
     - Open (text).
     - not covered
   * - N8
     - Under ``HOLD`` on one entry a context is always announced or in use,
       so the rule for reference writes cannot be kept, and reference words
       written after ``PLAN_CTRL`` before the first hop miss the first
       dwell.
     - low
     - Open (text).
     - not covered

No fault was found in the area budget after the ECO.

Context commit review
---------------------

The change that keeps configuration commits of context words from
restarting a prefetch or holding a dwell switch (specification, Context
memory and Switch bound and check, and the interface manual) was reviewed
from the requirements, the specification and the interface manual alone,
while the first layouts of its release ran. The fix of every row is in the
text, the switch check or the tests of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the exclusion after any switch widened to 38 cycles, a switch
       of 14 to 17 cycles, which meets its own check, leaves the next hop at
       the minimum spacing of 51 cycles out of the check, so a slow switch
       after it would go unseen.
     - medium
     - The 38-cycle exclusion applies only after a hop that the check left
       out, whose switch may have ended late; a hop after a checked one is
       always checked.
     - ``context_packet``, ``done_hop``, ``dwell_length``; the switch check
   * - C2
     - "Differs from the live one" and "holds that context" ignore the valid
       bit, so after a core reset or an idle dwell a reader would expect a
       context to be kept that the design reads again.
     - medium
     - Context memory compares with a valid live bank, defines a bank that
       holds a context as a valid bank of it or the idle bank being loaded
       with it, and states that an idle dwell's exchange leaves the live
       bank not valid.
     - not covered by a test of its own
   * - C3
     - "The bank that takes the context" in an exchange has no clear
       referent, and one reading loses a commit to the old context, which
       its write-back would overwrite.
     - medium
     - In an exchange the contents of each bank move to the other one, and
       the commit goes to the bank that receives that context, so the
       write-back carries it.
     - context bench (live context streams across the exchange)
   * - C4
     - "Before the hop of the dwell that uses the context" overlaps with
       "during the dwell" when a hop waits or two dwells share a context,
       and the switch cycle is not seen at the ports.
     - medium
     - Requests that meet defines a dwell as in progress from its switch
       to the next, gives the outcome for each case and advises writing a
       context while none of its dwells is announced or in progress.
     - not covered
   * - C5
     - The tap bank is not ready seven cycles after the announcement when
       a write-back is still running.
     - low
     - Switch bound and check counts from the announcement or the end of
       the write-back, whichever is later.
     - not covered
   * - C6
     - The frequency integrator spans two context words, so writing it to
       a context in progress can mix a loop update between the commits.
     - low
     - Stated in Requests that meet.
     - not covered
   * - C7
     - A core reset during a write-back leaves a context part old, part
       new.
     - low
     - Stated under the core reset (Resets).
     - not covered
   * - C8
     - "Every switch within its bound" overstates the bound, and the
       start-up rule's "last write" does not say which writes count.
     - low
     - The row names the switches that the specification bounds, and the
       start-up rule names ``PLAN_CTRL`` and plan entry writes.
     - not covered
   * - C9
     - No test measures the switch with commits every other cycle.
     - low
     - Bench ``context_packet`` and the context bench's stream trials.
     - ``context_packet``, context bench

Cases that held: commits at most every other cycle for every packet that
the interface allows (context base addresses are even, a packet counts the
address up by one and packets are separated by their headers), at most one
cycle's wait for each prefetch read and write-back word, the budget of 12 of
the partition's 17 cycles and 17 of the top's 22, the 55-cycle fetch and
switch after a late switch, the fetch's end before the next hop at normal
spacing, the start-up rule with commits, and the contents of the SRAM and
both banks for commits to the announced, live, old and other contexts at
every point of the prefetch, exchange and write-back.
