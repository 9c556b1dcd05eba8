source $env(FLOW_DIR)/lib/common.tcl

read_views_at_corners
read_db $results/5_route.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl

# The partition fills its rows whole; the top only columns of 20 sites (9.6 um) that hold logic
# (fill.tcl).
source $env(FLOW_DIR)/lib/fill.tcl
place_fill [expr {$partition_level ? 0 : 20}]
global_connect
require_legal_placement
require_supplies_connected

check_routing $results/6_final_drc.rpt
check_antennas -report_file $results/6_final_antennas.rpt
write_verilog $results/6_final.v
save_stage 6_final

# the extraction drops the router's patches from the database, so it comes after the database is saved
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
require_constrained
report_tree 6_final_clock
report_corners 6_final
report_stage 6_final
