Release 1.1: area recovery and the kit update's ECO again
=========================================================

Run 7 showed that no allowed ECO on the release 1.0 partition could reach
the 52% utilization target (bound 56.48%). Release 1.1 changes how six
units of the partition compute, never what they compute, builds at a new
synthesis goal, freezes the partition again in the same outline (RTL freeze
1.1, commit 3cb168c) and takes the kit update as an ECO on the new
databases. Run 9 was ``make -j2 signoff RECORD=--record`` on a clean
checkout of commit 407a9e4, on a machine of 15 cores and 47 GB: 54 minutes
to the end of the sign-off runs. The project's own checks, which that
``make`` skips after a failed level, were then run by hand in the same
checkout (``make own-checks flat-timing``, the same with ``VARIANT=_eco``,
``make eco-checks correlation``), and ``make eco-bound``. The release runs
(``signoff run --release``) were made on run 9's databases. Run 10 was the
same ``make`` on a clean checkout of commit bbfb6e6, which adds an extra
bench for the top and lists the top's mutant bar as open; it took 57
minutes with the project's checks, rebuilt every database byte for byte as
run 9 did, and gives the figures below.

Cause and fix
-------------

The ECO's area is almost all in the replacements of banned cells, 8.7 um2
each on average, and the frozen partition held 469,730 um2 of standard
cells with 9,363 banned ones. Registers, at 63.5 um2 a scan flip-flop, were
45% of it. The changes therefore took out registers and multipliers where
the slot leaves time (specification, Area recovery): the LMS back-rotation
on two multipliers over two cycles, one FFE sample window with a copy of
the preload, complex sums registered in place of products in the FFE and
DFE, DFE decisions held as 5-bit point codes, the demapper's multiples
formed where they are used, the context SRAMs' words taken into the idle
bank without a capture stage, and a two-beat LLR FIFO. Synthesis builds at
high effort with area as its goal. The ECO may size frozen cells on paths
that still miss 0.2 ns after the replacements are sized.

Each RTL change passed the bench, the mutant and coverage bars at the
partition, and a comparison of the old and new unit through the bench runs
(outside the repository; for the DFE, a formal comparison of the old and new
unit); the context controller also got a bench of its own
(``make context-bench``).

Before and after, by unit
-------------------------

At synthesis, from ``make unit-size`` on release 1.0 (commit 5ff66a6) and
on this run's RTL. Release 1.1's figures include the new synthesis goal.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Banned-family cells
   * - ``u_context``
     - 3,824 to 3,648
     - 855 to 741
     - 254,438 to 248,878
     - 1,290 to 1,260
   * - ``u_ffe``
     - 5,563 to 4,895
     - 705 to 500
     - 81,261 to 66,351
     - 1,727 to 1,712
   * - ``u_demapper``
     - 3,537 to 2,245
     - 230 to 118
     - 43,764 to 26,374
     - 1,087 to 794
   * - ``u_dfe``
     - 3,013 to 2,467
     - 315 to 183
     - 41,220 to 31,366
     - 993 to 859
   * - ``u_lms``
     - 3,729 to 2,617
     - 4 to 5
     - 35,843 to 25,440
     - 1,355 to 1,027
   * - ``u_pack``
     - 511 to 349
     - 241 to 154
     - 14,391 to 9,397
     - 112 to 70
   * - other units
     - 8,288 to 7,932
     - 942 to 940
     - 185,580 to 183,297
     - 2,656 to 2,601
   * - flat synthesis
     - 27,576 to 23,453
     - 3,292 to 2,641
     - 649,707 to 584,353
     - 9,222 to 8,457

The units' banned cells are counted in the synthesis that keeps module
borders; the last row in the flat one.

The placed partition
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 7)
     - Release 1.1 (run 9)
   * - Standard cells placed, frozen
     - 31,508 cells, 469,730 um2
     - 27,067 cells, 393,142 um2
   * - Scan flip-flops
     - 3,292, 209,213 um2
     - 2,641, 167,799 um2
   * - Banned cells in the frozen layout
     - 9,363
     - 8,565
   * - Utilization, frozen
     - 51.37%
     - 45.96%
   * - Utilization after the ECO
     - 57.12%
     - 51.18%
   * - ECO bound (``make eco-bound``)
     - 56.48%
     - 50.49%
   * - Setup slack at slow, frozen and after the ECO (sign-off)
     - +0.758 ns, +0.198 ns
     - +0.360 ns, +0.131 ns
   * - Hold slack at fast, frozen and after the ECO (sign-off)
     - +0.070 ns, +0.073 ns
     - +0.059 ns, +0.060 ns
   * - Power (sign-off, workload activity), frozen and after the ECO
     - 18.04 mW, 20.05 mW
     - 15.27 mW, 17.07 mW
   * - Static IR drop, frozen and after the ECO
     - 0.062%, 0.062%
     - 0.064%, 0.067%
   * - Placed instances changed by the ECO beyond the replacements
     - 3.05%
     - 3.17%

