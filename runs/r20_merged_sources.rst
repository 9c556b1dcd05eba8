Merged sources: first layouts and the ECO's area
================================================

Run 20 was a series of layouts in one working tree, with ``make`` at four
threads, of the sources in which the LLR, hold and gap, and late
announcement fixes stand in the RTL itself, with the five mends (two-port
plan and reference SRAMs, loss records past 255 losses, LMS steps rounded
toward zero, the switch check's hop in the cycle of ``hop_done``). It
decided the partition's area. Slacks are the flow's, on the extraction that
sign-off uses.

First layout
------------

Both levels closed as frozen layouts at the first try: the partition at
+0.589 ns setup and +0.066 ns hold, the top at +1.037 and +0.055 ns, with the
two-port SRAMs at the west end and the middle of the south strip. The
partition's ECO did not: -0.650 ns setup with 159 failing endpoints and
53.8% utilization. The worst paths ended in the DFE taps and went through the
LMS step, where the first form of the rounding put a 17-bit adder in series
with the tap's adder::

   u_sequencer.phase_onehot[0] -> u_dfe.mac_tap[6]              -1.140 ns (after the replacements)
   u_dfe.history[5][4] -> u_context.u_live_bank.g_dfe[3].tap[6]   -0.855 ns (after sizing)

The step now takes the arithmetic shift and adds the rounding's one as a
carry into the tap's adder. The LMS unit fell from 32,257 to 26,316 um2 at
synthesis, and the ECO's worst path came back to +0.022 ns, in the FFE's
multiplier, which the mends do not touch.

Area after the kit update
-------------------------

.. list-table:: Partition, frozen and after the ECO
   :header-rows: 1

   * - Step
     - Frozen cells (um2)
     - Frozen utilization
     - ECO bound
     - ECO utilization
     - ECO setup (ns)
   * - Carry-in LMS step
     - 671,061
     - 47.42%
     - 52.128%
     - 52.83%
     - +0.022
   * - Same, ECO with 3.9% of changes and a setup floor of 0.35 ns
     - 671,061
     - 47.42%
     - 52.128%
     - 52.83%
     - +0.039
   * - Loss records counted down in the data register
     - 669,831
     - 47.33%
     - 52.017%
     - not run
     - not run
   * - Synthesis and repair without ``a22oi_1``
     - 680,663
     - 48.10%
     - 50.801%
     - 51.51%
     - +0.172

The merged fixes and the mends add about 7,300 um2 at synthesis to the
sources of release 1.5 (591,031 to 598,316 um2), almost all in the sample
buffer's wider loss counts. The ECO bound showed that no allowed ECO could
bring that frozen partition under 52%: the 3,218 ``a22oi_1`` cells alone
cost the replacements 40,993 um2. Giving the ECO more of its change budget
removed no further buffer (94 in both trials) and sized nothing down, since
few buffers are left with the slack and the short span that removal needs.

The kit update is known at this freeze, so the partition is synthesized and
repaired without ``a22oi_1``. Synthesis maps those functions to other cells
(1,302 ``a221oi_1`` for 341), the frozen partition grows by 10,800 um2 and
gains slack, and the ECO replaces 6,934 banned cells for 8,910 before and
ends at 51.51%, with 3.36% of the instances changed beyond the replacements
(374 removed, 313 resized, 281 moved). The top's ECO ends at +0.145 ns setup,
on the LLR merge's output register.

Not run here: sign-off. The release run (run 21) signs off these layouts.
