Release 1.0
===========

The release bars (``signoff run --release``, under which nothing may be
open) were run on each of the four configurations from the databases of
run 7, in the clean checkout of run 7 (commit 7c6d7ab, with the Makefile
order fix of commit aca8db4, which rebuilt nothing).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release verdict
     - Checks passed
     - What failed
   * - ``carrier_demod``
     - SIGNOFF PASS
     - 30
     - nothing
   * - ``numfor_demod``
     - SIGNOFF PASS
     - 31
     - nothing
   * - ``carrier_demod_eco``
     - SIGNOFF FAIL
     - 30
     - the utilization goal alone (57.121% against 52%), the row listed in
       ``signoff/pending``
   * - ``numfor_demod_eco``
     - SIGNOFF FAIL
     - 31
     - its level check alone, because its partition's ECO is open

Both frozen levels pass the release bars and are released. The ECO variant
fails only on its listed row and the level check that follows from it, and
is handed off as not signed off (Numfor-DEMOD integration notes, Variants).
Every run noted that density was not checked. Excerpts are in
``runs/excerpts/*_release.txt``.

Use from a clean checkout
-------------------------

These steps were run as the README gives them:

* ``make -j2 signoff RECORD=--record`` on a clean checkout (run 7), which
  ended on the Makefile order fault described in the run 7 record; after
  the fix, ``make correlation`` and ``make eco-checks`` passed.
* ``make handoff`` in the same checkout: 52 views, each constraint file
  matched pattern by pattern against its hand-off netlist.
* ``make clock-report``, ``make worst-paths``, ``make pin-table``, ``make
  pictures`` and ``make excerpts`` in the same checkout, whose outputs are
  committed.
* ``bash .ci/run`` with an empty ``HOME`` on a clean clone of the release
  commit.

Not run from a clean checkout: ``make unit-size`` and ``make eco-bound``
(run in a working build folder on the same frozen databases, whose DEF is
byte for byte that of run 7), and ``make cases``.
