source $env(FLOW_DIR)/lib/common.tcl
source $env(FLOW_DIR)/lib/scan.tcl

read_views
read_verilog $results/1_synth.v
link_design $design
read_constraints $env(SDC)

source $block_dir/floorplan.tcl
require_macros_placed

# The scan flops go in ahead of the grid, because swapping masters on a built grid fails here.
insert_scan_flops
place_sram_captures $halo

source $block_dir/grid.tcl
require_supplies_connected

report_design_area > $results/2_floorplan.area.rpt
save_stage 2_floorplan
