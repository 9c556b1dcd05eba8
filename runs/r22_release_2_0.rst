Release 2.0: the whole clean run
================================

Run 22 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit 286dcb3, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
built both levels from the RTL of release 2.0 (the merged fixes and the five
mends), took the late kit update's ECO of each, signed off the four
configurations in two chains side by side and ran every own check. The
four sign-offs passed. The target exited with status 2 after 63 minutes on
one own check, the flat timing, which failed at link in all eight sessions::

   FAIL: flat func slow: link: Warning 199: .../numfor_demod/layout/final.v line 28899,
   module RM_IHPSG13_2P_256x32_c2_bm_bist not found for instance \u_hop_scheduler.u_plan_sram.

Its script read the Liberty of the single-port 256x32 SRAM that the top no
longer uses. With the script mended (the commit after 286dcb3), ``make
flat-timing`` and ``make flat-timing VARIANT=_eco`` pass on run 22's
sign-off outputs. Every other own check passed in the run.

Run 21 before it
----------------

Run 21 was the same target on commit 6f14596. Both partition configurations
passed, and the top's ECO failed sign-off's slack on one endpoint::

   fail setup/func/slow_1p08V_125C: -0.058887 ns (at least 0),
   u_llr_merge.g_fifo[3].u_fifo.not_empty$_DFF_PP0_/Q to u_llr_merge.llr_data[35]$_DFF_PP0_/D

The flow had read the path at +0.145 ns. It runs through a drive-1 repair
buffer with six loads (0.36 ns, slew 0.37 ns) and an ECO replacement, and
the ECO's setup rescue, which sizes frozen cells on paths under its margin,
had stopped at 0.1 ns. The top's rescue margin is now 0.3 ns; it sizes five
frozen cells in place of two, the flow reads +0.323 ns and sign-off +0.119
ns. Run 21 was stopped after that result, before the top's frozen sign-off
ended; run 22 replaces it.

Results
-------

.. list-table:: Sign-off of run 22
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
     - Power (mW)
     - IR drop
   * - ``carrier_demod``
     - SIGNOFF PASS
     - +0.641
     - +0.075
     - 48.10%
     - 13.344
     - 0.055%
   * - ``numfor_demod``
     - SIGNOFF PASS
     - +0.426
     - +0.049
     - (top)
     - 58.538
     - 0.061%
   * - ``carrier_demod_eco``
     - SIGNOFF PASS
     - +0.120
     - +0.076
     - 51.51%
     - 14.596
     - 0.059%
   * - ``numfor_demod_eco``
     - SIGNOFF PASS
     - +0.119
     - +0.050
     - (top)
     - 63.761
     - 0.064%

.. list-table:: Against release 1.5 (run 19), frozen and ECO
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 22
   * - Partition setup, frozen / ECO (ns)
     - +0.620 / +0.058
     - +0.641 / +0.120
   * - Top setup, frozen / ECO (ns)
     - +1.101 / +0.659
     - +0.426 / +0.119
   * - Partition utilization, frozen / ECO
     - 46.84% / 51.98%
     - 48.10% / 51.51%
   * - Power, partition / top, ECO (mW)
     - 14.79 / 64.08
     - 14.60 / 63.76
   * - Mutants, partition / top (all, control)
     - 100%, 80% / 90%, 90%
     - 100%, 85% / 90%, 90%

The top's frozen setup fell from +1.101 to +0.426 ns; its worst path is now
in the LLR merge, on the endpoint named above. Own checks: dwell switch 14
cycles over six hops of the workload, clock gating 98.4% behind a gate,
scan intact at both levels with every spare on a chain, context bench 603
trials without an error, survivor proof, reset check of RTL and netlists,
current density, no banned cell, 3.36% and 0.99% changed beyond the
replacements, every flow slack within 2% of the period of sign-off's.

The release runs of the four configurations on run 22's databases
(``signoff run --release``, three jobs each, side by side) all gave SIGNOFF
PASS; their excerpts are in ``runs/excerpts``. Not run or not checked:
density rules and fill, as before.
