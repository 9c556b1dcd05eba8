Integration notes
=================

Numfor-DEMOD is delivered as one hardened block, ``numfor_demod``, that
contains four placed copies of the hardened partition ``carrier_demod``. The
chip sees only the top's ports (Numfor-DEMOD interface, Top-level ports).
The figures below come from run 24 of the run records, the
databases of ``make -j2 signoff`` on a clean checkout of commit e1404fe, and ``make handoff`` (52 views) on them. The pin
tables are written from the top's final DEF by ``scripts/pin_table.py``.
Releases 1.1 to 1.5 and their metal-only revisions are described at commit
62170eb.

Variants
--------

Two variants of the block are delivered. The frozen variant is signed off
with the kit as installed. The ECO variant takes the late kit update
(Numfor-DEMOD specification, Late kit update): it holds none of the banned
cells and is timed with the updated kit's Liberty, technology LEF and
extraction rules, which ``make kit`` builds into ``build/kit`` from the
installed kit. A chip built with the updated kit must use the ECO variant,
read with ``build/kit``, and the frozen variant belongs to the kit as
installed. Both have the same function, outline, pins, pin order and clock
tree. All four configurations are signed off (SIGNOFF PASS, run 24). After the kit update the partition fills 51.84% of its core, and 2.84% of its placed instances changed beyond the replacements (1.09% at the top).

Spare cells
-----------

Both levels hold clusters of 19 spare cells (Numfor-DEMOD specification,
Spare cells) for a later change in metal alone. Their names are
``spare_NN_KIND_I``, with tie-low nets ``spare_NN_low`` and ``spare_NN_low_2``
to ``_4`` (at most eight loads each) and the tie-high net ``spare_NN_high``,
and the floorplan picture marks each cluster. Unused spare gates have every
input tied, open outputs, and no path that timing sees. Each spare flip-flop
(``spare_NN_sdfrbpq_1``) is clocked by ``clk_core``, reset by the level's
core reset tree, on the scan-enable tree, and stitched into a chain, with
only its data tied low. The chain lengths of ``make check`` and the shift
simulation count it. Every spare is unused in both variants.

.. list-table:: Spare clusters (cluster centre, um)
   :header-rows: 1

   * - Level
     - Clusters
   * - ``carrier_demod``
     - 14 clusters, at the
       centroids of the regions of a 4 x 4 grid that hold at least 200
       cells (``build/carrier_demod/3_place.log`` lists them)
   * - ``numfor_demod``
     - 15 clusters in the south and the north strip, at the centroids of the regions of a 12 x 3 grid
       that hold at least 100 cells (``build/numfor_demod/3_place.log``
       lists them)

Hand-off views
--------------

``make handoff`` writes the views of both levels, frozen and after the ECO,
into ``build/handoff/<variant>/<level>/``, where the variant is ``frozen`` or
``eco`` and the level is ``carrier_demod`` or ``numfor_demod``. Every file is
named after its level. GDS, DEF, LEF and Liberty are copies of what the flow
and the ECO wrote. The netlists, the parasitics and the constraints are
written from the level's final layout by ``flow/lib/handoff.tcl``. The target
fails when any view of the table below is missing or empty. Every row holds
for both levels and both variants, with the differences named in it. The
last column names what reads the view in ``make -j2 signoff`` and ``make
handoff`` on a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - Written by
     - Read by
   * - GDS
     - ``<level>.gds``
     -
     - ``<level>-gds``, ``<level>-eco``
     - The sign-off run of each level (DRC, LVS). The top's run also reads
       the partition's GDS.
   * - DEF
     - ``<level>.def``
     -
     - ``<level>-final``, ``<level>-eco``
     - The sign-off run of each level, as its layout (placement, routing,
       grid, IR drop, parasitics, timing, and the netlists that the run
       writes for itself). Each ECO run also reads the frozen DEF, to compare.
   * - LEF abstract
     - ``<level>.lef``
     -
     - ``views``, ``top-views``, ``<level>-eco``
     - The partition's: the top's layout and the top's sign-off run. The
       top's: nothing.
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - ``views``, ``top-views``, ``<level>-eco``
     - The partition's: the top's layout and the top's sign-off run, one
       corner per timing session. The top's: nothing.
   * - Netlist for simulation and timing
     - ``<level>.v``
     -
     - ``handoff``
     - The constraint check of ``make handoff``. No sign-off check: sign-off
       writes its own netlist from the DEF.
   * - Netlist for LVS
     - ``<level>_lvs.v``
     -
     - ``handoff``
     - Nothing. Sign-off's LVS compares the GDS with a netlist that it writes
       from the DEF.
   * - Parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - maximum, nominal and minimum RC
     - ``handoff``
     - The slow file: the constraint check of ``make handoff``. Otherwise
       nothing: sign-off extracts its own in the same way.
   * - Constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``func``, ``shift``
     - ``handoff``
     - Read back by the constraint check of ``make handoff``. Sign-off reads
       ``constraints/<level>/<mode>.sdc``, from which these are written.

