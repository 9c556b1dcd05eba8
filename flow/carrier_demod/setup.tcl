# The routed partition holds about 473,000 um2 of cells (six feedforward taps, after scan, tree
# and repair) and 257,200 um2 of SRAMs, which fill 52% of a core of 1.41 mm2. In the top's row of
# four, with 40 um channels, end margins of 60 and 20 um and strips of 220 and 140 um, the die is
# exactly 4:1 when the partition is 310 um wider than it is tall. A die of 1,360 x 1,050 um has a
# core of 1,356.5 x 1,043.3 um (1.415 mm2), and the top is 5,640 x 1,410 um.
set die_width 1360.0
set die_height 1050.0

set supply_nets {VDD VSS}
set partition_level 1
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

set buffer_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set context_sram RM_IHPSG13_1P_256x64_c2_bm_bist

# scan chains of this level
set scan_chains 2

# local cell density that global placement aims at, and in front of the context SRAMs' mouth
set place_density 0.60
set approach_density 40

# clock tree
set clock_cluster_size 8
set clock_max_skew 0.15
# Clock pins may see 150 ps of slew at the typical corner, about 0.6 of the slow corner's.
set clock_max_slew 0.22

# timing repair behind the tree
set setup_margin 0.05
set hold_margin 0.08
set routed_hold_margin 0.05

# The SRAMs take their clock this far ahead of the registers' mean at the slow corner (the
# specification's clocking section derives it), through a chain of these buffers, each reckoned
# at this stage delay and reaching this far, and this delay for each micron of wire.
set sram_clock_lead 0.5
set sram_clock_buffer sg13g2_buf_8
set sram_clock_stage 0.15
set sram_clock_reach 300.0
set sram_clock_wire 0.0005

# Spare cells: one cluster in each region of a 4 x 4 grid over the core that holds logic, about
# 340 x 260 um, so that no placed cell is more than 300 um (x plus y) from a cluster. The
# specification's spare plan derives the mix and the reach.
set spare_columns 4
set spare_rows 4
set spare_clock clk_core
set spare_min_cells 200
set spare_tie_loads 8
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_and2_2 3
  sg13g2_or2_2 1
  sg13g2_a21oi_2 1
  sg13g2_mux2_2 1
  sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1
}
