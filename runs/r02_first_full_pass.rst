First full pass
===============

Both levels were taken from synthesis to GDS with ``FFE_TAPS`` at 6, on the
outline derived from the first routed partition (1,360 x 1,050 um, top
5,640 x 1,410 um), and the partition then went through the sign-off command.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carrier_demod``
     - ``numfor_demod``
   * - Placed instances
     - 31,595
     - 8,810 (4 partitions, 2 SRAMs)
   * - Repair buffers and inverters
     - 2,395 and 1,109
     - 2,598 and 198
   * - Utilization
     - 51.6%
     - 10.9% of strips and channels
   * - Register clock latency, slow, mean and spread
     - 1.496 ns, 0.245 ns
     - 3.448 ns, 0.431 ns
   * - Port registers, farthest from the mean (slow, fast)
     - 0.137 ns, 0.049 ns
     - 0.125 ns, 0.046 ns
   * - Worst clock-pin slew, typical
     - 135 ps
     - 140 ps
   * - Global-route overflow before detailed routing
     - 0
     - 0
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Setup and hold slack, slow, extracted
     - +0.762 ns, +0.261 ns
     - +0.962 ns, +0.164 ns
   * - Setup and hold slack, fast, extracted
     - +1.806 ns, +0.071 ns
     - +2.869 ns, +0.068 ns

The slacks are the flow's, from one nominal extraction; sign-off extracts its
own at each corner.

The first global routes overflowed at the west mouth of the channel between
the stacked context SRAMs and at the channels' mouths into the top's north
strip. A Metal2 and Metal4 obstruction now closes the 1.3 um sliver east of
the context SRAMs, so the upper SRAM's nets leave by the west mouth as
planned, the SRAM's output registers are placed in the channel under its
pins, and cell density is capped at 40% in front of the mouth (30% at the
top's channel mouths). The congestion map is ``doc/images/carrier_demod_congestion.png``.

About 2,500 repair buffers at the top were traced to their cause. Only 44
came from setup repair and 66 from hold repair; 421 came from one tie cell
that drove 2,418 reset pins, which is now split before timed placement, and
the rest are the ``scan_en`` tree, repeaters on the registered buses and
high-fanout decode. Two constraint faults were found on the way: the reset
pins' input delay counted from the tree's mean arrival, which cost the
partition's reset path 1.7 ns and failed it by 0.154 ns after routing, and
the scan ports were timed at 133 MHz in ``func``.

The two context SRAMs are clocked about 0.65 ns before the registers (0.85 ns
against a mean of 1.50 ns), because no register-tree branch lies within
300 um of their clock pins. Timing passes with it.

The first sign-off attempt could not read the DEF: the flow used the kit's
own technology LEF, whose TopVia1 generate rule is named differently from the
flow platform's LEF that sign-off reads. The flow now reads the platform's
views, and both levels were rebuilt from synthesis (same slacks at the
partition, +0.962 ns instead of +1.013 ns at the top).

Sign-off
--------

The partition's first whole run passed 24 checks, DRC and LVS among them,
and failed four, all in the configuration rather than the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Fix
   * - equiv, rtl
     - ``3264 of 3292 registers' next states differ from the synthesised
       netlist``
     - Scan, inserted after synthesis, is declared with ``scan_en`` and
       ``scan_mode`` held at 0
   * - crossings
     - ``rst_core_n (asynchronous) to u_reset_sync.stages[0]`` with no entry
     - The reset synchronizer is declared for ``func``
   * - sdc
     - ``no [[timing.port]] gives input_ns`` for the partition's ports
     - The partition's own port budgets (1.5 ns on each side) are stated

The second whole run gave SIGNOFF PASS (``runs/excerpts/carrier_demod_signoff.txt``):
setup slack +0.966 ns at the slow corner, hold +0.095 ns at the fast corner,
98.96% of lines and 98.01% of branches covered, every mutant bar met, static
IR drop 0.062%, no DRC marker (the extra rules included), LVS clean.

The top's first whole run could not read its netlist: each buffer of the
clock trunk had the name of the net it drives. It also failed hold in
``shift`` at ``scan_out[0]`` (-1.72 ns), whose last register is clocked by
``clk_ref`` while the output was timed against ``clk_core``, and at the
synchronizer's functional input from ``clk_ref`` (-1.42 ns), which shifting
never uses. The buffers were renamed, ``scan_out[0]`` is now timed against
``clk_ref``, the unused path is bounded without a hold check, and the
strobe synchronizer, the partitions' own reset synchronizers, the scan inputs
and the lockup latch are declared.