The netlist for simulation and timing leaves out the cells without a signal
pin, whose LEF class is ``CORE SPACER`` (``sg13g2_fill_*`` and
``sg13g2_decap_*``), as the sign-off command's own netlist does. The antenna
diodes stay, because the parasitics hold their pins. The kit has no well-tap
or end-cap cells. The netlist for LVS keeps every cell and names the supply
pins.

The parasitics are extracted with the kit's rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, and
``build/kit/IHP_rcx_patterns.rules`` after the ECO) in the way sign-off
extracts them. These rules hold a nominal model only, so the maximum and
minimum RC corners take its capacitance times 1.12 and 0.88, with resistance
unchanged. The slow corner is timed with the maximum RC and the fast corner
with the minimum.

The constraints are the project's SDC of each mode, read against the netlist
for simulation with the slow corner's parasitics and written out by the
timer. Every object query of the source must match in that netlist, pattern
by pattern, and the written file must then read back in the same way. The port
budgets name the register whose clock arrival is nearest the mean at the slow
corner as their reference pin, so the written files stand alone.
Comments and the reasons for exceptions are not carried over, and are kept in
``constraints/``. The Liberty views of both levels are written one corner per
session from the functional constraints without the slow library's driving
cell, and leave out the path exceptions that name a ``-through`` or ``-to``
point, so they may be slightly pessimistic at those paths.

After the late kit update (Numfor-DEMOD specification, Late kit update) the
``eco`` views hold none of the banned cells and are timed with the updated
kit. Chip integration must read them with the updated technology LEF and
Liberty in ``build/kit``, which ``make kit`` builds from the installed kit.

Placement
---------

The block is a 4:1 rectangle of 5,640 x 1,410 um (Numfor-DEMOD
specification, Floorplan), placed unrotated (orientation N) with its south
edge toward the channelizer and its north edge toward the FEC decoder. The
four partitions stand in one row, 1,360 x 1,050 um each, between a south
strip of 220 um and a north strip of 140 um. Signals use Metal1 to TopMetal1
inside the block. Chip routing may cross the block only on TopMetal2, between
the block's supply straps.

Sample, configuration and reference pins are on the south edge, LLR pins on
the north edge, and clocks, resets, strobe and scan on the west edge. The
pins are 0.2 x 0.72 um on Metal4 (south and north) or 0.72 x 0.2 um on
Metal3 or Metal5 (west), on the routing grid:

