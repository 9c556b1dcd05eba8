set supply_nets {VDD VSS}
set partition_level 0
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

set partition carrier_demod

# The partitions stand in one row with plain channels between them. The south strip holds the
# SRAMs, the sample bus and the top's logic, the north strip the LLR merge.
set west_margin 60.0
set east_margin 20.0
set south_strip 220.0
set north_strip 140.0
set channel 40.0
set table_sram RM_IHPSG13_2P_256x32_c2_bm_bist

# own chains on scan_in[1:0], the partitions' on 2 to 9 through the netlist
set scan_chains 2

# local cell density that global placement aims at, and at the channels' mouths
set place_density 0.50
set mouth_density 30

# clock tree: trunk buffers at most this far apart, and the trees below its taps
set trunk_buffer sg13g2_buf_16
set trunk_spacing 700.0
set clock_cluster_size 8
set clock_max_skew 0.15
# Clock pins may see 150 ps of slew at the typical corner, about 0.6 of the slow corner's.
set clock_max_slew 0.22

# timing repair behind the tree
set setup_margin 0.05
set hold_margin 0.08
set routed_hold_margin 0.05

# Spare cells: the top's logic lies in the strips, the west margin and the channels, so the die is
# cut into 12 columns of 470 um and 3 rows, and only regions that hold the top's own logic get a
# cluster. The mix is the partition's.
set spare_columns 12
set spare_rows 3
set spare_clock clk_core
set spare_min_cells 100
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
