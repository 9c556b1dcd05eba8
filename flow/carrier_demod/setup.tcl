set supply_nets {VDD VSS}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

set buffer_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set context_sram RM_IHPSG13_1P_256x64_c2_bm_bist

# scan chains of this level
set scan_chains 2

# local cell density that global placement aims at
set place_density 0.60
