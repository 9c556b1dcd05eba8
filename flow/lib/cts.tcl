source $env(FLOW_DIR)/lib/common.tcl

read_views_at_corners
read_db $results/3_place.odb
read_constraints $env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source $block_dir/tree.tcl

# The clock gates are the RTL's own, with their test enable, so no repair may size, copy or move
# them. The tree builder copies none of them either.
set_dont_touch [get_cells * -filter "ref_name =~ sg13g2_slgcp_*"]
protect_spares
report_tree 4_cts_tree

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_before_repair
report_checks -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin \
  -format end > $results/4_cts_before_repair.hold.rpt
report_checks -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin \
  -format end > $results/4_cts_before_repair.setup.rpt

repair_design
repair_case_held_nets -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
require_legal_placement
require_supplies_connected
require_constrained

estimate_parasitics -placement
report_tree 4_cts_clock
report_corners 4_cts
report_stage 4_cts
save_stage 4_cts
