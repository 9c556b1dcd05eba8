Integration notes
=================

Numfor-DEMOD is delivered as one hardened block, ``numfor_demod``, that
contains four placed copies of the hardened partition ``carrier_demod``. The
chip sees only the top's ports (Numfor-DEMOD interface, Top-level ports).
Release 1.5's figures come from run 19 of the run records, the databases
of ``make -j2 signoff`` on a clean checkout of commit f2f702f, and ``make
handoff`` (130 views) on them. Run 19 rebuilt the eight configurations of
release 1.4 (commit aaca39f, run 17) and run 17 the six of release 1.3
(commit e953b3e, run 15) with the same layouts and figures, so the power,
supply current, IR drop and clock tables below name run 15 and hold for
runs 17 and 19 as well. The
spare clusters, the port timing and the pin tables are release 1.2's (run 13
at commit 0ad4a5f) where they say so; release 1.3 changed neither the
floorplan nor the ports.

Variants
--------

Two variants of the block are delivered. The frozen variant was signed off
with the kit as installed. The ECO variant takes the late kit update
(Numfor-DEMOD specification, Late kit update): it holds none of the banned
cells and is timed with the updated kit's Liberty, technology LEF and
extraction rules, which ``make kit`` builds into ``build/kit`` from the
installed kit. A chip built with the updated kit must use the ECO variant,
read with ``build/kit``; the frozen variant belongs to the kit as installed.
Both have the same outline, pins, pin order and clock tree. In release 1.3
(run 15) both levels are signed off in the frozen and ECO variants, the
partition at 51.98% after the kit update, with 3.82% of its instances
changed beyond the replacements. Release 1.2's top missed the mutant bar,
which release 1.3 meets (27 of 30).

Release 1.2 adds a third variant, ``fix``, a metal-only fix on the ECO
variant's layouts (Spare cells and metal-only fixes, below). It sends each
field of an odd payload's absent symbol as 00000 in place of 10000
(Numfor-DEMOD interface, LLR port); every other bit, tag and handshake is
that of the ECO variant. Its partition differs from the ECO's in metal only,
and the top's own layout is the ECO's, with the fixed partition placed in
it. A chip that takes the fix reads it with ``build/kit`` too.

Release 1.4 adds a fourth variant, ``fix2``, the hold and gap fix, a second
metal revision on the fix variant's layouts at both levels. At the ports it
adds ``PLAN_CTRL`` bit 16 (``HOLD``), which holds the plan on one entry, and
erases every payload symbol of a dwell from its first lost symbol on
(Numfor-DEMOD interface, ``PLAN_CTRL`` and LLR port). Pins, pin order,
outline, clock tree and base layers are those of the fix variant. Each level
has one new register, on a spare flip-flop:

.. list-table:: New registers of the fix2 variant
   :header-rows: 1

   * - Level
     - Register in the patched RTL
     - Instance in the layout
     - Reset
   * - ``carrier_demod``
     - ``u_sequencer.payload_gap``
     - ``spare_03_sdfrbpq_1``
     - 0, core reset
   * - ``numfor_demod``
     - ``u_hop_scheduler.plan_hold``
     - ``spare_04_sdfrbpq_1``
     - 0, core reset

The layout keeps the spare flip-flop's name, so a tool that pairs the fixed
netlist with the patched RTL by name must take this table, which the fix
stage also writes as ``build/<level>_fix2/7_fix_registers.txt``.

Release 1.5 adds a fifth variant, ``fix3``, the late announcement fix, a
third metal revision on the fix2 variant's layouts, at the top alone. After
the first hop since a core reset the hop scheduler sends one announcement a
dwell, and a ``PLAN_CTRL`` write's announcement that comes later waits for
the next hop (Numfor-DEMOD interface, ``PLAN_CTRL``; Numfor-DEMOD
specification, Late announcement fix). Software sees a write in the middle
of a dwell reach the dwell after next, and every dwell switch after the
first meets the bound whatever the write's time. The partition's fix3
netlist and layout are its fix2 ones; the top places them and has two new
registers on spare flip-flops:

