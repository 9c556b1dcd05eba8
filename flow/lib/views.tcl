source $env(FLOW_DIR)/lib/common.tcl

set corner $env(CORNER)
set stage $env(VIEW_STAGE)

# one corner in each session, or the timing model of a fast view takes the slow clock-to-output
read_views $corner
read_db $results/$stage.odb

# The views leave out the boundary's driving cells, whose delay the top would count a second time.
proc set_driving_cell {args} {}
source $env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/rc/${design}_$corner.spef
} elseif {[file exists $results/$stage.spef]} {
  set ::clock_tree_built 1
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/$stage.spef
} else {
  read_constraints $env(SDC)
  source $block_dir/clock.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${stage}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$stage.lef
}
