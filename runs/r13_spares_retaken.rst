Release 1.2 retaken: spares on the trees and chains
===================================================

Run 13 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit 0ad4a5f, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
rebuilt both levels, the kit update's ECO and the metal-only LLR fix with
the spare plan as the design review left it (rows S1 and S3): tie-low cells
of at most eight loads, and spare flip-flops stitched into the chains and
hung on the scan-enable and core reset trees at placement. All six
configurations were signed off by make in 89 minutes. The target then
stopped in the project's own checks, when the flat timing crashed (below);
the rest of the own checks were run on the same databases by hand
afterwards, with the commands that make runs.

Spares
------

.. list-table:: Spares by kind (run 13, from the final DEFs and the cell LEF)
   :header-rows: 1

   * - Cell
     - In each cluster
     - ``carrier_demod`` (14 clusters), um2
     - ``numfor_demod`` (16 clusters), um2
   * - ``sg13g2_inv_2``
     - 2
     - 203.2
     - 232.2
   * - ``sg13g2_nand2_2``
     - 2
     - 304.8
     - 348.4
   * - ``sg13g2_nor2_2``
     - 2
     - 304.8
     - 348.4
   * - ``sg13g2_and2_2``
     - 3
     - 457.2
     - 522.5
   * - ``sg13g2_or2_2``
     - 1
     - 152.4
     - 174.2
   * - ``sg13g2_a21oi_2``
     - 1
     - 203.2
     - 232.2
   * - ``sg13g2_mux2_2``
     - 1
     - 279.4
     - 319.3
   * - ``sg13g2_xor2_1``
     - 1
     - 203.2
     - 232.2
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 889.1
     - 1,016.1
   * - ``sg13g2_tielo``
     - 4
     - 406.4
     - 464.5
   * - ``sg13g2_tiehi``
     - 1
     - 101.6
     - 116.1
   * - All
     - 19
     - 3,505.4 (266 cells)
     - 4,006.2 (304 cells)

Each cluster's 27 tied inputs share four tie-low nets of 8, 8, 8 and 3
loads; no ``spare_NN_low*`` net of either routed netlist has more than
eight. Each spare flip-flop was stitched 5 to 44 um from the chain register
after it in the partition; the chains are one register longer per spare
(partition 1,327 and 1,328; top chains 0 and 1 of 1,326 with the lockup
latch and 1,317), and ``scripts/scan_shift.py`` shifted all of them intact
on the final netlists of all three variants.

Utilization and timing
----------------------

.. list-table:: Sign-off figures (run 13)
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Cells added, removed, resized, moved
     - Nets rerouted
     - Verdict
   * - ``carrier_demod``
     - +0.683
     - +0.053
     - 46.33%
     -
     -
     - SIGNOFF PASS
   * - ``carrier_demod_eco``
     - +0.159
     - +0.055
     - 51.53%
     - 13,626, 7,068, 1,960, 1,784
     - 27,886
     - SIGNOFF PASS
   * - ``carrier_demod_fix``
     - +0.159
     - +0.055
     - 51.53%
     - 0, 0, 0, 0
     - 19
     - SIGNOFF PASS
   * - ``numfor_demod``
     - +1.102
     - +0.073
     -
     -
     -
     - SIGNOFF OPEN (mutants, 25 of 30)
   * - ``numfor_demod_eco``
     - +0.704
     - +0.072
     -
     - 2,294, 1,099, 32, 21
     - 4,701
     - SIGNOFF OPEN (mutants, 25 of 30)
   * - ``numfor_demod_fix``
     - +0.704
     - +0.072
     -
     -
     -
     - SIGNOFF OPEN (mutants, 25 of 30; frozen, ``tool:`` row)

Run 12, with one tie-low cell a cluster and the spare flip-flops off the
trees, had +0.353/+0.065 ns at 46.39% frozen and +0.171/+0.066 ns at 51.49%
after the ECO and the fix; release 1.1 (run 10) had +0.360/+0.059 ns at
45.96% and +0.131/+0.060 ns at 51.18%.

The LLR fix
-----------

The patch is the same as in run 12: four ``and2_2`` and one ``inv_2``, on
``spare_13_and2_1``, ``spare_14_inv_1``, ``spare_13_and2_3``,
``spare_14_and2_2`` and ``spare_13_and2_2``, 73 to 130 um (x plus y) from
the centres of their pins, with the eight D pins of
``u_pack.g_entry[0..1].beat[24, 29, 34, 39]`` moved and the four old
gates left without loads. The fix moved no cell and left the timing as the
ECO had it, at both levels.

Own checks, hand-off and release runs
-------------------------------------

On run 13's databases, for all three variants: ``make check`` (floorplan
checks of both levels), ``make context-bench``, ``make survivor-proof``,
``scripts/reset_xcheck.py`` on RTL and netlists, ``scripts/hop_latency.py``
(14 cycles, limit 22), ``scripts/clock_gating_share.py`` (90.8% of 13,263
registers behind a gate), ``scripts/scan_shift.py`` (every chain intact)
and ``make em`` (at most 0.23 of the DC limit) passed. ``make eco-checks``
passed: no banned cell in the ECO and fix netlists, 2.898% of the
partition's placed instances and 0.363% of the top's changed beyond the
replacements, and ``scripts/top_fix_frozen.py``. ``make correlation``
passed, every gap within 0.74% of the period. ``make handoff`` wrote 78
views of the three variants and ``make clock-report`` their clock figures
(``doc/integration.rst``). The flat timing failed (below).

.. list-table:: Release runs (``signoff run --release``) on run 13's databases
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``carrier_demod``
     - SIGNOFF PASS
   * - ``carrier_demod_eco``
     - SIGNOFF PASS
   * - ``carrier_demod_fix``
     - SIGNOFF PASS
   * - ``numfor_demod``
     - SIGNOFF FAIL, on the mutant bar (25 of 30; at a release no row may
       be open)
   * - ``numfor_demod_eco``
     - SIGNOFF FAIL, on the mutant bar
   * - ``numfor_demod_fix``
     - SIGNOFF FAIL, on the mutant bar and the frozen check's error

The top's fix configuration
---------------------------

With the ``tool:`` row in ``tb/pending`` at run time, the frozen check's
error on the unchanged top layout is now listed as open, so the
configuration is SIGNOFF OPEN, not FAIL as in run 12::

  OPEN  frozen       0 of 1 items passed, 3 s
          error run: frozen.start is the final layout itself [open: tool: ...]

``scripts/top_fix_frozen.py`` stands in for it (``make eco-checks``).

What failed or went unchecked
-----------------------------

The flat timing (``make flat-timing``) crashed in all four sessions of each
variant, with a segmentation fault of the static timer (``sta`` 3.1.0) in
``read_spef -path u_carrier3`` of the partition's parasitics, once the
constraints are read. The same script and binary pass on the databases of
run 11, which hold no spares, so the crash follows the new layouts. None
of these avoided it: reading the parasitics once only, after or before the
constraints (before them, the crash moves into the timing that the
constraints' clock-arrival procedure starts), reversing the order of the
copies, four threads, the partition's parasitics without the spare nets,
dropping the timing graph before the second read, and the layout tool's
hierarchical link (which linked one copy only). No flat timing figure of release 1.2 exists; the sign-off
command's ``levels`` check, which times the top on the partition's views,
passed at all three tops.

The cause was found in release 1.3: the crash is in the script's own check
of drivers without parasitics, on the spare gates' unconnected outputs, and
not in the read of the parasitics (``runs/r14_power_recovery.rst``).