.. include:: pins.rst

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal. The block's supply
pins are its TopMetal2 straps: horizontal, 4 um wide, running the whole width
of the die from x = 2.4 to 5,639.0 um, every 75.6 um for each net: 19
``VSS`` straps centred from y = 23.78 to 1,384.58 um, and 18 ``VDD`` straps
37.8 um above each of the first 18. The chip's grid joins them in TopMetal2 at the
block's west and east edges, or by straps of its own on TopMetal2 over them.
The static IR-drop limit of 3% is shared as 1.5% inside the partitions and
1.5% in the top's grid, measured from the TopMetal2 pins, so the chip grid
must deliver the supply at those pins with its own drop budgeted separately.
run 24 gives 0.055% in the partition
and 0.117% in the top (frozen), and 0.057% and 0.121% after the ECO.

The power below is sign-off's, on the testbench's sustained workload (all
four carriers at 20.25 Msym/s over six dwells of QPSK, 8PSK and 16APSK,
16,374 core cycles), at the typical corner (1.2 V, 25 C), with ``clk_core``
at 7.518 ns and the parasitics that sign-off extracts. Glitches are not
counted. The current is the power divided by 1.2 V: the top's figure is what
the chip's grid must deliver at the top's TopMetal2 straps, and includes the
four partitions, each of which draws its own figure through the top's grid
at its TopMetal1 pins. The SRAMs' part (about 1.7 mW in each partition and
0.002 mW for the two at the top) rests on the SRAM Liberty's typical view alone and is an
estimate. A workload with more traffic, or a slower or hotter corner, draws
more.

.. list-table:: Power and supply current (run 24)
   :header-rows: 1

   * - Level and variant
     - Power (mW)
     - Current at 1.2 V (mA)
   * - ``carrier_demod``, frozen
     - 13.26
     - 11.05
   * - ``carrier_demod``, ECO
     - 14.53
     - 12.11
   * - ``numfor_demod``, frozen, four partitions included
     - 58.10
     - 48.42
   * - ``numfor_demod``, ECO, four partitions included
     - 63.39
     - 52.82

Clocks
------

``clk_core`` (133 MHz) and ``clk_ref`` (10 MHz) are asynchronous to each
other. Each clock pin drives one tree, which reaches the partitions' clock
pins ahead of the top's registers by the partitions' own insertion delay.
The table gives the clock's arrival at the registers, from the pin, at each
corner (``make clock-report``, on the hand-off parasitics of run 24; slow
with the maximum RC, fast with the minimum). Skew is the spread between the
earliest and latest register of the level, and the port registers are those
next to the block's signal pins.

.. list-table:: Clock arrival (ns), frozen variant, mean (min to max)
   :header-rows: 1

   * - Level and sinks
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, top registers
     - 3.536 (3.259 to 3.825)
     - 2.284 (2.099 to 2.429)
     - 1.568 (1.424 to 1.625)
   * - ``clk_core``, top port registers, min to max
     - 3.328 to 3.719
     - 2.169 to 2.359
     - 1.498 to 1.599
   * - ``clk_core``, partition clock pins, min to max
     - 1.997 to 2.069
     - 1.328 to 1.367
     - 0.946 to 0.972
   * - ``clk_core`` inside a partition, from its pin
     - 1.372 (1.223 to 1.498)
     - 0.845 (0.757 to 0.912)
     - 0.554 (0.492 to 0.610)
   * - ``clk_core`` inside a partition, port registers, min to max
     - 1.230 to 1.469
     - 0.757 to 0.889
     - 0.497 to 0.570
   * - ``clk_core``, skew of the top's registers (frozen, ECO)
     - 0.566, 0.612
     - 0.329, 0.351
     - 0.202, 0.216
   * - ``clk_core``, skew inside a partition (frozen, ECO)
     - 0.275, 0.284
     - 0.155, 0.158
     - 0.118, 0.123
   * - ``clk_ref``, registers
     - 0.558 (0.538 to 0.563)
     - 0.359 (0.344 to 0.363)
     - 0.247 (0.232 to 0.251)

After the ECO the same trees arrive up to 0.14 ns later at the slow corner
(top registers 3.669, partition registers 1.435 mean).

