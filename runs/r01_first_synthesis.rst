First synthesis and trial placement
===================================

Both levels were synthesized at the slow corner from the complete RTL with
``FFE_TAPS`` at 8, and placed on the plan's first floorplan (partition
1,280 x 970 um, top 5,320 x 1,330 um).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Cells placed
     - Utilization
     - Placed WNS
   * - ``carrier_demod``
     - 28,630
     - 3,186
     - 31,960
     - 59.1%
     - +0.612 ns
   * - ``numfor_demod`` (own logic)
     - 4,653
     - 2,627
     - 7,510
     - 10.7% of the strips
     - +1.373 ns

The partition is 1.8 times the plan's estimate of 16,000 cells. A synthesis
of each module gave the largest parts as the FFE (86,000 um2), the DFE and the
demapper (39,000 um2 each), the LMS (36,000 um2) and the two tap banks
(50,000 um2 together). The taps move size less than the plan assumed: 27,617
cells at 6 taps and 32,903 at 12. ``FFE_TAPS`` was set to 6, the value
nearest the estimate. Nothing was removed or added to reach a size.

The top's own logic is 4,653 cells against an estimate of 12,000, because its
FIFOs are 8 entries deep and its bus carries no more than it needs.

Before setup repair the partition's worst path was the derotation multiply in
cycle c0 of the carrier loop (``u_nco.phasor`` to ``u_derotator.z``, 6.75 ns
of arrival). At the top it was the test and reset wires to ``u_carrier3``
(``scan_in[8]`` to its partition pin, -1.438 ns), which repair closed with
about 2,700 buffers.

The partition's utilization missed the specification's 52%, so the outline
was derived again from the next run's routed area.
