initialize_outline $die_width $die_height
make_cell_tracks
lassign [core_box] core_left core_bottom core_right core_top

# buffer SRAM at the south-west corner, pins facing north
set buffer [instances_of $buffer_sram]
lassign [master_size $buffer_sram] buffer_width buffer_height
place_macro -macro_name [[lindex $buffer 0] getName] -location [list $core_left $core_bottom] -orientation MX -exact

# context SRAMs stacked at the north-east corner, pins facing south, with a pin channel between them
set channel 100.0
lassign [master_size $context_sram] context_width context_height
set context_left [on_sites [expr {$core_right - $context_width}]]
set upper_bottom [expr {$core_top - $context_height}]
set lower_bottom [expr {$upper_bottom - $channel - $context_height}]
lassign [instances_of $context_sram] lower upper
place_macro -macro_name [$upper getName] -location [list $context_left $upper_bottom] -orientation R0 -exact
place_macro -macro_name [$lower getName] -location [list $context_left $lower_bottom] -orientation R0 -exact

# keep-outs
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The sliver between the context SRAMs and the east edge holds two upright tracks, too few for
# the nets that would take it, so it is closed and the upper SRAM's nets leave by the west mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sliver [lmap value [list [expr {$context_left + $context_width}] [expr {$lower_bottom - $halo}] \
  [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]] { expr {int(round($value * $dbu))} }]
foreach layer {Metal2 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$sliver
}

# The upper SRAM's nets leave by the channel's west mouth, so cells are kept out of the channel.
set channel_bottom [expr {$lower_bottom + $context_height + $halo}]
set channel_top [expr {$upper_bottom - $halo}]
create_blockage -region [list [expr {$context_left - $halo}] $channel_bottom $core_right $channel_top] -soft

# Those nets turn south along the lower SRAM's west side and meet the lower SRAM's own nets at its
# south-west corner, so the cells there are thinned out.
set approach 80.0
create_blockage -region [list [expr {$context_left - $halo - $approach}] [expr {$lower_bottom - $halo - $approach}] \
  [expr {$context_left - $halo}] $channel_top] -max_density $approach_density

# pins: data flows from the south edge to the north edge
set buffer_right [expr {$core_left + $buffer_width + 2 * $halo}]
set_io_pin_constraint -region "bottom:$buffer_right-[expr {$core_right - 20}]" -pin_names \
  [ports_matching {smp_* cfg_* hop_* ref_*}]
set_io_pin_constraint -region "top:20-[expr {$context_left - 2 * $halo}]" -pin_names \
  [ports_matching {llr_*}]
set_io_pin_constraint -region "left:400-600" -pin_names \
  [ports_matching {clk_core rst_core_n scan_*}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20
