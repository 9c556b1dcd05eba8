set design $env(DESIGN)
set results $env(RESULTS)
set block_dir $env(FLOW_DIR)/$design

set_thread_count $env(THREADS)
source $block_dir/setup.tcl
source $env(LAYOUT_HOOKS)
source $env(FLOW_DIR)/lib/spares.tcl

proc read_views {{corner slow}} {
  global env
  read_lef $env(TECH_LEF)
  read_lef $env(CELL_LEF)
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  set_dont_use $env(DONT_USE)
}

# slow and fast corners in one session, for the tree, repair and routing
proc read_views_at_corners {} {
  global env
  define_corners slow fast
  read_lef $env(TECH_LEF)
  read_lef $env(CELL_LEF)
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib $env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $env(DONT_USE)
}

# A pattern that matches nothing only warns in the timer, which would leave a constraint silently
# unapplied. The object queries are wrapped while the constraints are read, to count such patterns.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
  global env object_queries
  set ::unmatched {}
  foreach query $object_queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} error]
  foreach query $object_queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$failed} {
    error "constraints $sdc: $error"
  }
  if {[llength $::unmatched]} {
    error "constraints $sdc: [llength $::unmatched] queries match nothing: [join $::unmatched {; }]"
  }
  source $env(PLATFORM_DIR)/setRC.tcl
}

# every endpoint must be timed
proc require_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  puts $text
  if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $text]} {
    error "check_setup reports untimed logic"
  }
}

# Nets behind ports under set_case_analysis (the scan enable and test mode in the functional
# constraints) are constants to the flow's timer: it estimates no wire for them, gives them no slew,
# and the electrical repair passes them by. Sign-off still checks their slew, capacitance and
# fanout. After the tree builder has moved the clock gates, a scan-enable branch of the top could
# span 1.7 mm from a drive-1 buffer (2.75 ns of slew at the slow corner against 2.507). So the held
# ports are let go for one look at the limits, and repaired where a limit is broken.
proc repair_case_held_nets {estimate} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [get_full_name $port] $value
    }
  }
  foreach {name value} $held {
    unset_case_analysis [get_ports $name]
  }
  estimate_parasitics $estimate
  set over [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "case-held ports [dict keys $held]: slew, capacitance and fanout misses $over"
  if {[tcl::mathop::+ {*}$over] > 0} {
    repair_design
    puts "after their repair: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]\
      [sta::max_fanout_violation_count]"
  }
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  estimate_parasitics $estimate
}

proc require_legal_placement {} {
  if {[catch {check_placement -verbose} error]} {
    error "illegal placement: $error"
  }
}

proc require_supplies_connected {} {
  global supply_nets
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net $supply_nets {
    check_power_grid -net $net
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global results
  set prefix $results/$name
  report_worst_slack -max -digits 3 > $prefix.wns.rpt
  report_tns -max -digits 3 > $prefix.tns.rpt
  report_worst_slack -min -digits 3 > $prefix.hold.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $prefix.endpoints.rpt
  report_design_area > $prefix.area.rpt
  report_cell_usage -verbose > $prefix.cells.rpt

  # the worst paths of all groups, by start and end point
  set ends [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1]
  set rows [lmap end $ends { list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] }]
  set out [open $prefix.worst.rpt w]
  foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
    puts $out [format "%8.3f  %s -> %s" {*}$row]
  }
  close $out
}

# setup and hold at each corner
proc report_corners {name} {
  global results
  set out [open $results/$name.corners.rpt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst 1e6
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      puts $out [format "%-5s %-5s worst %8.3f  tns %10.3f  failing %d" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns [llength $paths]]
    }
  }
  close $out
  puts [read [set in [open $results/$name.corners.rpt]]][close $in]
}