.. list-table:: New registers of the fix3 variant
   :header-rows: 1

   * - Level
     - Register in the patched RTL
     - Instance in the layout
     - Reset
   * - ``numfor_demod``
     - ``u_hop_scheduler.hop_seen``
     - ``spare_03_sdfrbpq_1``
     - 0, core reset
   * - ``numfor_demod``
     - ``u_hop_scheduler.window_sent``
     - ``spare_02_sdfrbpq_1``
     - 0, core reset
   * - ``numfor_demod``
     - ``u_hop_scheduler.plan_hold`` (from fix2)
     - ``spare_04_sdfrbpq_1``
     - 0, core reset
   * - ``carrier_demod``
     - ``u_sequencer.payload_gap`` (from fix2)
     - ``spare_03_sdfrbpq_1``
     - 0, core reset

Errata by variant
-----------------

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Frozen, ECO
     - Fix
     - Fix2
     - Fix3
   * - Absent symbol of an odd payload
     - 10000 in each field
     - 00000
     - 00000
     - 00000
   * - ``PLAN_CTRL`` write whose announcement reaches a partition less
       than 43 cycles before a hop
     - the switch waits for the fetch (50 cycles in the partition, run 18)
     - as frozen
     - as frozen
     - cannot happen: one announcement a dwell, a later write waits for
       the next hop
   * - Rule that keeps ``PLAN_CTRL`` writes 64 cycles from a hop
     - needed
     - needed
     - needed
     - dropped; a start-up rule for the first hop after a core reset only
   * - Dwell that a ``PLAN_CTRL`` write in the middle of a dwell reaches
     - the next
     - the next
     - the next
     - the one after next
   * - A hop that comes before its dwell's announcement (plan SRAM writes
       delaying the read past the next hop)
     - every partition waits until a core reset
     - as frozen
     - as frozen
     - as frozen; the interface keeps plan SRAM packets out of the 16
       cycles after a strobe
   * - ``HOLD`` and the gap erasure
     - absent
     - absent
     - present
     - present
   * - Switch check in the RTL
     - leaves out hops whose banks are not ready
     - as frozen
     - also hops within four cycles of an announcement
     - every hop but the first after a reset, one behind waiting hops, or
       one within 34 cycles of a switch that ended late

Spare cells and metal-only fixes
--------------------------------

Both levels hold clusters of 19 spare cells (Numfor-DEMOD specification,
Spare cells), 14 in each partition and 16 in the top's strips. Their names
are ``spare_NN_KIND_I``, with tie-low nets ``spare_NN_low`` and
``spare_NN_low_2`` to ``_4`` (at most eight loads each) and the tie-high net
``spare_NN_high``; the floorplan picture marks each cluster. Unused spare
gates have every input tied, open outputs, and no path that timing sees.
Each spare flip-flop (``spare_NN_sdfrbpq_1``) is clocked by ``clk_core``,
reset by the level's core reset tree, on the scan-enable tree, and stitched
into a chain, with only its data tied low; the chain lengths of
``make check`` and the shift simulation count it.

.. list-table:: Spare clusters of run 13 (cluster centre, um)
   :header-rows: 1

   * - Level
     - Clusters
   * - ``carrier_demod``
     - 14, at the centroids of the regions of a 4 x 4 grid that hold at
       least 200 cells, from (250, 185) at the south-west to (1,089, 125)
       at the south-east and (311, 896) and (411, 885) next to the LLR
       packer; ``build/carrier_demod/3_place.log`` lists them
   * - ``numfor_demod``
     - 16, nine in the south strip from x = 255 to 4,444 um and seven in
       the north strip from x = 1,292 to 3,871 um; ``build/numfor_demod/3_place.log``
       lists them

