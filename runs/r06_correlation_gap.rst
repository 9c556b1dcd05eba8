Views, SRAM clock lead and ECO methods, and a correlation gap
==============================================================

This run was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit 67058b4. Since run 5 every timing step of the flow had been moved to
the Liberty that sign-off reads, the partition's SRAMs had been given clock
branches of their own, the top's tree had lost its idle north buffer, and
the ECO replaced banned cells together with their inverters and recovered
area. Both frozen levels and both ECOs were rebuilt from synthesis.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
   * - ``carrier_demod``
     - SIGNOFF PASS (29 checks)
     - +0.758
     - +0.070
     - 51.37%
   * - ``numfor_demod``
     - SIGNOFF PASS (30 checks)
     - +1.492
     - +0.076
     -
   * - ``carrier_demod_eco``
     - SIGNOFF OPEN on its utilization goal
     - +0.198
     - +0.073
     - 57.12%
   * - ``numfor_demod_eco``
     - SIGNOFF OPEN on its partition's level, 30 checks passed
     - +0.953
     - +0.073
     -

Every project check passed but the last: flat timing (+0.758/+0.067 ns
frozen, +0.198/+0.071 ns after the ECO), current density, scan shift, reset
four-state check, gating share, dwell switch, floorplan, banned cells and ECO
change count. The new correlation check failed:

.. code-block:: text

   FAIL numfor_demod_eco setup, slow: flow +1.215 ns, sign-off +0.953 ns, 3.48% of the period

The other seven comparisons were within 0.07 ns (0.9% of the period).

Cause and fix
-------------

The worst setup path of the top after the ECO runs from
``u_llr_merge.last_grant[0]`` to ``u_llr_merge.llr_tag[3]`` across the north
strip, so most of its delay is wire. The flow extracted the final layouts
with the kit's nominal rules at both corners. Sign-off extracts with the same
rules but takes 1.12 times their capacitance at the slow corner and 0.88
times at the fast one, so the flow read wire-dominated paths optimistically
at the slow corner. On the frozen levels, whose worst paths are mostly
cells, the gap had stayed small (0.028 ns on the partition, 0.025 ns on the
top).

The final layouts are now extracted again at each corner as sign-off
extracts them (commit 7c6d7ab). The final corner reports and the Liberty
views of both levels read those parasitics, so the top is also placed
against the partition's views at maximum RC. Run 7 repeats the whole
sign-off on that commit.
