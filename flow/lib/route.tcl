source $env(FLOW_DIR)/lib/common.tcl

read_views_at_corners
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells * -filter "ref_name =~ sg13g2_slgcp_*"]
protect_spares

if {!$partition_level} {
  protect_partition_loads $partition
  detailed_placement
  require_legal_placement
}

# Metal2 and Metal3 carry the cells' pins and the most short wires, so they are kept freest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $signal_layers -] 1] 0.15

global_route -congestion_iterations 100 -congestion_report_file $results/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_route_global

repair_design
repair_case_held_nets -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
require_legal_placement

# routes again for the repaired cells, then antenna diodes on the new routes
global_route -congestion_iterations 100 -congestion_report_file $results/5_route_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_connect
global_route -congestion_iterations 100 -congestion_report_file $results/5_route_congestion.rpt
write_guides $results/5_route.guide
estimate_parasitics -global_routing
report_corners 5_route_repaired
save_stage 5_route_global

detailed_route -output_drc $results/5_route_drc.rpt -verbose 1

# Hold at the fast corner reads a little worse on extracted wires than on routes, so the ends
# that miss the routed margin are repaired on the extraction.
repair_extracted_timing $env(PLATFORM_DIR)/rcx_patterns.rules $setup_margin $routed_hold_margin \
  $results/5_route_drc.rpt
check_antennas -report_file $results/5_route_antennas.rpt

require_supplies_connected
require_constrained
report_stage 5_route
report_corners 5_route
save_stage 5_route
