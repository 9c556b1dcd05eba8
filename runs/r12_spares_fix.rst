Release 1.2: spare cells and the metal-only LLR fix
===================================================

Run 12 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit f7a88f1, on a machine of 15 cores and 47 GB. It rebuilt both levels
with spare cells, the kit update's ECO on them, and the metal-only fix of
the LLR port, and signed off five of the six configurations in 73 minutes.
It stopped when the top's fix configuration failed, so the top's ECO
configuration was not run in it and the project's own checks were not run
by it.

Spares
------

.. list-table:: Spares by level (run 12)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
   * - ``carrier_demod``
     - 14
     - 224 (28 tie cells, 14 flip-flops)
     - 3,200
   * - ``numfor_demod``
     - 16
     - 256 (32 tie cells, 16 flip-flops)
     - 3,660

The first trial failed ``check_setup`` with the 14 spare flip-flops
unclocked, since their clock pin is of the clock type and the stage tied
only signal pins; the clock pin now joins ``clk_core`` before the tree. The
scan and floorplan checks then failed with 14 registers off the chains, and
now accept an unused spare alone (a netlist with one spare's D on a live net
fails).

The LLR fix
-----------

The first patch put the four AND gates on ``half_valid`` and two of its
repair buffers, and sign-off's fanout check of ``carrier_demod_fix`` failed::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_pack.half_valid$_DFFE_PP0P_/Q 10 (at most 8), rebuffer1822/Y 9 (at most 8)

``scripts/fix_patch.py`` now takes a copy of a signal only while it has room
under eight loads, and otherwise an inverter of its complement. The fix is
four ``and2_2`` and one ``inv_2`` of clusters 13 and 14, 68 to 133 um from
the centres of their pins, with eight D pins of ``u_pack`` moved and the
four old gates left without loads.

.. list-table:: Partition, sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Cells added, removed, resized, moved
     - Nets rerouted
     - Verdict
   * - ``carrier_demod``
     - +0.353
     - +0.065
     - 46.39%
     -
     -
     - SIGNOFF PASS
   * - ``carrier_demod_eco``
     - +0.171
     - +0.066
     - 51.49%
     - 13,631, 7,040, 2,252, 1,918
     - 28,208
     - SIGNOFF PASS
   * - ``carrier_demod_fix``
     - +0.171
     - +0.066
     - 51.49%
     - 0, 0, 0, 0
     - 17
     - SIGNOFF PASS
   * - ``numfor_demod``
     - +1.081
     - +0.069
     -
     -
     -
     - SIGNOFF OPEN (mutants, 25 of 30)
   * - ``numfor_demod_fix``
     - +0.783
     - +0.068
     -
     -
     -
     - SIGNOFF FAIL (frozen)

Release 1.1 (run 10) had +0.360/+0.059 ns at 45.96% frozen and
+0.131/+0.060 ns at 51.18% after the ECO.

What failed or went unchecked
-----------------------------

The top's fix configuration stopped at the frozen check::

  ERROR frozen       0 of 1 items passed, 3 s
          error run: frozen.start is the final layout itself

Its layout is the ECO's byte for byte, as a metal-only fix inside the
partition leaves it, and the command takes that as a configuration error.
It stands in ``tb/pending`` as a ``tool:`` row. Every other check of it
passed but the mutant bar (25 of 30, as at the other tops).

The top's ECO configuration was then run alone on run 12's databases, with
``--record``: SIGNOFF OPEN on the mutant bar alone (25 of 30), +0.783 and
+0.068 ns.

Not run in run 12: the project's own checks as a whole
(the scan, gating and four-state checks were run on the fix netlists by
hand and passed: 90.8% of 13,263 registers behind a gate, chains intact,
XCHECK PASS), ``make handoff``, and the release runs, except that of
``carrier_demod`` (SIGNOFF PASS at the release bars).