The frozen setup slack falls from +0.758 to +0.360 ns. The demapper's
metrics, now formed from the soft symbol in the cycle that uses them, bind
behind the sequencer's phase select, followed by the recurrence's slicer to
phase detector path (+0.392 ns); the area goal of synthesis also keeps less
spare time. After the ECO the same demapper paths and the DFE's update lane
bind, through replaced cells (+0.131 ns).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run 9
     - Run 10
     - Release bars (run 9's databases)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Utilization
     - IR drop
   * - ``carrier_demod``
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
     - +0.360
     - +0.059
     - 45.96%
     - 0.064%
   * - ``numfor_demod``
     - SIGNOFF FAIL on mutants alone
     - SIGNOFF OPEN on mutants alone
     - SIGNOFF FAIL on mutants alone
     - +1.135
     - +0.075
     -
     - 0.072%
   * - ``carrier_demod_eco``
     - SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (31 checks)
     - +0.131
     - +0.060
     - 51.18%
     - 0.067%
   * - ``numfor_demod_eco``
     - SIGNOFF FAIL on mutants alone
     - SIGNOFF OPEN on mutants alone
     - SIGNOFF FAIL on mutants alone
     - +0.795
     - +0.073
     -
     - 0.078%

In run 9 the top's mutants failed: 24 of 30 drawn over all modules were
caught, against a bar of 26 (release 1.0's draw: 26 of 30). The partition's
new text moved the draw, which held six survivors:

* a bit of the LMS's imaginary sum below its sign inverted, where only the
  sign is registered; no output can show it;
* a clock-gate enable of one merge FIFO entry stuck at 1;
* four lost resets (the hop scheduler's read flag, a hop bit of the sample
  distribution's second stage, the distribution's held hop announcement,
  and a partition's phase error), each of which the registers behind it
  flush or overwrite before it is read.

A bench of the top's resets (``tests/top/``, an extra bench of both top
configurations) drives core and reference resets in mid-traffic at the
shortest lengths, with long LLR stalls and odd dwells ahead of them, and
checks the ports against the interface manual. It catches the merge FIFO
mutant, so run 10 counts 25 of 30. The other five cannot be seen at any
port, and the mutant netlist keeps no internal names for a bench to read.
The bar is therefore listed in ``tb/pending`` for both top variants, and
the release runs, where extra benches do not count, fail on it.

Worst paths and correlation
---------------------------

Run 10's twenty worst setup and hold endpoints of each configuration, by
unit and cause (``make worst-paths``):

.. include:: r10_worst_paths.rst

The flow's extracted slack against sign-off's (``make correlation``):

.. include:: r10_correlation.rst

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - After the ECO
   * - Flat timing across the hierarchy (``scripts/flat_timing.py``), setup
       at slow and hold at fast, function mode
     - +0.360 ns, +0.071 ns
     - +0.131 ns, +0.073 ns
   * - Grid current against the DC limits (``scripts/check_em.py``)
     - 0.19 of the limit
     - 0.20 of the limit
   * - Clock gating share (``scripts/clock_gating_share.py``)
     - 91.3% of 13,191 registers
     - 91.3%
   * - Scan chains flushed (``scripts/scan_shift.py``)
     - 2 and 10 chains
     - 2 and 10 chains
   * - Dwell switch (``scripts/hop_latency.py``)
     - 14 cycles at most, limit 22
     - RTL unchanged
   * - Reset check, RTL and final netlists (``scripts/reset_xcheck.py``)
     - pass
     - pass
   * - Context controller bench (``make context-bench``)
     - 603 trials, pass
     - RTL unchanged
   * - No banned cell (``scripts/banned_cells.py``)
     -
     - none at either level
   * - Flow against sign-off slack (``make correlation``)
     - within 0.011 ns at all eight
     - (same run)

What failed or went unchecked
-----------------------------

* The top's mutant bar, at both variants, as above.
* The packer's overflow assertion is disabled only by the partition's own
  synchronized reset, so a run from a random start state can trip it before
  that reset has acted. The top reset bench saw it with a random start; no
  sign-off run tripped it.
* Density rules were not run, as in release 1.0.
* The lock-step comparisons of old and new units ran outside the
  repository and are not repeatable from it; the bench, the mutant and
  coverage bars, the equivalence check of the placed netlist and the context
  controller bench are.
* A fault found by reasoning in the context controller (a prefetch word
  taken after a restart) is not caught by the locked bench; the context
  controller bench catches it.
