source $env(FLOW_DIR)/lib/common.tcl

read_views
read_db $results/3_place.odb

# The views leave out the boundary's driving cells, whose delay the top would count a second time.
proc set_driving_cell {args} {}
read_constraints $env(SDC)
source $block_dir/clock.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_slow -cell_name $design $results/3_place_slow.lib
write_abstract_lef -bloat_occupied_layers $results/3_place.lef
