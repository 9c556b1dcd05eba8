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

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from a branch of the tree
# above the leaves whose driver is strong enough to take the extra wire without slowing its own
# registers: of those within reach, the one whose arrival with that buffer lands nearest a little
# ahead of the registers' mean, or else the nearest. The read path and the SRAM's input hold both
# gain from the early edge.
proc branch_nets {} {
  global sram_clock_drive
  set branches {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          incr tree_loads
        }
      }
    }
    if {$driver ne "" && $tree_loads > 0 && $loads < 8 && [ungated $net]
        && [regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive] && $drive >= $sram_clock_drive} {
      lappend branches [list $net $driver]
    }
  }
  return $branches
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]

foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e12
  foreach branch [branch_nets] {
    lassign $branch net driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set arrival [expr {[get_property [get_pins [pin_name $driver]] arrival_max_rise] + $sram_clock_stage \
      + $sram_clock_wire * $distance}]
    set cost [expr {$distance > $sram_clock_reach ? 10.0 + $distance / 1000.0 : abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_miss [expr {$arrival - $target}]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no branch of the clock tree with room for [[$pin getInst] getName]"
  }
  $pin connect $best
  set sram [[$pin getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $sram/A_CLK] \
    -location [list [microns $x] [expr {[microns $y] - 4.0}]] -buffer_name sram_clock -net_name sram_clock
  puts [format "tree: $sram from [$best getName], %.0f um away, aimed %+.2f ns off" $best_distance $best_miss]
}
