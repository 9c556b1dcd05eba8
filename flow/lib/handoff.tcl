source $env(FLOW_DIR)/lib/common.tcl

set out $env(HANDOFF_DIR)
set step $env(HANDOFF_STEP)
file mkdir $out

# Each object query is tried pattern by pattern, so that a list with one stale name among good
# ones is caught too. The timer itself only warns where a pattern matches nothing.
proc read_checked_constraints {sdc} {
  global object_queries
  set ::missed {}
  foreach query $object_queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {![llength [::plain_QUERY -quiet {*}$options $pattern]]} {
            lappend ::missed "QUERY $pattern"
          }
        }
        if {![llength $patterns] && ![llength [::plain_QUERY -quiet {*}$options]]} {
          lappend ::missed "QUERY $args"
        }
      }
      return [::plain_QUERY {*}$args]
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
  puts "handoff: $sdc, [llength $::missed] object queries match nothing in the netlist"
  if {[llength $::missed]} {
    error "constraints $sdc: [llength $::missed] queries match nothing: [join [lsort -unique $::missed] {; }]"
  }
}

proc write_netlist {path args} {
  write_verilog {*}$args $path
  set in [open $path]
  set text [read $in]
  close $in
  set file [open $path w]
  puts $file "// written by flow/lib/handoff.tcl from [file tail $::results]/6_final.odb"
  puts -nonewline $file $text
  close $file
}

# The timing netlist leaves out the cells without a signal pin (fill, decap, taps), as sign-off's
# does; antenna diodes stay, since the parasitics hold their pins. The LVS netlist keeps every cell
# and the supplies.
if {$step eq "netlists"} {
  read_views slow
  read_db $results/6_final.odb

  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      dict incr counts [$master getName]
    }
  }
  dict for {name count} $counts {
    puts "handoff: $count physical cells $name ([[[ord::get_db] findMaster $name] getType])"
  }
  write_netlist $out/$design.v -remove_cells [dict keys $counts]
  write_netlist $out/${design}_lvs.v -include_pwr_gnd
  exit
}

# Parasitics as sign-off extracts them: the kit's rules hold a nominal model only, and its max and
# min RC corners are that capacitance times 1.12 and 0.88, resistance unchanged.
if {$step eq "parasitics"} {
  read_lef $env(TECH_LEF)
  read_lef $env(CELL_LEF)
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $results/6_final.def

  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      if {[$layer getResistance] <= 0} {
        error "via layer [$layer getName] has no resistance in the technology LEF"
      }
      puts "handoff: [$layer getName] [$layer getResistance] ohm a cut"
    }
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $env(EXTRACTION_RULES)

  # each factor applies to the extracted values, not to the last adjusted ones
  foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $out/${design}_$corner.spef
  }
  exit
}

# Constraints read against the hand-off netlist at the slow corner with its parasitics. The port
# budgets then take their reference register from the routed clock tree, and the constraints are
# written with those registers' pins by name, for tools that lack the sign-off command's SDC
# procedures (at_mean_arrival in /opt/signoff/sdc.tcl).
set mode $env(MODE)
read_views slow
read_verilog $out/$design.v
link_design $design
read_spef $out/${design}_slow.spef
set ::clock_tree_built 1

if {$step eq "constraints"} {
  read_checked_constraints $env(MODE_SDC)
  write_sdc -digits 6 $out/${design}_$mode.sdc
  exit
}

# the written constraints read back alone
if {$step eq "recheck"} {
  read_checked_constraints $out/${design}_$mode.sdc
  # loads set after the first read count only once the parasitics are read again
  read_spef $out/${design}_slow.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  exit
}

error "unknown hand-off step $step"
