Release 1.4: the whole clean run
================================

Run 17 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit aaca39f, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
rebuilt both levels from RTL freeze 1.3, the spares, the kit update's ECO,
the LLR fix and the hold and gap fix, signed off the eight configurations in
four chains, two at a time, with eight jobs each, and ran every own check,
the flat timing of all four variants included. The target exited 0 after
119 minutes 33 seconds: the eight sign-offs ended 104 minutes after the
start, builds included, and the own checks 16 minutes later. From minute 55
on, the release runs ran beside it (three jobs each).

What changed since run 15
-------------------------

The RTL, flow and constraints of the six configurations of release 1.3 are
unchanged, and their layouts, figures and verdicts came out as in run 15.
The new parts are the fix2 variant (``eco/plan_hold_gap``, ``eco/fix2.mk``,
``signoff/*_fix2.toml``), the patch finder's new state bits and cuts, and the
fix stage's spare flip-flops (run 16).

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
   signoff: every configuration signed off or open

The release runs passed for seven configurations; ``numfor_demod_fix``
failed on its frozen check alone, which stands on its ``tool:`` row.

.. list-table:: The fix2 variant
   :header-rows: 1

   * - Figure
     - ``carrier_demod_fix2``
     - ``numfor_demod_fix2``
   * - Setup, slow (sign-off)
     - +0.058 ns
     - +0.476 ns
   * - Hold, fast (sign-off)
     - +0.067 ns
     - +0.028 ns
   * - Power on the workload
     - 14.79 mW
     - 64.10 mW
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 26
     - 53
   * - Utilization
     - 51.98%
     - (no target)
   * - IR drop
     - 0.068%
     - 0.073%

Own checks
----------

Every own check passed at every variant: floorplan, context bench, survivor
proof, reset check on RTL and netlists, dwell switch (14 cycles, on the
patched RTL and bench for fix2), clock-gating share (98.5% at every
variant), scan shift through every chain, the grid's current limits, the
patched model's tests, the kit check, no banned cell in the six kit-update
netlists, 3.823% and 0.749% changed by the ECO, the top fix's frozen stand-in,
and every flow slack within 2% of the period of sign-off's. Flat timing:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup
     - Hold
     - Through the copies' ports (setup / hold)
   * - Frozen
     - +0.620 ns
     - +0.035 ns
     - +1.425 / +0.105 ns
   * - ECO and LLR fix
     - +0.059 ns
     - +0.029 ns
     - +1.074 / +0.115 ns
   * - Hold and gap fix
     - +0.059 ns
     - +0.028 ns
     - +0.922 / +0.110 ns

Not run here: ``make clock-report`` figures for the fix2 variant, whose
tree is the fix's (sign-off's frozen check keeps it), and the kit's density
rules, as before.
