Closure: per-corner parasitics, SRAM clock lead, ECO methods and the whole sign-off
=====================================================================================

This run was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit 7c6d7ab. It differs from run 6 in one point: the final layouts are
extracted at each corner as sign-off extracts them, and the final reports
and the Liberty views read those parasitics. The partition's databases came
out byte for byte as in run 6 (same DEF, frozen and ECO); the top was placed
again against the partition's new views. The release runs on these
databases are run 8.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
     - IR drop
     - DRC time
   * - ``carrier_demod``
     - SIGNOFF PASS (29 checks)
     - +0.758
     - +0.070
     - 51.37%
     - 0.062%
     - 2,336 s
   * - ``numfor_demod``
     - SIGNOFF PASS (30 checks)
     - +1.274
     - +0.058
     -
     - 0.072%
     - 671 s
   * - ``carrier_demod_eco``
     - SIGNOFF OPEN on its utilization goal (in ``signoff/pending``)
     - +0.198
     - +0.073
     - 57.12%
     - 0.062%
     - 1,978 s
   * - ``numfor_demod_eco``
     - SIGNOFF OPEN on its partition's level, 30 checks passed
     - +1.110
     - +0.065
     -
     - 0.075%
     - 577 s

Timing correlation
------------------

The flow's final corner reports (``6_final_rc.corners.rpt``, on the
per-corner parasitics) against sign-off's slack check, func mode, from
``make correlation`` of this run:

.. include:: r07_correlation.rst

In run 6, before the change, the flow had read the nominal extraction at
both corners and the top's ECO was 0.262 ns (3.5% of the period) apart; the
other configurations were within 0.07 ns (run 6 record). The router's own
repair on extracted parasitics still uses the nominal rules, because it takes
one rules file for both corners.

Clock trees
-----------

