set design $env(DESIGN)
set results $env(RESULTS)
set block_dir $env(FLOW_DIR)/$design

set_thread_count $env(THREADS)
source $block_dir/setup.tcl

proc read_views {} {
  global env
  read_lef $env(TECH_LEF)
  read_lef $env(CELL_LEF)
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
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

# the nearest site edge at or left of x
proc on_sites {x} {
  lassign [core_box] left
  set site [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  expr {$left + floor(($x - $left) / $site + 1e-6) * $site}
}
