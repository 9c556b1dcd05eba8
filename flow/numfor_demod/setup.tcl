set supply_nets {VDD VSS}
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

set partition carrier_demod
set table_sram RM_IHPSG13_1P_256x32_c2_bm_bist

# own chains on scan_in[1:0], the partitions' on 2 to 9 through the netlist
set scan_chains 2

# local cell density that global placement aims at
set place_density 0.60
