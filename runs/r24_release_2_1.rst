Release 2.1: the whole clean run
================================

Run 24 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit e1404fe, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
built both levels from the RTL of release 2.1, in which configuration
commits of context words no longer restart a prefetch or hold the dwell
switch, took the late kit update's ECO of each, signed off the four
configurations in two chains side by side and ran every own check. The four
sign-offs passed, every own check passed, and the target ended without an
error after 87 minutes, with CI's test command and sign-off function checks
of the partition running beside it for part of the time.

Run 23 before it
----------------

Run 23 was ``make -j2 gds views top-views eco`` on a clean checkout of
commit 83f786e, the mend without the review's changes to the switch check,
to judge the layouts before the text and the tests were done. The synthesized
netlists of 83f786e and e1404fe are the same (the switch check is not
synthesized), and run 24 repeated run 23's layouts figure for figure. The
partition grew by 2,166 um2 of cells, from 48.10% to 48.25% of its core,
and its ECO stayed inside the 52% outline at 51.84%.

The top's ECO ended with hold misses in its own final report, which times
both corners on the nominal extraction rules::

   slow  hold  worst   -0.044  tns     -0.278  failing 15
   fast  hold  worst   -0.022  tns     -0.083  failing 12

The endpoints are the LLR output ports. Their hold budget is taken against
the mean clock arrival of the top, and the LLR merge's output registers are
clocked 0.67 ns before the register that stands for that mean at the slow
corner. With the per-corner parasitics (``make rc-corners``) the worst
output read -0.007 ns at slow and +0.029 ns at fast, and sign-off's slack
check on run 23's databases read +0.070 ns (fast) and +0.200 ns (slow) for
the top's ECO, with setup +0.142 ns. The layouts were kept; run 24's
correlation check puts the fast hold gap of the top's ECO at 0.041 ns, 0.54%
of the period, the largest of the eight.

Results
-------

.. list-table:: Sign-off of run 24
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
     - +0.474
     - +0.064
     - 48.25%
     - 13.263
     - 0.055%
   * - ``numfor_demod``
     - SIGNOFF PASS
     - +0.162
     - +0.067
     - (top)
     - 58.105
     - 0.117%
   * - ``carrier_demod_eco``
     - SIGNOFF PASS
     - +0.060
     - +0.068
     - 51.84%
     - 14.527
     - 0.057%
   * - ``numfor_demod_eco``
     - SIGNOFF PASS
     - +0.142
     - +0.070
     - (top)
     - 63.387
     - 0.121%

.. list-table:: Against release 2.0 (run 22)
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Partition setup, frozen / ECO (ns)
     - +0.641 / +0.120
     - +0.474 / +0.060
   * - Top setup, frozen / ECO (ns)
     - +0.426 / +0.119
     - +0.162 / +0.142
   * - Partition utilization, frozen / ECO
     - 48.10% / 51.51%
     - 48.25% / 51.84%
   * - Cells changed beyond the replacements, partition / top
     - 3.36% / 0.99%
     - 2.84% (831 of 29,242) / 1.09% (105 of 9,612)
   * - Power, partition / top, ECO (mW)
     - 14.60 / 63.76
     - 14.53 / 63.39
   * - Mutants, partition / top (all, control)
     - 100%, 85% / 90%, 90%
     - 93.3%, 85% / 90%, 90%

Own checks: dwell switch 14 cycles over six hops of the workload, clock
gating 98.4% behind a gate, scan intact at both levels, the context bench's
7,883 trials without an error (hop_done 6 cycles after hop_event without
commits and at most 10 with commits every other cycle, against the
controller's 15), survivor and gating proofs, reset check of RTL and
netlists, current density, no banned cell, flat timing (frozen: setup
+0.162 ns, hold +0.054 ns, through the copies' ports +0.728 / +0.170 ns;
ECO: +0.060 / +0.054 ns, ports +0.312 / +0.183 ns), and every flow slack
within 2% of the period of sign-off's.

The partition's mutant draw left two new survivors in the idle bank's
commit port (the word compare of FFE tap 4 and of tap 0 inverted), because
every commit of the bench then in place was repaired by later commits
before it mattered. The testbench commit after e1404fe (5e0516f) adds a
part of ``context_packet`` that catches both. Run 24's bench and mutant
figures are those of e1404fe's bench. With 5e0516f's bench,
``signoff run --only lock,design,bench,mutants,coverage`` on the partition
passed with 100% of the mutants caught, 85% in control logic (the three
control survivors of run 24 remain), and the same coverage.

The release runs of the four configurations on run 24's databases
(``signoff run --release``, three jobs each, side by side, on the checkout of
e1404fe) all gave SIGNOFF PASS; their excerpts are in ``runs/excerpts``.
Not run or not checked: density rules and fill, as before.
