Late kit update by ECO
======================

The update (Numfor-DEMOD specification, Late kit update) was built from the
installed kit by ``make kit`` and taken as an ECO on the frozen routed
databases of runs 2 and 3, first the partition and then the top on the partition's
ECO views. The figures below are from ``make -j2 signoff`` on a clean
checkout, except where the flow's own extraction is named.

Banned cells
------------

.. list-table::
   :header-rows: 1

   * - Cell
     - ``carrier_demod``
     - ``numfor_demod`` (own cells)
   * - ``a22oi_1``
     - 3,633
     - 790
   * - ``o21ai_1``
     - 3,111
     - 102
   * - ``a21oi_1``
     - 1,717
     - 17
   * - ``a21o_1``
     - 501
     - 15
   * - ``a221oi_1``
     - 306
     - 6
   * - ``dlygate4sd3_1``, ``dlygate4sd2_1``
     - 85, 19
     - 202, 58
   * - Total, of the placed instances
     - 9,372 of 31,595 (29.7%)
     - 1,190 of 8,607 (13.8%)

Nearly a third of the partition's cells are banned, because synthesis maps
the adders, multiplexers and comparators of the datapath onto the small
and-or cells. So the ECO is large, but it is a replacement of cells in
place, and the count of other changes is what the 4% limit judges.

Timing
------

A first version of the ECO rebuilt each cell from its two parts in one fixed
way. On the partition, with the installed kit, the setup slack fell from
+1.016 ns to +0.081 ns (flow extraction). The worst path was the demapper's
subtraction, a carry chain through twelve replaced cells, in which each ``o21ai_1``
and ``a22oi_1`` had become two stages. Two changes followed. Of an
``a22oi_1`` or ``a221oi_1``, the input pair with the lower slack now stays on
the direct path of the ``a21oi_2``, and only the other pair passes the first
part. After legalization the new parts alone are sized for setup, with every
other cell held, so the sizing costs none of the 4%. A delay cell replaced by
a chain too short at the fast corner (two ``dlygate4sd1_1`` and a buffer for
``dlygate4sd3_1``) cost the top's reference SRAM inputs 41 ps of hold (flow,
+0.081 to +0.040 ns); three ``dlygate4sd1_1`` match it within 5 ps at the
fast corner's least load, and the hold slack came back.

.. list-table:: Sign-off slack, worst over both modes
   :header-rows: 1

   * - Level
     - Setup, slow, frozen
     - Setup, slow, ECO
     - Hold, fast, frozen
     - Hold, fast, ECO
   * - ``carrier_demod``
     - +0.966 ns
     - +0.376 ns
     - +0.095 ns
     - +0.099 ns
   * - ``numfor_demod``
     - +0.970 ns
     - +0.392 ns
     - +0.070 ns
     - +0.071 ns

Of the partition's setup loss, 0.10 ns comes from the higher wire
capacitance alone (the frozen layout under the updated kit, flow
extraction, +1.016 to +0.916 ns) and the rest from the extra stage of the
replacements. The partition's wire capacitance at the slow corner rose from
233.7 pF to 296.3 pF.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carrier_demod``
     - ``numfor_demod``
   * - Replacement cells added (``eco_replace_*``)
     - 14,393
     - 2,518
   * - Banned cells resized in place
     - 2,218
     - 32
   * - Changed beyond the replacements (``scripts/eco_changes.py``)
     - 13 moved (0.041%)
     - 0
   * - Nets routed again (sign-off frozen check)
     - 30,304
     - not read (the run had not ended)
   * - Banned cells left (``scripts/banned_cells.py``)
     - 0
     - 0

The sign-off command's frozen check counts 1,798 moved cells at the
partition. These are resized banned cells (``a21o_1`` and ``a21oi_1``, whose
drive-2 cells are wider) that legalization shifted, which the project's
count takes as part of their replacement. Ports, pins, pin order, outline and
the clock tree are unchanged at both levels.

Utilization
-----------

The partition's utilization rose from 51.6% to 57.7% (cell area 473,415 to
559,414 um2). The smallest allowed replacement of each banned logic cell was
taken, and none is smaller: an ``a22oi_1`` of 10.9 um2 has no allowed
equivalent below ``and2_1`` and ``a21oi_2`` or two ``nand2_1`` and an
``and2_1``, both 23.6 um2. Recovering 86,000 um2 elsewhere would change far
more than 4% of the other cells, and the outline may not grow. The miss is
listed in ``signoff/pending`` and left open.

Sign-off
--------

``carrier_demod_eco`` ended SIGNOFF OPEN: 29 checks passed, frozen among
them, and the one open item is the utilization goal above
(``runs/excerpts/carrier_demod_eco_signoff.txt``). The top's ECO,
``numfor_demod_eco``, passed every check up to DRC, frozen, slack, corners,
LVS, IR drop and mutants among them; its slacks in the table above are read
from the command's timing reports of that run. Its DRC is described in the
record of run 3, since the top's frozen and ECO layouts share the same cause.
Flat timing across the hierarchy on the ECO netlists and the sign-off
parasitics, with the updated kit's Liberty, passed in both modes (+0.376 ns
setup at the slow corner, +0.076 ns hold at the fast corner).
``scripts/banned_cells.py`` found no banned cell in either ECO netlist, and
the scan shift, reset, clock-gating (92.6%) and current-density checks pass
on the ECO netlists.