# Insertion delay and skew of each clock, and the clock's arrival at the registers, late at the
# slow corner and early at the fast one, over all registers and over those that meet ports, and at
# each macro's clock pin. The clock tree report also counts clock gates and macros, which the
# registers' spread leaves out.
proc report_tree {name} {
  global results
  report_clock_latency -digits 3 > $results/$name.latency.rpt
  report_clock_skew -digits 3 > $results/$name.skew.rpt
  report_clock_skew -hold -digits 3 >> $results/$name.skew.rpt

  set at_ports [port_registers]
  set out [open $results/$name.registers.rpt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set all {}
      set ported {}
      set macros {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
          lappend macros [list [$inst getName] [get_property $pin $property]]
          continue
        }
        set time [get_property $pin $property]
        lappend all $time
        if {[dict exists $at_ports [$inst getName]]} {
          lappend ported $time
        }
      }
      if {![llength $all]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      puts $out [format "%-8s %-5s registers %5d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" $clock_name $corner \
        [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      if {[llength $ported]} {
        puts $out [format "%-8s %-5s at ports  %5d  min %6.3f  max %6.3f  farthest from the mean %6.3f" $clock_name $corner \
          [llength $ported] [tcl::mathfunc::min {*}$ported] [tcl::mathfunc::max {*}$ported] \
          [expr {max([tcl::mathfunc::max {*}$ported] - $mean, $mean - [tcl::mathfunc::min {*}$ported])}]]
      }
      foreach macro [lsort -index 0 $macros] {
        lassign $macro name time
        puts $out [format "%-8s %-5s macro     %s  at %6.3f  ahead of the mean by %6.3f" $clock_name $corner $name $time [expr {$mean - $time}]]
      }
    }
  }
  close $out
}

# Registers that a signal port reaches through buffers, inverters and delay cells alone, as a
# dict of names.
# Clock, scan enable and test mode ports reach every register and mark none.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk_|scan_en$|scan_mode$)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*dfrbp* $master]} {
          dict set found [$inst getName] 1
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          foreach term [$inst getITerms] {
            if {($forward ? [$term isOutputSignal] : [$term isInputSignal]) && [$term getNet] ne "NULL"} {
              lappend nets [$term getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# macros placed, inside the core, on the grid and apart
proc require_macros_placed {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      error "macro [$macro getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
}


# Each SRAM output is captured by a register with no logic in front. Where the SRAM's pin edge
# faces another SRAM across a channel that is kept free of cells, global placement would take
# those registers out of the channel, so they are placed in the rows just outside the halo, under
# their pins, and stay there through global placement. Registers that do not fit in the first
# row go to the next one.
proc place_sram_captures {halo {reach 120.0}} {
  set block [ord::get_db_block]
  lassign [core_box] core_left core_bottom
  set row 3.78
  set site 0.48
  set placed {}
  set row_orients {}
  foreach core_row [$block getRows] {
    dict set row_orients [expr {int(round(([microns [lindex [$core_row getOrigin] 1]] - $core_bottom) / $row))}] [$core_row getOrient]
  }
  set srams [instances_of RM_IHPSG13_*]
  foreach sram $srams {
    set box [$sram getBBox]
    set pins_north [expr {[$sram getOrient] eq "MX"}]
    set front_low [expr {$pins_north ? [microns [$box yMax]] : [microns [$box yMin]] - $reach}]
    set front_high [expr {$front_low + $reach}]
    set faced 0
    foreach other $srams {
      set them [$other getBBox]
      if {$other ne $sram && [microns [$them yMin]] < $front_high && [microns [$them yMax]] > $front_low
          && [$them xMin] < [$box xMax] && [$them xMax] > [$box xMin]} {
        set faced 1
      }
    }
    if {!$faced} {
      continue
    }
    set captures {}
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} {
          lappend captures [list [microns $pin_x] [$load getInst]]
        }
      }
    }
    set next_free {}
    foreach capture [lsort -real -index 0 $captures] {
      lassign $capture pin_x flop
      set width [microns [[$flop getMaster] getWidth]]
      set x [on_sites [expr {$pin_x - $width / 2}]]
      for {set line 0} {[llength $next_free] > $line && [lindex $next_free $line] > $x} {incr line} {}
      if {$line == [llength $next_free]} {
        lappend next_free $x
      }
      if {$pins_north} {
        set y [expr {$core_bottom + (ceil(([microns [$box yMax]] + $halo - $core_bottom) / $row - 1e-6) + $line) * $row}]
      } else {
        set y [expr {$core_bottom + (floor(([microns [$box yMin]] - $halo - $core_bottom) / $row + 1e-6) - 1 - $line) * $row}]
      }
      $flop setOrient [dict get $row_orients [expr {int(round(($y - $core_bottom) / $row))}]]
      $flop setLocation [expr {int(round($x * [$block getDbUnitsPerMicron]))}] [expr {int(round($y * [$block getDbUnitsPerMicron]))}]
      $flop setPlacementStatus FIRM
      lset next_free $line [expr {$x + $width + $site}]
      lappend placed $flop
    }
  }
  puts "floorplan: [llength $placed] SRAM output registers placed at their pins"
  return $placed
}

# Die and core: the core starts one row and five sites in and holds whole rows and sites.
proc initialize_outline {width height} {
  set site 0.48
  set row 3.78
  set left [expr {5 * $site}]
  set bottom $row
  set right [expr {$left + floor(($width - $left - 0.8) / $site + 1e-6) * $site}]
  set top [expr {$bottom + floor(($height - $bottom - 2.3) / $row + 1e-6) * $row}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $left $bottom $right $top] -site CoreSite
}

# Tracks on the cells' grid, 0.48 um across and 0.42 um up, which the platform's tracks miss.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# An antenna diode on the pin's net, placed beside the pin. A hardened block's abstract states no
# antenna values, so wires that cross its edge are protected by diodes on both sides of it.
proc diode_beside {iterm_or_bterm name} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  if {[$iterm_or_bterm getTypeName] eq "dbBTerm"} {
    set box [$iterm_or_bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$iterm_or_bterm getAvgXY] found x y
  }
  lassign [core_box] left bottom right top
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {max(int($left * $dbu), min(int($right * $dbu) - [[$diode getMaster] getWidth], $x))}]
  set y [expr {max(int($bottom * $dbu), min(int($top * $dbu) - [[$diode getMaster] getHeight], $y))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm_or_bterm getNet]
  return $diode
}

# a diode at each input port of a partition, on the net that enters from the top
proc protect_inputs {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
      diode_beside $bterm "port_diode_[incr count]"
    }
  }
  global_connect
  puts "antenna: $count diodes at the input ports"
}

# a diode beside each gate that a partition drives at the top
proc protect_partition_loads {partition} {
  set count 0
  foreach inst [instances_of $partition] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          diode_beside $load "partition_diode_[incr count]"
        }
      }
    }
  }
  global_connect
  puts "antenna: $count diodes beside the gates that the partitions drive"
}

# the nearest site edge at or left of x
proc on_sites {x} {
  lassign [core_box] left
  set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  expr {$left + floor(($x - $left) / $site + 1e-6) * $site}
}
