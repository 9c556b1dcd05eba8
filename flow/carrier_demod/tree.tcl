# The SRAM clock pins are taken off the clock net while the tree is built, or the builder gives
# them a tree of their own and clocks them apart from the registers that feed and capture them.
set sram_clocks {}
foreach sram [instances_of RM_IHPSG13_*] {
  set pin [$sram findITerm A_CLK]
  lappend sram_clocks $pin
  $pin disconnect
}

# IHP's fanout limit of 8 holds on clock nets too
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  {*}[clock_tree_options $clock_max_skew $clock_max_slew]

# true when the net carries the clock upright from the port through tree buffers and inverters
# alone, behind no clock gate
proc ungated {net} {
  set inverted 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {!$inverted}]
}

# Each SRAM clock pin is driven by a branch of its own: a chain of buffers from an ungated net of
# the tree to a buffer beside the pin, long enough that the pin is clocked sram_clock_lead ahead of
# the registers' mean at the slow corner. The net and the chain's length are chosen by estimate,
# then measured and rebuilt longer or shorter until the pin lands within half the skew target
# of its aim.
proc tree_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads < 8} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# a point outside every macro, moved to the nearest macro edge where it falls on one
proc clear_of_macros {x y} {
  foreach sram [instances_of RM_IHPSG13_*] {
    set box [$sram getBBox]
    set left [expr {[microns [$box xMin]] - 6.0}]
    set right [expr {[microns [$box xMax]] + 6.0}]
    set bottom [expr {[microns [$box yMin]] - 6.0}]
    set top [expr {[microns [$box yMax]] + 6.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  lassign [core_box] core_left core_bottom core_right core_top
  list [expr {max($core_left + 2.0, min($core_right - 8.0, $x))}] [expr {max($core_bottom + 2.0, min($core_top - 8.0, $y))}]
}

# k buffers evenly spaced from the driver to the pin, the last one beside the pin
proc build_chain {name pin net driver stages} {
  global sram_clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found start_x start_y
  lassign [$pin getAvgXY] found end_x end_y
  set end_y [expr {$end_y - 4 * $dbu}]
  set feed $net
  set parts {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    lassign [clear_of_macros [microns [expr {$start_x + $fraction * ($end_x - $start_x)}]] \
      [microns [expr {$start_y + $fraction * ($end_y - $start_y)}]]] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_driver_$stage]
    $inst setLocation [expr {int(round([on_sites $x] * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_$stage]
    $feed setSigType CLOCK
    [$inst findITerm X] connect $feed
    lappend parts $inst $feed
  }
  $pin connect $feed
  global_connect
  return $parts
}

proc remove_chain {pin parts} {
  $pin disconnect
  foreach {inst net} $parts {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# the chain of a length that lands nearest the aim, starting from the given count
proc fit_chain {name pin net driver stages target start} {
  set sram [[$pin getInst] getName]
  set tried {}
  while {1} {
    set parts [build_chain $name $pin $net $driver $stages]
    estimate_parasitics -placement
    set miss [expr {[get_property [get_pins $sram/A_CLK] arrival_max_rise] - $target}]
    dict set tried $stages $miss
    set stage_delay [expr {max(0.05, ($miss + $target - $start) / $stages)}]
    set next [expr {max(1, $stages + int(round(-$miss / $stage_delay)))}]
    if {$next == $stages} {
      set next [expr {$stages + ($miss < 0 ? 1 : -1)}]
    }
    remove_chain $pin $parts
    if {abs($miss) <= $::tolerance || $next < 1 || [dict exists $tried $next] || [dict size $tried] == 5} {
      break
    }
    set stages $next
  }
  lindex [lsort -real -index 1 [lmap {count offset} $tried { list $count [expr {abs($offset)}] $offset }]] 0
}

estimate_parasitics -placement
set target [expr {[register_mean] - $sram_clock_lead}]
set tolerance [expr {$clock_max_skew / 2}]
set index 0
foreach pin $sram_clocks {
  set sram [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set candidates {}
  foreach candidate [tree_nets] {
    lassign $candidate net driver
    if {[string match sram_clock_* [$net getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set start [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    set least [expr {max(1, int(ceil($distance / $sram_clock_reach)))}]
    set stages [expr {max($least, int(round(($target - $start - $sram_clock_wire * $distance) / $sram_clock_stage)))}]
    set miss [expr {$start + $stages * $sram_clock_stage + $sram_clock_wire * $distance - $target}]
    lappend candidates [list [expr {abs($miss) + $stages * 0.01}] $net $driver $stages $start]
  }
  if {![llength $candidates]} {
    error "no ungated net of the clock tree with room for $sram"
  }
  set name sram_clock_[incr index]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    lassign $candidate cost net driver stages start
    lassign [fit_chain $name $pin $net $driver $stages $target $start] stages size miss
    if {![llength $best] || $size < [lindex $best 0]} {
      set best [list $size $net $driver $stages $miss]
    }
    if {$size <= $tolerance} {
      break
    }
  }
  lassign $best size net driver stages miss
  build_chain $name $pin $net $driver $stages
  estimate_parasitics -placement
  set miss [expr {[get_property [get_pins $sram/A_CLK] arrival_max_rise] - $target}]
  puts [format "tree: $sram from [$net getName] through %d buffers, %+.3f ns from its aim" $stages $miss]
}