A functional change is taken in metal as the LLR fix was: the change stands
as a patch in ``eco/``, ``make fix-sources`` applies it to a copy of the
sources, the copy's partition is synthesized, ``scripts/fix_patch.py``
finds the gates that turn the routed netlist into the new function, and
``flow/lib/fix.tcl`` takes them on the nearest unused spares and routes only
the nets that it touched. The stage stops if any cell was added, removed,
moved or resized. The LLR fix took four ``and2_2`` and one ``inv_2`` of
clusters 13 and 14 and moved eight register inputs of ``u_pack``; sign-off
counts no cell changed and 19 nets routed again (run 13).

A change that needs a new state bit is taken the same way, as the hold and
gap fix was. ``scripts/fix_patch.py`` finds the registers that only the
patched netlist has, checks that each resets to 0 with the core reset and is
clocked straight from ``clk_core``, and writes its next-state logic as
spare gates. ``flow/lib/fix.tcl`` gives each such register the nearest
unused spare flip-flop, moves only its D from the tie net to the new logic
and adds the new loads to its Q; clock, reset, scan enable and chain stay,
so the used flip-flop shifts and captures its new function. The script
stops on a new register that resets to 1 or sits behind a clock gate, so
such a bit is written in the patched RTL inverted, or with a load enable on
the free-running clock.

.. list-table:: Spares used and left after the fix2 variant
   :header-rows: 1

   * - Level
     - Used by the LLR fix
     - Used by the hold and gap fix
     - Left
   * - ``carrier_demod``
     - 4 ``and2_2`` and 1 ``inv_2`` (clusters 13 and 14)
     - 1 flip-flop and 8 gates of cluster 3, 1 ``or2_2`` of cluster 7
     - 13 flip-flops, 154 gates
   * - ``numfor_demod``
     - none
     - 1 flip-flop of cluster 4, 22 gates of clusters 2 to 7
     - 15 flip-flops, 170 gates

The late announcement fix took, at the top, the flip-flops of clusters 2
and 3 and 13 spare gates of clusters 1 to 4 (6 ``nor2_2``, 3 ``nand2_2``,
2 ``and2_2`` and 2 ``xor2_1``, six of them standing in for inverters
with a tied input), and reused one old driver that its patch left without
loads (``_04184_``); the partition took none. Left after the fix3 variant:
13 flip-flops and 154 gates in the partition, 13 flip-flops and 157 gates
at the top. Clusters 2 to 5 of the top hold no ``inv_2`` or ``or2_2`` any
more, and the next base-layer revision should give the south strip's
clusters by the scheduler more inverters, ORs and flip-flops.

To order the next metal revision: write the change as patches in a new
folder of ``eco/``, cumulative with the earlier ones, add a source copy,
synthesis and layout rules as ``eco/fix3.mk`` does (with ``--registers``
naming the previous revision's ``7_fix_registers.txt``), and run the level's new
fix target. Read ``fix_patch.log`` (changed register inputs, new state bits,
cuts and gates) and ``7_fix.txt`` and ``7_fix_slack.txt`` in the level's
results (spares taken, distance, rewired pins, and the worst setup slack
through each touched net before and after), then sign off the new
configuration against the previous revision's layout as its frozen start.

Hand-off views
--------------

``make handoff`` writes the views of both levels, frozen, after the ECO,
after the LLR fix, after the hold and gap fix and after the late
announcement fix, into ``build/handoff/<variant>/<level>/``, where the
variant is ``frozen``, ``eco``, ``fix``, ``fix2`` or ``fix3`` and the level is ``carrier_demod`` or
``numfor_demod``. Every file is
named after its level. GDS, DEF, LEF and Liberty are copies of what the flow
and the ECO wrote. The netlists, the parasitics and the constraints are
written from the level's final layout by ``flow/lib/handoff.tcl``. The target
fails when any view of the table below is missing or empty. Every row holds
for both levels and every variant, with the differences named in it. The
last column names what read the view in run 13 (``make -j2 signoff`` and
``make handoff`` on a clean checkout) and the release runs on the same
databases. The fix variant's top views are those of its ECO, but for the
partition's views that its Liberty and GDS take.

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
Run 15 gives 0.058% in the partition and 0.070% in the top (frozen), and
0.068% and 0.073% after the ECO and the fix.

The power below is sign-off's, on the testbench's sustained workload (all
four carriers at 20.25 Msym/s over six dwells of QPSK, 8PSK and 16APSK,
16,374 core cycles), at the typical corner (1.2 V, 25 C), with ``clk_core``
at 7.518 ns and the parasitics that sign-off extracts. Glitches are not
counted. The current is the power divided by 1.2 V: the top's figure is what
the chip's grid must deliver at the top's TopMetal2 straps, and includes the
four partitions, each of which draws its own figure through the top's grid
at its TopMetal1 pins. The SRAMs' part (about 1.7 mW in each partition and
0.12 mW in the top) rests on the SRAM Liberty's typical view alone and is an
estimate. A workload with more traffic, or a slower or hotter corner, draws
more.

