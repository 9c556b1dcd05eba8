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

# Registers without a reset hold their reset pin high from one tie cell in the netlist. Each
# gets a tie cell of its own beside it, before timed placement would build a buffer tree for
# that constant.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

require_constrained
buffer_ports
if {$partition_level} {
  protect_inputs
}

global_placement -timing_driven -incremental -density $place_density

# spare cells among the placed logic, before repair and legalization
place_spares
protect_spares
estimate_parasitics -placement

# the SRAM output registers may move again to legal places beside their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The scan enable is held by case analysis, and still gets a buffer tree.
repair_design {*}[case_port_option]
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
