source $env(FLOW_DIR)/lib/common.tcl
source $env(FLOW_DIR)/lib/scan.tcl

read_views
read_db $results/2_floorplan.odb
read_constraints $env(SDC)
source $block_dir/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement gives the chains their order
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains
require_constrained
buffer_ports

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# the scan enable is held by case analysis, and -case_ports still gives it a buffer tree
repair_design -case_ports
detailed_placement
improve_placement
estimate_parasitics -placement
report_stage 3_place_design_repair

repair_timing -setup

# The SRAM inputs need up to 1.2 ns of hold at the slow corner whatever the tree does, so they are
# padded now, while there is room beside the pins.
repair_timing -hold
detailed_placement
require_legal_placement
require_supplies_connected
require_constrained

estimate_parasitics -placement
report_stage 3_place
write_verilog $results/3_place.v
save_stage 3_place