.. list-table:: Power and supply current (run 15)
   :header-rows: 1

   * - Level and variant
     - Power (mW)
     - Current at 1.2 V (mA)
     - Release 1.2 (run 13, mW)
   * - ``carrier_demod``, frozen
     - 13.15
     - 10.96
     - 15.30
   * - ``carrier_demod``, ECO
     - 14.79
     - 12.32
     - 17.13
   * - ``carrier_demod``, fix
     - 14.79
     - 12.32
     - 17.13
   * - ``numfor_demod``, frozen, four partitions included
     - 57.31
     - 47.76
     - 66.92
   * - ``numfor_demod``, ECO
     - 64.08
     - 53.40
     - 74.45
   * - ``numfor_demod``, fix
     - 64.09
     - 53.41
     - 74.46

Clocks
------

``clk_core`` (133 MHz) and ``clk_ref`` (10 MHz) are asynchronous to each
other. Each clock pin drives one tree, which reaches the partitions' clock
pins ahead of the top's registers by the partitions' own insertion delay.
The table gives the clock's arrival at the registers, from the pin, at each
corner (``make clock-report``, on the hand-off parasitics of run 15; slow
with the maximum RC, fast with the minimum). Skew is the spread between the
earliest and latest register of the level, and the port registers are those
next to the block's signal pins.

.. list-table:: Clock insertion delay and skew (ns)
   :header-rows: 1

   * - Clock and registers
     - Variant
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, top registers, mean (min to max)
     - frozen
     - 3.461 (3.266 to 3.683)
     - 2.234 (2.067 to 2.352)
     - 1.531 (1.383 to 1.593)
   * - ``clk_core``, top registers, mean (min to max)
     - ECO
     - 3.580 (3.377 to 3.822)
     - 2.309 (2.149 to 2.441)
     - 1.580 (1.435 to 1.651)
   * - ``clk_core``, port registers, min to max
     - frozen
     - 3.379 to 3.675
     - 2.205 to 2.352
     - 1.497 to 1.593
   * - ``clk_core``, port registers, min to max
     - ECO
     - 3.483 to 3.822
     - 2.273 to 2.441
     - 1.551 to 1.651
   * - ``clk_core``, partition clock pins, min to max
     - frozen
     - 1.792 to 2.010
     - 1.198 to 1.335
     - 0.860 to 0.948
   * - ``clk_core``, partition clock pins, min to max
     - ECO
     - 1.854 to 2.079
     - 1.240 to 1.382
     - 0.889 to 0.980
   * - ``clk_core`` inside a partition, from its pin, mean (min to max)
     - frozen
     - 1.322 (1.157 to 1.518)
     - 0.824 (0.722 to 0.937)
     - 0.549 (0.482 to 0.617)
   * - ``clk_core`` inside a partition, from its pin, mean (min to max)
     - ECO
     - 1.395 (1.226 to 1.604)
     - 0.865 (0.761 to 0.985)
     - 0.572 (0.503 to 0.645)
   * - ``clk_core`` inside a partition, port registers, min to max
     - frozen
     - 1.157 to 1.437
     - 0.722 to 0.892
     - 0.484 to 0.595
   * - ``clk_core`` inside a partition, port registers, min to max
     - ECO
     - 1.226 to 1.517
     - 0.762 to 0.937
     - 0.506 to 0.620
   * - ``clk_core`` inside a partition, SRAM clock pins ahead of the registers' mean
     - frozen
     - 0.377 to 0.564
     - 0.221 to 0.355
     - 0.134 to 0.234
   * - ``clk_core`` inside a partition, SRAM clock pins ahead of the registers' mean
     - ECO
     - 0.380 to 0.585
     - 0.222 to 0.366
     - 0.133 to 0.241
   * - ``clk_core``, skew of the top's registers
     - frozen, ECO
     - 0.418, 0.444
     - 0.285, 0.292
     - 0.210, 0.216
   * - ``clk_core``, skew inside a partition
     - frozen, ECO
     - 0.361, 0.378
     - 0.215, 0.223
     - 0.135, 0.142
   * - ``clk_ref``, registers, mean (min to max)
     - frozen
     - 0.782 (0.775 to 0.784)
     - 0.482 (0.477 to 0.483)
     - 0.311 (0.307 to 0.312)
   * - ``clk_ref``, registers, mean (min to max)
     - ECO
     - 0.823 (0.816 to 0.825)
     - 0.507 (0.502 to 0.508)
     - 0.326 (0.322 to 0.327)

