# outline: the row of partitions between the end margins and the strips
lassign [master_size $partition] partition_width partition_height
set die_width [expr {$west_margin + 4 * $partition_width + 3 * $channel + $east_margin}]
set die_height [expr {$south_strip + $partition_height + $north_strip}]
initialize_outline $die_width $die_height
make_cell_tracks
lassign [core_box] core_left core_bottom core_right core_top

# partitions in one row, west to east
set index 0
foreach instance [instances_of $partition] {
  set x [expr {$west_margin + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$instance getName] -location [list $x $south_strip] -orientation R0 -exact
  incr index
}

# Both SRAMs lie along the south edge with their pins facing north into the strip. The plan SRAM
# sits at the west end beside the strobe synchronizer, the reference SRAM at the middle.
lassign [master_size $table_sram] table_width table_height
set plan [lsearch -inline -glob [lmap inst [instances_of $table_sram] { $inst getName }] *plan*]
set reference [lsearch -inline -glob [lmap inst [instances_of $table_sram] { $inst getName }] *ref*]
set middle [expr {($core_left + $core_right) / 2}]
place_macro -macro_name $plan -location [list [on_sites [expr {$core_left + 10}]] $core_bottom] -orientation MX -exact
set reference_left [on_sites [expr {$middle - $table_width / 2}]]
place_macro -macro_name $reference -location [list $reference_left $core_bottom] -orientation MX -exact

# keep-outs
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels' mouths into the north strip carry the partitions' LLR buses and the clock's
# branches, so the cells there are thinned out.
set mouth 40.0
set partition_top [expr {$south_strip + $partition_height}]
foreach index {1 2 3} {
  set channel_left [expr {$west_margin + $index * ($partition_width + $channel) - $channel}]
  create_blockage -region [list [expr {$channel_left - $mouth}] [expr {$partition_top - $mouth}] \
    [expr {$channel_left + $channel + $mouth}] [expr {$partition_top + $mouth}]] -max_density $mouth_density
}

# pins: samples beside the reference SRAM at the middle of the south edge, LLRs at the middle of
# the north edge, clocks, strobe, resets and scan on the west edge
set_io_pin_constraint -region "bottom:[expr {$reference_left - 200}]-[expr {$reference_left - 2 * $halo}]" \
  -pin_names [ports_matching {smp_*}]
set_io_pin_constraint -region "top:[expr {$middle - 120}]-[expr {$middle + 120}]" -pin_names [ports_matching {llr_*}]
set_io_pin_constraint -region "left:[expr {$table_height + 2 * $halo}]-[expr {$south_strip - $halo}]" \
  -pin_names [ports_matching {clk_* rst_* hop_strobe}]
set_io_pin_constraint -region "left:[expr {$south_strip + 10}]-[expr {$south_strip + $partition_height - 10}]" \
  -pin_names [ports_matching {scan_*}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4 -corner_avoidance 20