The partition's SRAMs are clocked ahead of its registers on purpose
(specification, Clock trees): 0.268 to 0.401 ns ahead of the registers' mean at
the slow corner and 0.125 to 0.163 ns at the fast
corner. The top's SRAMs sit on its tree like registers.

Port timing
-----------

The port budgets are those of the sign-off constraints
(``constraints/numfor_demod/func.sdc``). Each external delay counts from the
clock at the block's registers, taken at the register whose arrival is
nearest the mean at the slow corner, so the chip must add the block's
insertion delay above to its own clock arrival at the pins.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_data``, ``smp_valid``, ``smp_tag`` (inputs)
     - ``clk_core``
     - arrive at most 3.4 ns after the clock, hold 0 ns
   * - ``llr_ready`` (input)
     - ``clk_core``
     - arrives at most 3.0 ns after the clock, hold 0 ns
   * - ``llr_data``, ``llr_tag``, ``llr_valid`` (outputs)
     - ``clk_core``
     - need at most 3.0 ns outside, hold 0 ns
   * - ``hop_strobe`` (input)
     - ``clk_ref``
     - arrives at most 30 ns after the clock, and passes a synchronizer
   * - ``rst_core_n``, ``rst_ref_n`` (inputs)
     - none
     - asynchronous; at most 7.0 ns of wire to the synchronizers, no hold
   * - ``scan_in`` (inputs), ``scan_out`` (outputs)
     - ``clk_core``, ``scan_out[0]`` on ``clk_ref``
     - at most 10 ns outside the block (a quarter of the 40 ns shift
       period), hold 0 ns, timed in shift only

Inputs are driven by the equivalent of ``sg13g2_buf_4`` and outputs see
10 fF. The sample and LLR ports are registered next to the pins.
``scan_en`` and ``scan_mode`` are held at 0 in functional operation.

Reset
-----

Both clocks must run while a reset is applied, because the reset
synchronizers assert and release on their clocks. At power-up, hold both
resets low until ``clk_ref`` has made at least four rising edges. After
that, ``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and
``rst_ref_n`` for at least 4 ``clk_ref`` cycles; each may then be released
alone. The core leaves reset on the third or fourth rising edge of
``clk_core`` after its pin rises, and a sample beat is taken from the fifth
(Numfor-DEMOD interface, Resets).

Test
----

Every register, the spare flip-flops too, is on one of ten scan chains
(``scan_in[9:0]`` to ``scan_out[9:0]``). Chains 0 and 1 hold the top's
registers, 1,350 and 1,343 cells long, and chains 2 to 9 the
partitions', two in each partition from west to east, 1,363 and 1,364 cells long. The ``clk_ref`` registers sit at the end of chain 0
behind a lockup latch, so chain 0 ends on ``clk_ref``. In shift mode
``scan_en`` and ``scan_mode`` are 1, both clocks run in phase at 25 MHz,
clock gates are transparent through their test enable, and the resets follow
their pins, which must be held high. SRAM BIST inputs are tied off. The chain
lengths and shift come from ``scripts/scan_shift.py`` on the final netlists
of run 24, both variants.

Fill and density
----------------

The block's GDS holds fill cells, and no metal or Activ fill shapes. The
partitions' rows are filled whole; in the top's strips and channels fill
cells stand only in the 9.6 um columns of a row that hold logic, so the rest
of the strips is empty of front-end layers. The kit's density rules were not
run on the block (the sign-off command notes that density was not checked),
so density fill and its check are left to the chip, whose fill step may
cover the block's empty stretches.

What is open
------------

* None in run 24: the four configurations pass sign-off. The flow's own final report of the top's ECO reads hold misses of up to 0.044 ns at the LLR outputs on the nominal extraction rules, where sign-off reads +0.070 ns at the fast corner (run records, run 24).
* Density was not checked at either level.
* The hand-off constraints lose the comments and the reasons for
  exceptions, which stay in ``constraints/``, and their port budgets name
  one reference register chosen at the slow corner, where sign-off chooses
  one for each corner.
