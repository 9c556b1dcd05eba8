Release 1.3: the whole clean run
================================

Run 15 was ``make -j2 signoff RECORD=--record`` on a clean checkout of
commit e953b3e, on a machine of 15 cores and 47 GB, with sign-off 1.6d.
It rebuilt both levels from RTL freeze 1.3, the spares, the kit update's ECO
and the metal-only LLR fix, signed off the six configurations in three chains,
two at a time, with eight jobs each, and ran every own check, the flat timing
included. The target exited 0 after 98 minutes 51 seconds: the six
sign-offs ended 87 minutes after the start, builds included, and the own
checks 11 minutes later. From minute 37 on, the release runs of the
partition's three configurations and then two of the top's ran beside it
(three jobs each), so the time is somewhat longer than the target alone
would take.

What changed since run 14
-------------------------

Two changes, both in the flow; the RTL is freeze 1.3 as in run 14.

* The tops' slew misses. In run 14 seven pins of one scan-enable branch
  reached 2.71 to 2.75 ns of slew at the slow corner against 2.507 ns.
  The branch is driven by ``rebuffer3169``, a drive-1 buffer that
  placement's timing repair added (it first appears in ``3_place.def``).
  The tree builder then moved the clock gate
  ``u_smp_distribute.u_stage3.u_plan_gate.u_cell`` from x = 2,893 um to
  x = 1,186 um, towards its registers, so the buffer's net ran 1.7 mm:
  0.414 pF of wire in sign-off's extraction. No later repair saw it. The
  functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case
  analysis, and for a net held constant the flow's timer estimates no wire
  at all: in a session on run 14's ``4_cts.odb`` the net showed 0.000 pF
  of wire capacitance and 0 ns of slew, and the design repair left it
  alone, also with the option that buffers the nets of case-held ports
  themselves (``case_port_option`` in ``tools/layout.tcl``). With the case analysis lifted the
  same session estimated 0.302 pF, 0.32 pF on the buffer's pin against
  its limit of 0.30 pF, and the design repair sized it up. This is why run 14's trial of that
  option after global routing changed nothing.
  ``repair_case_held_nets`` in ``flow/lib/common.tcl`` now lifts the case
  analysis of the held ports, estimates, counts slew, capacitance and
  fanout misses, repairs if there is one, and puts the case analysis back.
  It runs after the design repair of the tree stage and of global routing.
  In run 15 it found one capacitance miss at the top's tree stage and
  repaired it, and none elsewhere; in the partition it changes nothing but
  the order of repair after it (one buffer sized differently). The tops'
  electrical check passes at every corner, and the three pending rows are
  gone.
* The partition ECO's recovery share of 3.5% (set after run 14). The ECO
  changed 3.823% of the frozen placed instances beyond the replacements
  (546 removed, 270 resized, 259 moved; 1,075 of 28,118), under the
  target of 4%, at 51.98% utilization.

Results
-------

.. list-table:: Sign-off of run 15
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
     - +0.620
     - +0.066
     - 46.84%
     - 13.148
     - 0.058%
   * - ``numfor_demod``
     - SIGNOFF PASS
     - +1.101
     - +0.035
     - (top)
     - 57.312
     - 0.070%
   * - ``carrier_demod_eco``
     - SIGNOFF PASS
     - +0.058
     - +0.067
     - 51.98%
     - 14.785
     - 0.068%
   * - ``numfor_demod_eco``
     - SIGNOFF PASS
     - +0.659
     - +0.029
     - (top)
     - 64.083
     - 0.073%
   * - ``carrier_demod_fix``
     - SIGNOFF PASS; no cell added, removed, resized or moved, 18 nets
       rerouted
     - +0.058
     - +0.067
     - 51.98%
     - 14.787
     - 0.068%
   * - ``numfor_demod_fix``
     - SIGNOFF OPEN: the frozen check on its ``tool:`` row, all else passes
     - +0.659
     - +0.029
     - (top)
     - 64.092
     - 0.073%

The power targets (13.77, 60.2, 15.41 and 67.0 mW) hold at all six, as
goals in each configuration. The top's IR drop falls from 0.113% in run 14
to 0.070%: its worst point is the root clock buffer by the west edge, which
moved by less than 1 um. The top's hold slack after the ECO fell from
+0.070 to +0.029 ns and its setup slack from +1.176 to +0.659 ns: the
repair of the scan-enable net changed the top's placement after the tree,
and every later repair with it.

Release runs (``signoff run --release``), each with its own output folder,
on run 15's databases: ``carrier_demod``, ``carrier_demod_eco``,
``carrier_demod_fix``, ``numfor_demod`` and ``numfor_demod_eco`` SIGNOFF
PASS (excerpts in ``runs/excerpts/``), and ``numfor_demod_fix``
SIGNOFF FAIL on the frozen check alone, since at a release nothing may stay
open. The top fix's frozen check stops, as in runs 12 to 14, with
"frozen.start is the final layout itself". Pointed at a copy of the start
DEF under another name, it stopped the same way, so the command compares
content; ``scripts/top_fix_frozen.py`` stands in and passed.

Own checks
----------

Every own check of ``make signoff`` passed:

* Flat timing, one netlist of the top with its four copies
  (``scripts/flat_timing.py``), func and shift at slow and fast:

  .. list-table::
     :header-rows: 1

     * - Variant
       - Setup, func slow
       - Hold, func fast
       - Through the copies' ports, setup / hold
     * - Frozen
       - +0.620
       - +0.035
       - +1.425 / +0.105
     * - ECO
       - +0.059
       - +0.029
       - +1.074 / +0.115
     * - Fix
       - +0.059
       - +0.029
       - +1.074 / +0.115

* ``scripts/eco_changes.py``: 3.823% in the partition, 0.749% in the top
  (67 removed); no banned cell in the ECO and fix netlists; the kit check.
* ``scripts/top_fix_frozen.py``: the top's fix DEF equals its ECO DEF, and
  the fixed partition's abstract keeps the ECO abstract's size, 187 pins and
  6 obstruction shapes.
* Clock gating 98.5% (13,134 registers behind 462 gates); scan shift of
  every chain at both levels; the reset check on the RTL and the netlists;
  hop latency 14 cycles of 22; EM at most 0.243 of the limit; the context
  bench; the survivor proofs; slack correlation within 2% of the period at
  every configuration.

Clock trees
-----------

``make clock-report`` on run 15's hand-off parasitics, in ns from the clock
pin, slow corner, frozen variant: the top's ``clk_core`` registers 3.461
(3.266 to 3.683), the partition clock pins 1.792 to 2.010, the registers
inside a partition 1.322 (1.157 to 1.518) from its pin, the partition's SRAMs
0.377 to 0.564 ahead of its registers' mean. The partition clock pins spread
by 0.218 ns, where release 1.2's spread by 0.060; the flat timing above
includes the spread. The whole tables are in the README and the integration
notes.

Not done
--------

* Density rules were not run and the GDS has no fill.
* The fix stage takes spare gates only.
