set mode $env(MODE)
set corner $env(CORNER)
set reports $env(REPORTS)
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/numfor_demod/$mode.sdc"}]
file mkdir $reports
set prefix $reports/${mode}_$corner

proc fail {message} {
  puts "FAIL: flat $::mode $::corner: $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "can't read $path"
  }
  return $path
}

if {[catch {

# libraries of the corner
# The SRAMs are characterized at -55 C for the fast corner, where the cells are at -40 C.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "unknown corner, only slow and fast"
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $env(CELL_LIB_DIR)/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach sram {1P_256x48 1P_256x64 2P_256x32} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_${sram}_c2_bm_bist_[dict get $sram_corners $corner].lib
}
foreach library $libraries {
  read_liberty [require $library]
}

# both levels, the partition linked as a module
read_verilog [require $env(PARTITION_NETLIST)]
read_verilog [require $env(TOP_NETLIST)]
with_output_to_variable messages { set ::linked [link_design -no_black_boxes numfor_demod] }
puts -nonewline $messages
if {!$linked} {
  fail "link: [lindex [split [string trim $messages] \n] 0]"
}
set copies [get_cells -quiet -filter "ref_name == carrier_demod" *]
if {![llength $copies]} {
  fail "numfor_demod holds no carrier_demod"
}
foreach copy $copies {
  if {![get_property $copy is_hierarchical]} {
    fail "[get_full_name $copy] is not linked as a module"
  }
}
puts "flat $mode $corner: [llength [get_cells -hierarchical *]] instances, partitions [lmap copy $copies {get_full_name $copy}]"

# The SDC asks for clock arrivals, and the loads it sets reach the timer only through a later
# read of the parasitics, so they are read before it and again after it.
require $env(TOP_SPEF)
require $env(PARTITION_SPEF)
proc read_parasitics {} {
  with_output_to_variable messages {
    read_spef $::env(TOP_SPEF)
    foreach copy $::copies {
      read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
  }
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    fail "parasitics don't match the netlists: $line"
  }
}
read_parasitics

# constraints of the mode on the routed trees
set ::clock_tree_built 1
require $sdc
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Drivers without parasitics are allowed only where nothing loads them: unused SRAM outputs, spare
# tie-high nets, and spare gate outputs that have no net. For a pin without a net get_nets gives the
# handle NULL, which crashes net_load_pins, so that case is tested first.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
set unconnected 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
    if {$section eq "partial" || [llength $pin] != 1} {
      lappend missing $name
    } elseif {$net eq "" || $net eq "NULL"} {
      incr unconnected
    } elseif {[llength [sta::net_load_pins $net]]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
}
if {$section eq ""} {
  fail "no parasitic annotation report"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers lack parasitics, first [lrange $missing 0 4]"
}
puts "flat $mode $corner: drivers without parasitics: $unconnected unconnected, $unloaded without loads"

# Path ends last only until the next search, so each is kept as its slack and end points.
proc worst {side args} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$end eq ""} {
    return {}
  }
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc describe {path} {
  if {![llength $path]} {
    return "none"
  }
  format "%.4f ns, %s to %s" {*}$path
}

proc slack {path} {
  expr {[llength $path] ? [format %.4f [lindex $path 0]] : "none"}
}

# worst setup and hold
set fields {-fields {slew cap input_pin} -digits 4}
set setup [worst max]
set hold [worst min]
if {![llength $setup] || ![llength $hold]} {
  fail "no constrained path"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack {*}$fields > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack {*}$fields > $prefix.hold.rpt
puts "flat $mode $corner: setup [describe $setup]"
puts "flat $mode $corner: hold [describe $hold]"

# paths through the ports of each partition copy
set crossing {max {} min {}}
file delete $prefix.crossing.rpt
foreach copy $copies {
  set ports [get_pins [get_full_name $copy]/*]
  foreach side {max min} {
    set path [worst $side -through $ports]
    set check [dict get {max setup min hold} $side]
    puts "flat $mode $corner: [get_full_name $copy] $check [describe $path]"
    puts "crossing $mode $corner [get_full_name $copy] $check [slack $path] [join [lrange [concat $path - -] 1 2]]"
    set kept [dict get $crossing $side]
    if {[llength $path] && (![llength $kept] || [lindex $path 0] < [lindex $kept 0])} {
      dict set crossing $side $path
    }
    report_checks -path_delay $side -through $ports {*}$fields >> $prefix.crossing.rpt
  }
}

# endpoints that no constraint reaches
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set loose 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> loose
puts "flat $mode $corner: $loose unconstrained endpoints"

set negative [expr {[lindex $setup 0] < 0 || [lindex $hold 0] < 0}]
puts [format "result %s %s setup %s hold %s crossing_setup %s crossing_hold %s unconstrained %d %s" \
  $mode $corner [slack $setup] [slack $hold] [slack [dict get $crossing max]] [slack [dict get $crossing min]] \
  $loose [expr {$negative ? "FAIL" : "PASS"}]]
if {$negative} {
  fail "negative slack"
}

} message]} {
  fail $message
}
exit 0
