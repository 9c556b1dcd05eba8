Top fill and the whole sign-off of both levels
==============================================

Run 3 left the top's DRC unfinished at both stages. This run found the
cause, changed the top's fill, and repeated ``make -j2 signoff
RECORD=--record`` on a clean checkout of commit 5790518, which rebuilt both
levels and both ECOs and ran the sign-off command on the four configurations
and the project's own checks.

Cause of the top's DRC time
---------------------------

The sign-off command runs the kit's deck in parts. In run 3 the parts that
hold the front-end rules (NWell, Activ, GatPoly, pSD and the like) and the
latch-up rules, each run flat on one thread, had not ended after more than
four hours on the top; every other part had ended within 20 minutes. The
top's checked layout (``drc/checked.gds`` of run 3) held the partitions as
black boxes and, at the top's own level, 445,059 ``sg13g2_fill_2`` and 3,512
``sg13g2_fill_1`` beside about 8,600 other cells: the top's strips were
filled whole, and each fill cell carries Activ, contacts, NWell and pSD for
its ties. Those two parts were then run by hand on copies of that layout,
with KLayout's verbose log, one thread each:

.. list-table::
   :header-rows: 1

   * - Layout
     - Front-end part
     - Latch-up part
     - Markers
   * - As checked in run 3
     - not ended after 15 minutes, in a flat enclosure check
     - not ended after 15 minutes
     - not known
   * - Without the top's fill
     - 81 s
     - 63 s
     - 47 pSD.b (front-end part), where close cells lost the fill between
       them
   * - Without runs of fill of 5 um or more
     - 160 s
     - 100 s
     - 11 NW.b (in the wells part, also run by hand), where a removed
       stretch ended one site off from the abutting row's; besides those,
       the 12 minimum-area markers of run 3 (below)

The fill was therefore cut in columns aligned across all rows
(``flow/lib/fill.tcl``; specification, Floorplan): the fill of each column of
20 sites (9.6 um) that holds no other cell in a row is left out, and a
``fill_2`` across a column edge becomes the ``fill_1`` on the kept side. The
top's final stage keeps 29,856 fill cells, removes 417,200 and cuts 1,515;
the ECO's top keeps 30,025. The partition's rows stay filled whole, and its
database came out byte for byte the same.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, slow
     - Hold, fast
     - IR drop
     - DRC time
   * - ``carrier_demod``
     - SIGNOFF PASS, 29 checks
     - +0.966 ns
     - +0.095 ns
     - 0.062%
     - 1,649 s
   * - ``numfor_demod``
     - SIGNOFF PASS, 30 checks
     - +0.970 ns
     - +0.070 ns
     - 0.075%
     - 503 s
   * - ``carrier_demod_eco``
     - SIGNOFF OPEN: utilization 57.704% against 52% (``signoff/pending``)
     - +0.376 ns
     - +0.099 ns
     - 0.068%
     - 1,443 s
   * - ``numfor_demod_eco``
     - SIGNOFF OPEN: levels, since its partition's ECO is open; the other
       30 checks passed
     - +0.392 ns
     - +0.071 ns
     - 0.078%
     - 477 s

The runs of the command read the tops' layouts with the partitions as black
boxes that passed their own runs. The kit's deck still draws the 12 (frozen)
and 11 (ECO) minimum-area markers of run 3 on partition fragments in the
checked layout, and signoff 1.6d no longer counts them; with the four
'tool:' rows for M2.d and M4.d still in ``signoff/pending``, a first pair of
top runs on this layout passed DRC and noted that nothing failed under those
rows. The rows were removed, and with them ``scripts/min_area.py``, which had
stood in for the two rules; the runs above read the pending list without
them. The command's notes say that density was not checked, and that the
tops' extra rules were run since each top has fewer than 10,000 cells of its
own.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - Flat timing, func and shift, slow and fast (platform or updated
       kit's Liberty, sign-off parasitics)
     - +0.966 ns setup, +0.073 ns hold
     - +0.376 ns setup, +0.076 ns hold
   * - Current density against the LEF's DC limits, worst share
     - 0.24 (Metal1)
     - 0.31 (Metal1)
   * - Scan shift through all 10 chains, reset four-state check, gating share
     - pass, pass, 92.6%
     - pass, pass, 92.6%
   * - Dwell-switch latency over the case workload
     - 14 cycles, limit 22
     - RTL unchanged
   * - Floorplan and scan check on the placed DEF
     - pass at both levels
     - 
   * - Banned cells; changes beyond the replacements
     - 
     - none left; 0.041% of the partition, 0% of the top

Excerpts of the four runs are in ``runs/excerpts/``, their figures in
``runs/signoff.csv``.