The partition's SRAM clock pins are driven by branches of their own, fitted
to 0.5 ns ahead of the registers' mean at the slow corner (specification,
Clock trees). At the tree stage the three pins landed 0.058 ns early, 0.074 ns
early and 0.072 ns late of that aim. In the routed partition, on the
parasitics that sign-off extracts (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Ahead of the registers' mean, slow
     - Typical
     - Fast
   * - ``u_buffer`` (256x48)
     - 0.564 ns
     - 0.355 ns
     - 0.232 ns
   * - ``u_context_high`` (256x64)
     - 0.576 ns
     - 0.367 ns
     - 0.241 ns
   * - ``u_context_low`` (256x64)
     - 0.433 ns
     - 0.266 ns
     - 0.168 ns

Before, the context SRAMs took their clock from the root of the tree, about
0.75 ns ahead at the slow corner, because no branch lay within reach. The
worst read path now has 1.58 ns of slack at the slow corner, the worst write
path 1.23 ns, and the SRAM inputs' hold 0.12 ns at the fast corner.

The top's idle clock buffer was ``clock_north_3_driver``: the tree script
built a north-strip buffer for every region, and the east region has no
register in the north strip. The buffer is now built only for a region with
sinks there; the top's final netlist has no buffer or inverter without a
load.

Utilization after the kit update
--------------------------------

Three methods were taken on the frozen partition that runs 6 and 7 share,
each a setting of ``flow/carrier_demod/eco.tcl``, and judged at the flow's
final extraction on the per-corner parasitics before any sign-off run:

.. list-table::
   :header-rows: 1

   * - Method
     - Utilization
     - Setup, slow
     - Hold, fast
     - Changed beyond the replacements
   * - Each banned cell replaced alone by its smallest allowed form (run 4)
     - 57.47%
     - -0.155 ns (17 ends)
     - +0.073 ns
     - 54 (0.17%)
   * - Replaced in context: 771 inverters next to banned cells taken into
       the replacement, and ``a221oi_1`` rebuilt as two ``and2_1`` and a
       ``nor3_1``
     - 57.15%
     - +0.178 ns
     - +0.079 ns
     - 912 (2.89%)
   * - In context, and area recovered with the rest of the 4%: 50 repair
       buffers removed where the ECO's timing, slew and capacitance no
       longer need them, replacement parts sized down where slack allows
     - 57.12%
     - +0.197 ns
     - +0.077 ns
     - 961 (3.05%)

The third was taken to sign-off (+0.198 ns and +0.073 ns there, both modes).
On the database of run 5 the same three methods gave 57.70%, 57.36% and
57.25%. Every in-context rewrite was checked against the Liberty functions
by truth table (26 rules). The recovery found few buffers to remove: its
first version removed 434, largest first, and setup fell to -0.335 ns where
a ``buf_1`` was left driving 28 loads, so a buffer is now removed only with
at most two loads within 40 um and 0.6 ns of setup slack.

The bound (``make eco-bound``, on the frozen partition) gives the least area
that any allowed replacement of the banned cells adds, each cell's function
built from the smallest tree of allowed cells, with inverters next to it
taken in where that is smaller, against the most area that changing 4% of
the placed instances could recover (removing buffers and tie cells, inverter
pairs and absorbable inverters, and downsizing, shared out by a fractional
knapsack and ignoring timing):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Frozen partition: cells without fill and macros, of the core
     - 727,432 um2 of 1,415,188 um2 (51.40%)
   * - Least added area, 9,363 banned cells
     - 82,327 um2 (57.22%)
   * - Most recovered area, 1,260 changes
     - 10,449 um2
   * - Lowest utilization reachable within the rules
     - 56.48%

So 52% cannot be reached within the rules. The bound counts replacements
cell by cell; a joint rewrite of a banned cell that feeds another (about
1,800 such pairs) could save about 0.2 points more and is not covered by it.
The pending row keeps the best figure, names the three methods and gives
the bound as the cause.

Worst paths
-----------

The twenty worst setup endpoints at the slow corner and hold endpoints at
the fast corner of each configuration, over both modes, grouped by unit and
cause (``make worst-paths``). Each sign-off report holds only the five worst
paths of each path group, so the endpoints are ranked from the run's
endpoint list; a class marked "pins" was decided from the endpoint's pins
alone. The last column is a reading of the paths and the RTL, not a trial.

.. include:: r07_worst_paths.rst

Timing is met in every configuration. The margin sits in the sequencer's
phase select into the demapper and DFE and, after the ECO, in the carry
chains through replaced cells; at the top, in the LLR merge across the north
strip. Hold is closest at the partition's input ports and the top's
reference SRAM inputs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - After the ECO
   * - Flat timing across the hierarchy (``scripts/flat_timing.py``), setup
       at slow and hold, worst of slow and fast
     - +0.758 ns, +0.058 ns
     - +0.198 ns, +0.037 ns
   * - Grid current density against the DC limits (``scripts/check_em.py``)
     - 0.20 of the limit
     - 0.30 of the limit
   * - Scan shift through every chain (``scripts/scan_shift.py``)
     - 10 chains intact
     - 10 chains intact
   * - Four-state reset check, RTL and netlists (``scripts/reset_xcheck.py``)
     - pass
     - pass
   * - Registers behind a clock gate (``scripts/clock_gating_share.py``)
     - 92.6%
     - 92.6%
   * - Dwell switch (``scripts/hop_latency.py``)
     - 14 of 22 cycles
     - RTL unchanged
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - pass
     - pass
   * - Banned cells left (``scripts/banned_cells.py``)
     -
     - none at either level
   * - Changed beyond the replacements (``scripts/eco_changes.py``)
     -
     - 3.050% partition, 0.493% top

The last step of ``make signoff``, the correlation check, stopped at once in
this run: under ``make -j2`` it started beside the step that writes the
final corner reports and found no report to read, and make then stopped the
ECO checks beside it. The order was fixed in the Makefile (commit aca8db4),
and ``make correlation`` and ``make eco-checks`` were run again on this
run's build folder, with the results above. No database was rebuilt. The
correlation check first compared the flow's worst slack, which counts every
check of its kind, with sign-off's setup check alone, and read the top's
recovery path as 0.136 ns apart; it now takes sign-off's worst of the setup,
recovery and output checks (and of the hold, removal and output hold
checks), as the table above shows.

Not run here: the kit's density rules (the sign-off command notes that
density was not checked).
