Sign-off from a clean checkout
==============================

``make -j2 signoff RECORD=--record`` was run on a clean checkout of the
frozen RTL. make rebuilt both levels to GDS with the same results as the
stages run one by one in run 2 (the same slacks at every stage), built the
updated kit and both ECOs, and ran the sign-off command on the four
configurations in two chains side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, slow
     - Hold, fast
   * - ``carrier_demod``
     - SIGNOFF PASS, 29 checks
     - +0.966 ns
     - +0.095 ns
   * - ``numfor_demod``
     - every check up to DRC passed; DRC below
     - +0.970 ns
     - +0.070 ns
   * - ``carrier_demod_eco``
     - SIGNOFF OPEN, utilization (run 4)
     - +0.376 ns
     - +0.099 ns
   * - ``numfor_demod_eco``
     - every check up to DRC passed; DRC below
     - +0.392 ns
     - +0.071 ns

The top's slacks are read from the command's timing reports, since its
report is written only at the end of the run.

Top DRC
-------

The top's DRC had not finished when this record was written. Of the kit's
decks, the main rules and four of the six parts of the extra rules had
ended; the other two, which run on one core each over the
merged 5,640 x 1,410 um layout, had run for over three hours at the frozen
top (the same at the ECO's top, started an hour later). So the verdicts of
both tops, and the checks after DRC (levels, goals, faults, record), are
unknown.

One finished part of the extra rules gave 12 markers at the frozen top, and
the same markers less one Metal2 marker at the ECO's top:

.. code-block:: text

   M2.d  Min. Metal2 area (um2) = 0.144   8 markers, 0.061 um2 each
   M4.d  Min. Metal4 area (um2) = 0.144   4 markers, 0.104 um2 each

Each lies inside a partition, 0.7 to 3.7 um from its south or north edge.
The layout that the command checks (``drc/checked.gds``) keeps only the
partition shapes near the top's own shapes, since the partition passed its
own DRC. There the Metal2 markers are via pads of partition nets without the
Metal2 wires that they sit on, and the Metal4 markers are partition shapes
cut short. In the merged GDS the same spots are polygons of 1.25 to 8.3 um2
on Metal2 and of 0.145 um2 on Metal4, over the 0.144 um2 limit. This is a
fault of the command, listed in ``signoff/pending`` with the reason 'tool:'.
``scripts/min_area.py`` stands in for the two rules: it merges every metal
of the whole GDS, partitions included, and finds no shape below the
technology LEF's minimum area on either top (seen to fail on a copy of the
partition with one 0.06 um2 Metal2 shape added).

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
     - 0.24
     - 0.31
   * - Minimum metal area on the merged top GDS
     - pass
     - pass
   * - Scan shift through all 10 chains, reset four-state check, gating share
     - pass, pass, 92.6%
     - pass, pass, 92.6%

Flat timing now reads the flow platform's cell Liberty, as the sign-off
command does. With the kit's own copy it had read +0.718 ns setup (run 2),
about 0.25 ns less.
