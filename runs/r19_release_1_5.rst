Release 1.5: the whole clean run
================================

Run 19 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit f2f702f, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
rebuilt both levels from RTL freeze 1.3, the spares, the kit update's ECO,
the LLR fix, the hold and gap fix and the late announcement fix, signed off
the ten configurations in five chains, two at a time, and ran every own
check, the flat timing of all five variants included. The target exited 0
after 148 minutes: the ten sign-offs ended 126 minutes after the start,
builds included, and the own checks 22 minutes later. From minute 41 on,
the release runs ran beside it, two at a time with four jobs each, and
``make handoff`` wrote 130 views after it.

What changed since run 17
-------------------------

The RTL, flow and constraints of the eight configurations of release 1.4
are unchanged, and their layouts, figures and verdicts came out as in run
17; the fix stage's new options apply to the fix3 stage alone. The new
parts are the fix3 variant (``eco/late_announce``, ``eco/fix3.mk``,
``signoff/*_fix3.toml``) and the fix stage's changes of run 18.

Verdicts
--------

.. code-block:: text

   configuration        verdict  checks not passed
   carrier_demod        PASS     -
   numfor_demod         PASS     -
   carrier_demod_eco    PASS     -
   numfor_demod_eco     PASS     -
   carrier_demod_fix    PASS     -
   numfor_demod_fix     OPEN     frozen open
   carrier_demod_fix2   PASS     -
   numfor_demod_fix2    PASS     -
   carrier_demod_fix3   OPEN     frozen open
   numfor_demod_fix3    OPEN     levels open
   signoff: every configuration signed off or open

``carrier_demod_fix3`` passes every check but ``frozen``, which stops with
"frozen.start is the final layout itself": its layout is the hold and gap
fix's, since the late announcement fix is at the top alone. It stands on a
``tool:`` row, and ``scripts/top_fix_frozen.py`` passed on it in ``make
eco-checks``. ``numfor_demod_fix3`` passes every check but ``levels``,
which is open because its partition's report is OPEN. Its own frozen check
passed: no cell added, removed, moved or resized, base layers, clock tree,
pins, pin order and outline kept, 35 nets routed again.

The release runs passed for seven configurations. ``numfor_demod_fix`` and
``carrier_demod_fix3`` failed on their frozen checks alone, and
``numfor_demod_fix3`` failed on ``levels`` alone (its partition open).

The fix3 variant
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carrier_demod_fix3``
     - ``numfor_demod_fix3``
   * - Setup, slow / hold, fast (sign-off)
     - +0.058 / +0.067 ns
     - +0.454 / +0.034 ns
   * - Power on the workload, typical (goal 15.41 / 67.0 mW)
     - 14.79 mW
     - 64.11 mW
   * - Utilization
     - 51.98%
     -
   * - IR drop
     - 0.068%
     - 0.073%
   * - Mutants caught, all / control logic
     - 100% / 80%
     - 90% / 90%
   * - Coverage, lines / branches
     - 99.0% / 98.0%
     - 99.2% / 98.3%
   * - Bench (twelve runs, every test of the variant)
     - pass
     - pass, and the reset bench
   * - Flat timing, setup / hold; through the copies' ports
     -
     - +0.059 / +0.034 ns; +0.893 / +0.110 ns
   * - Scan chains, spare flip-flops on them
     - 2 chains, 14
     - 10 chains intact, 71
   * - Clock gating share
     -
     - 98.5%
   * - Dwell switch on the workload, patched RTL and bench
     -
     - 14 cycles (limit 22)

The top's setup slack went from +0.476 ns (fix2) to +0.454 ns; the worst
path is not one that the fix touched. Every own check passed at all five
variants: the context bench, the survivor proof, the reset check on RTL and
netlists, the hop latency, clock gating, scan shift, the grid's current
limits, the patched models' tests (74 and 87), the fix3 RTL checks, no
banned cell, under 4% of cells changed by the ECO, the frozen stand-ins,
and the flow's slack within 2% of the period of sign-off's everywhere.
