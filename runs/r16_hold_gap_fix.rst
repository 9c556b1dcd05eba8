Run 16: the hold and gap fix on spare flip-flops
================================================

Run 16 built the fix2 variant of both levels for the first time, on the
working tree's databases of the LLR fix, and signed off each level once
(``signoff run`` with eight jobs each, sign-off 1.6d). It is the first
metal-only change of the project that needs new state bits: ``HOLD`` in the
top's hop scheduler and the gap flag in the partition's symbol sequencer
(specification, Hold and gap fix).

The patches
-----------

``scripts/fix_patch.py`` compares each level's patched synthesis with its
routed fix netlist. The partition has one changed register input (bit 1 of
``u_sequencer.info_ahead``, the erased flag) and one new register; the top
has nine changed register inputs (the eight bits of
``u_hop_scheduler.announce_entry`` and ``read_pending``) and one new
register. Rebuilding the nine top inputs one by one would take two or three
gates each. The script now looks for cuts first: a routed net inside the
changed cone whose loads there, moved to one new signal, make the inputs
equal, on random patterns, without changing any other register input. Five
cuts mend the top, among them the copies of the configuration relay's
write flag that select the eight announce bits, and one cut mends the
partition's erased flag.

.. code-block:: text

   carrier_demod: changed sinks: 1, new state bits: u_sequencer.payload_gap
     cut at _09675_: 1 loads take patched _10549_, mismatch 19 -> 0
     patch gates: 9, self-check: all 6251 sinks equal the patched netlist on fresh patterns
   numfor_demod: changed sinks: 9, new state bits: u_hop_scheduler.plan_hold
     cut at _02028_: 2 loads take patched the complement of _02065_, mismatch 604 -> 247
     cut at _02191_: 5 loads take patched _02066_, mismatch 247 -> 101
     cut at net5483: 4 loads take patched _02066_, mismatch 101 -> 16
     cut at _02275_: 1 loads take patched _02302_, mismatch 16 -> 3
     cut at _02032_: 8 loads take patched _02063_, mismatch 3 -> 0
     patch gates: 22, self-check: all 6215 sinks equal the patched netlist on fresh patterns

A cut is taken only where its net and the new signal differ solely on
patterns on which a changed register input differs; without that rule the
first trial accepted cuts that matched the seed's patterns and failed the
self-check on fresh ones. Cells of the patched netlist outside the spare
families are recast as one spare with inverted inputs, as two spare gates,
or gate by gate from their Liberty function (an ``a221oi`` of the patched
partition took the last). A gate over eight loads is copied. The patch gates
and nets are named ``fix2_gate_N``, since ``fix_gate_N`` are the LLR fix's.

Spares taken
------------

``flow/lib/fix.tcl`` gives each new state bit the nearest unused spare
flip-flop and each gate the nearest unused spare of its family:

.. list-table::
   :header-rows: 1

   * - Level
     - New state bit
     - Spare flip-flop, distance (x plus y)
     - Gates
     - Nets routed again (sign-off)
   * - ``carrier_demod``
     - ``u_sequencer.payload_gap``
     - ``spare_03_sdfrbpq_1``, 112 um
     - 8 of cluster 3 (7 to 135 um), 1 ``or2_2`` of cluster 7 (242 um)
     - 26
   * - ``numfor_demod``
     - ``u_hop_scheduler.plan_hold``
     - ``spare_04_sdfrbpq_1``, 81 um
     - 22 of clusters 2 to 7, 7 to 1,177 um; 6 ``or2`` and 9 inverters
       go to farther clusters, since a cluster holds one ``or2_2`` and two
       ``inv_2``
     - 53

Sign-off's frozen check counts no cell added, removed, resized or moved at
either level, with base layers, clock tree, pins, pin order, outline and
ports kept. It passed at the top too: the top's layout now differs from its
start, so the check that stops on the fix variant's unchanged top could run.

Slack of the touched paths
--------------------------

``7_fix_slack.txt`` gives the worst setup slack through every touched net
at the slow corner, before the fix on the start's parasitics and after it on
the new extraction. The tightest:

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Before (ns)
     - After (ns)
   * - ``carrier_demod``
     - ``_09671_`` (read by the new erased-flag logic)
     - +0.976
     - +0.776
   * - ``carrier_demod``
     - ``_00386_`` (the dwell start, read by the gap flag's logic)
     - +1.517
     - +1.285
   * - ``numfor_demod``
     - ``_02191_`` (write flag copy, five loads moved)
     - +4.154
     - +1.023
   * - ``numfor_demod``
     - ``fix2_gate_16`` to ``_19`` (the release and the hold's next state)
     - new
     - +1.023

No touched path is near the partition's worst, which stays +0.058 ns in the
recurrence. Sign-off: partition setup +0.058 ns and hold +0.067 ns as in the
LLR fix; top setup +0.476 ns (+0.659 before) and hold +0.028 ns. Flat timing
of the fix2 variant: setup +0.059 ns, hold +0.028 ns, through the copies'
ports +0.922 / +0.110 ns.

Function, scan and equivalence
------------------------------

The sign-off command's equivalence checks pair registers by function as
well as by name. Both levels passed ``equiv`` with nothing left in
``points.txt``, the spare flip-flops paired with the new registers, and
``rtl``: at the top nothing is left, and in the partition the 245 undecided
points are the datapath's product and decision registers (243 in the LLR
fix), which rest on the command's random runs; neither new bit is among
them.
``scripts/scan_shift.py`` shifted every chain intact at both levels with all
spare flip-flops on them (14 and 71), the used ones included; their capture
is the functional next state that the equivalence checks prove. The reset
check, the clock-gating share (98.5%), the grid's current limits, the
patched model's 74 tests, and the dwell switch on the patched RTL and bench
(14 cycles at most on the workload) passed.

What failed
-----------

* The patched bench's ``plan_hold_edge`` stopped on the partition's switch
  assertion when a ``PLAN_CTRL`` write re-announced the next dwell just
  before its hop. Measured with a counter in a scratch copy of the RTL, the
  switch took up to 46 cycles in the partition against its share of 17: the
  announcement reached the partition four cycles before the hop, had not
  yet withdrawn the ready banks, and the switch waited for the new fetch.
  The LLR fix's RTL does the same, so the fault predates the change. The
  interface now excludes such writes, the specification states the case,
  and the fix2 RTL's check leaves out a hop within four cycles of an
  announcement (design review H11). It stays in the open list.
* The top's design check failed on 16 bench runs, against the command's
  twelve. The fix2 configurations run the four new tests and eight older
  ones from the design's list, and the other four older runs in an extra
  bench of the same file, which mutants and coverage use but the release
  bars do not.
* Both trial runs failed ``record`` (no row yet) and the top ``levels``
  (its partition's report was older than the RTL patch's check change);
  the whole clean run settles both.
