set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_left core_bottom core_right core_top
set partitions [instances_of $partition]
lassign [master_size $partition] partition_width partition_height

proc clock_buffer {name x y} {
  global block dbu trunk_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  $inst setLocation [expr {int(round([on_sites $x] * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# buffer driving a new net, fed from the given net
proc drive {name x y from} {
  set inst [clock_buffer ${name}_driver $x $y]
  [$inst findITerm A] connect $from
  set net [clock_net $name]
  [$inst findITerm X] connect $net
  return $net
}

# Each partition heads a region: its column of the south strip, the channel on its west side with
# its clock pin, and the north strip above it. The top's sinks join the region they stand in.
set port_net [[$block findBTerm clk_core] getNet]
set region_width [expr {$partition_width + $channel}]
proc region_of {x} {
  global west_margin channel region_width
  expr {max(0, min(3, int(floor(($x - $west_margin + $channel) / $region_width))))}
}

set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $partition} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# The trunk runs along the south strip just below the partitions. It is fed from the clock pin to
# the middle of the die, where it splits west and east. Every tap lies three stages behind the
# split: the outer taps at the end of the trunk, the inner ones behind a matching stage.
set trunk_y [expr {$south_strip - 30.0}]
set middle [expr {($core_left + $core_right) / 2}]
set centres [lmap inst $partitions { expr {[microns [[$inst getBBox] xMin]] + $partition_width / 2} }]
set feed_net $port_net
set feed_x [expr {$core_left + 10.0}]
set stages [expr {int(ceil(($middle - $feed_x) / $trunk_spacing))}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$feed_x + $stage * ($middle - $feed_x) / $stages}]
  set feed_net [drive clock_feed_$stage $x $trunk_y $feed_net]
}
set split [drive clock_split $middle $trunk_y $feed_net]

# tap of each region, at the middle of its partition's column
set taps {}
foreach side {west east} inner {1 2} outer {0 3} {
  set inner_x [lindex $centres $inner]
  set outer_x [lindex $centres $outer]
  set branch [drive clock_${side}_inner $inner_x $trunk_y $split]
  set reach [drive clock_${side}_outer [expr {($inner_x + $outer_x) / 2}] $trunk_y $branch]
  set match [drive clock_${side}_match [expr {$inner_x + 10.0}] $trunk_y $branch]
  dict set taps $inner [drive clock_tap_$inner [expr {$inner_x + 20.0}] $trunk_y $match]
  dict set taps $outer [drive clock_tap_$outer $outer_x $trunk_y $reach]
}

# From each tap a branch runs north through the channel on the partition's west side, to a buffer
# beside the partition's clock pin and, where the region has sinks in the north strip, on to one
# there. The top's sinks in the south strip hang on the tap, those in the north strip on the
# branch's end there.
set north_y [expr {$south_strip + $partition_height + 30.0}]
set channel_nets {}
set channel_xs {}
foreach inst $partitions index {0 1 2 3} {
  set channel_x [expr {[microns [[$inst getBBox] xMin]] - min($channel, $west_margin) / 2}]
  set pin [$inst findITerm clk_core]
  lassign [$pin getAvgXY] found pin_x pin_y
  lappend channel_nets [drive clock_channel_$index $channel_x [microns $pin_y] [dict get $taps $index]]
  lappend channel_xs $channel_x
  lappend sinks $pin
  $pin disconnect
}

set north_nets {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set region [region_of [microns $x]]
  if {[[[$iterm getInst] getMaster] getName] eq $partition} {
    $iterm connect [lindex $channel_nets $region]
  } elseif {[microns $y] > $north_y - 30.0} {
    if {![dict exists $north_nets $region]} {
      dict set north_nets $region [drive clock_north_$region [lindex $channel_xs $region] $north_y [lindex $channel_nets $region]]
    }
    $iterm connect [dict get $north_nets $region]
  } else {
    $iterm connect [dict get $taps $region]
  }
}
set_dont_touch [lmap inst [$block getInsts] { expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]} }]
global_connect

# The builder keeps the trunk and its branches and grows the trees below them, to the partitions'
# clock pins and the top's registers. It counts the clock latency inside each partition, as the partition's
# timing view gives it, so the top's registers are clocked about when the partitions' are.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  {*}[clock_tree_options $clock_max_skew $clock_max_slew]
