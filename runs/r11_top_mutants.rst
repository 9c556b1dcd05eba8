Release 1.1: the top's mutant bar with the locked bench
=======================================================

Run 10 left both top configurations open on one check. Of the 30 mutants
drawn over the whole top, the locked bench alone caught 24 and the top reset
bench one more, against a bar of 26, and at a release only the locked bench
counts. Run 11 was ``make -j2 signoff RECORD=--record`` on a clean checkout
of commit aacae44, on a machine of 15 cores and 47 GB: 61 minutes with the
project's own checks. Every final DEF is byte for byte that of run 10, and
``runs/signoff.csv`` was rewritten unchanged, so every layout figure of run
10 stands. The release runs of both top configurations were then made on
run 11's databases.

Cause and fix
-------------

The six mutants that the locked bench missed in run 10 were run again
through the command's own mutant build (its ``mutants/bench0`` simulator,
one mutant at a time) with other arguments of the locked bench's own runs.

* The merge FIFO's entry gate stuck at 1 (carrier 3, entry 0) is caught by
  the ``backpressure`` run at 10 of the seeds 1 to 40, the first being seed
  6, and missed at seed 3. Over all 57 mutants of the top's draw, seed 6
  catches the 33 that seed 3 catches and this one. The bench's
  ``backpressure`` run now uses seed 6.
* The other five were run through ``backpressure``, ``reset_core``,
  ``reset_ref``, ``workload``, ``contexts`` and ``hop_phase`` at seeds 1 to
  12, the reset runs also from random start states (420 runs). None was
  caught in a run that the unmutated design passes.

Those five cannot be seen at a port. One inverts bit 15 of the LMS's
imaginary sum, of which only the sign is registered. ``make survivor-proof``
proves that mutant equal to the RTL in the ``lms`` module by SAT induction,
and finds the sign bit inverted different, as it must. The others are lost
resets of a partition's phase error, which is overwritten before every read,
and of three top registers (the hop scheduler's read flag, a hop bit of the
distribution's second stage and its held hop announcement), whose registers
behind them are in reset for as long as they differ.

The command replaces a mutant that its proof shows to change no output, but
it stopped each of the five undecided. Its proofs run with a limit of 20 CPU
seconds each (28 for some), and a trial of the mutant check at patience 20
in place of 3 wrote the same limits and left the same five survivors,
although patience is documented to multiply every tool's time-out. The
pending rows of both top configurations now start with ``tool:`` for this
reason.

.. list-table::
   :header-rows: 1

   * - Top mutants, all modules (bar 26 of 30)
     - Run 10
     - Run 11
   * - Locked bench alone, which binds at a release
     - 24
     - 25
   * - With the top reset bench
     - 25
     - 25
   * - Control logic (bar 14 of 20)
     - 17
     - 17

The top configurations' sign-off lines from run 11::

  OPEN  mutants      1 of 2 items passed, 668 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
  SIGNOFF OPEN numfor_demod (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  SIGNOFF OPEN numfor_demod_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Timing views by corner
----------------------

The partition's and the top's Liberty views are each written in a session
that reads one corner alone (``flow/lib/views.tcl``), so that the fast view
does not take the slow corner's clock-to-output. In run 11's views, the
partition's ``hop_done`` output rises 2.078 ns after ``clk_core`` at the slow
corner, 1.262 ns at the typical and 0.797 ns at the fast one (smallest load
and input slew).

What failed or went unchecked
-----------------------------

* The top's mutant bar, at both variants, as above. Both top release runs
  fail on this check alone.
* Random start states in RTL simulation. The reset synchronizer asserts and
  releases its output with the clock (specification, Clocks, resets and
  test), so that output can start low. Verilator then sees no falling edge,
  and a register behind a clock gate that stays shut during reset keeps its
  start value, which the asynchronous reset clears by level in silicon. From
  7 of 60 random starts tried on the RTL (Verilator seeds 21, 22, 25, 36,
  41, 54 and 59, with random reset values) the locked bench fails. At seed
  21 a stale entry of the context controller's settings queue reaches
  carrier 0's first dwell, which gives wrong LLRs from its beat 20, and the
  same start passes once the partitions' synchronizers are forced to start
  high for 1 ps, so that their outputs fall (in a copy of the bench outside
  the repository); at the others the packer's overflow assertion fires in
  the first two cycles, before the synchronizer has asserted. The command's
  mutant build, with no mutant active, fails from two of 30 starts (seeds 8
  and 19, a wrong LLR in a first dwell), not traced further. The gate-level
  builds of the synthesized and final top netlists pass from every start
  tried (seeds 4, 5, 8, 19 and 21 of the ``contexts`` run), and so does that
  run in the four-state simulator from an unknown start. No sign-off run
  uses these starts.
* Everything listed for runs 9 and 10 that is not closed here stays open.
