Integration notes
=================

Numfor-DEMOD is delivered as one hardened block, ``numfor_demod``, that
contains four placed copies of the hardened partition ``carrier_demod``. The
chip sees only the top's ports (Numfor-DEMOD interface, Top-level ports).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - GDS
     - ``carrier_demod.gds``
     - ``numfor_demod.gds`` (partitions and SRAMs merged)
   * - Netlist and DEF
     - ``carrier_demod.v``, ``carrier_demod.def``
     - ``numfor_demod.v``, ``numfor_demod.def`` (partitions as instances)
   * - LEF abstract
     - ``carrier_demod.lef``
     - ``numfor_demod.lef``
   * - Liberty, one file per corner
     - ``carrier_demod_{slow,typ,fast}.lib``
     - ``numfor_demod_{slow,typ,fast}.lib``
   * - Parasitics
     - ``carrier_demod.spef``
     - ``numfor_demod.spef``
   * - Constraints
     - ``carrier_demod_{func,shift}.sdc``
     - ``numfor_demod_{func,shift}.sdc``

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The Liberty views of both levels are written one corner
per session from constraints without the driving cell of the slow library.
They leave out the path exceptions that name a ``-through`` or ``-to`` point,
so they may be slightly pessimistic at those paths. The
parasitics are extracted with the flow's nominal rules; sign-off extracts its
own at each corner.

After the late kit update (Numfor-DEMOD specification, Late kit update) the
same views of both levels, taken through the ECO, are written into
``build/handoff/eco/`` under the same names. They are timed with the updated
kit, whose banned cells they no longer hold. Chip integration must read them
with the updated technology LEF and Liberty (``build/kit``), which
``make kit`` builds from the installed kit.

Placement
---------

The block is a 4:1 rectangle (Numfor-DEMOD specification, Floorplan) placed
with its south edge toward the channelizer and its north edge toward the FEC
decoder, unrotated. Sample and configuration pins are on the south edge,
LLR pins on the north edge, and clocks, resets, strobe and scan on the west
edge. Signals use Metal1 to TopMetal1 inside the block, and chip routing over
the block may use TopMetal2 only where the block's grid leaves room.

The block's GDS holds fill cells, and no metal or Activ fill shapes. The
partitions' rows are filled whole; in the top's strips and channels fill
cells stand only in the 9.6 um columns of a row that hold logic, so the rest
of the strips is empty of front-end layers. The kit's density rules were not
run on the block (sign-off notes that density was not checked): density fill
is left to the chip's own fill step, which may cover the block's empty
stretches.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 1.2 V nominal. The block's grid ends
in TopMetal2 straps, which are its supply pins. The static IR-drop limit of 3%
is shared as 1.5% inside the partitions and 1.5% in the top's grid, measured
from the TopMetal2 pins, so the chip grid must deliver the supply at those
pins with its own drop budgeted separately.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_ref`` (10 MHz) are asynchronous to each
other. Both must run while a reset is applied, because the reset
synchronizers assert and release on their clocks. At power-up, hold both
resets until ``clk_ref`` has made at least four rising edges. Minimum reset
lengths and effects are in the interface manual (Resets).

Port timing
-----------

The budgets are the specification's: ``smp_*`` inputs arrive at most 3.4 ns
after ``clk_core`` at the block's registers, ``llr_ready`` at most 3.0 ns,
and the ``llr_*`` outputs need at most 3.0 ns outside the block. Inputs are
driven by the equivalent of ``sg13g2_buf_4`` and outputs see 10 fF. All these
ports are registered next to the pins.

``hop_strobe`` is sampled by ``clk_ref``. ``rst_core_n`` and ``rst_ref_n`` are
asynchronous inputs.

Test
----

Every register is on one of ten scan chains (``scan_in[9:0]`` to
``scan_out[9:0]``): chains 0 and 1 hold the top's registers, chains 2 to 9
the partitions' (two each, west to east). In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 25 MHz. The few ``clk_ref``
registers sit at the end of chain 0 behind a lockup latch. SRAM BIST inputs
are tied off.

Bring-up
--------

After reset, write the plan, the reference SRAM, each carrier's registers and
the contexts that the plan uses, then ``PLAN_CTRL``, before the first hop
strobe (Numfor-DEMOD interface, Address map).