The partition's SRAMs are clocked ahead of its registers on purpose
(specification, Clock trees): 0.38 to 0.59 ns at the slow corner and 0.13 to
0.24 ns at the fast corner in run 15, both variants. The top's SRAMs sit on its tree like
registers.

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
registers, 1,326 and 1,317 long, and chains 2 to 9 the partitions', two in
each partition from west to east, 1,327 and 1,328 long. The ``clk_ref`` registers sit at the end of chain 0
behind a lockup latch, so chain 0 ends on ``clk_ref``. In shift mode
``scan_en`` and ``scan_mode`` are 1, both clocks run in phase at 25 MHz,
clock gates are transparent through their test enable, and the resets follow
their pins, which must be held high. SRAM BIST inputs are tied off. The chain
lengths and shift come from ``scripts/scan_shift.py`` on the final netlists
of run 13, all three variants.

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

* The top's fix variant is open on the sign-off command's frozen check,
  which takes the unchanged top layout as a configuration error, also when
  given a copy of the start layout (it compares content);
  ``scripts/top_fix_frozen.py`` stands in and passes. Its release run fails
  on that check alone; on run 19's databases the release runs of the
  frozen, ECO and fix2 configurations and of the partition's fix passed.
* The partition's fix3 variant is open on the same frozen check for the
  same cause: the late announcement fix leaves the partition's layout as
  the hold and gap fix left it. ``scripts/top_fix_frozen.py`` stands in for
  it too, and its release run fails on that check alone. The top's fix3
  configuration passes every one of its own checks but is open on
  ``levels``, since its partition's report is OPEN.
* In the frozen, ECO, fix and fix2 variants a ``PLAN_CTRL`` write whose
  announcement reaches a partition less than 43 cycles before a hop delays
  that hop's switch to up to 50 cycles in the partition; keep such writes
  64 cycles from a hop (Numfor-DEMOD interface, Requests that meet). The
  fix3 variant has no such case.
* In every variant, plan SRAM writes in the cycles after a hop delay that
  hop's announcement, and one delayed past the next hop leaves every
  partition waiting until a core reset. Keep plan SRAM packets out of the
  16 cycles after a strobe's sampling edge. No test drives it.
* The fix2 configurations run four of the patched bench's older runs in an
  extra bench, which the release bars do not count, since the sign-off
  command takes twelve runs at most. The fix3 configurations run every test
  in their twelve runs.
* Density was not checked at either level.
* The hand-off constraints lose the comments and the reasons for
  exceptions, which stay in ``constraints/``, and their port budgets name
  one reference register chosen at the slow corner, where sign-off chooses
  one for each corner.
