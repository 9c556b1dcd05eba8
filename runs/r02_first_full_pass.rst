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
