source $env(FLOW_DIR)/lib/common.tcl

# clock arrival at one corner on the final layout with that corner's hand-off parasitics: the
# registers, those next to ports, and each macro's clock pin
set corner $env(CORNER)
read_views $corner
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

set at_ports [port_registers]
set out [open $env(REPORT) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set all {}
  set ported {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e3} {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $time]
    } else {
      lappend all $time
      if {[dict exists $at_ports [$inst getName]]} {
        lappend ported $time
      }
    }
  }
  if {![llength $all]} {
    error "clock_report: no registers on $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $out [format "%s %s %s registers %d min %.3f mean %.3f max %.3f skew %.3f" $design $corner $clock_name \
    [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  if {[llength $ported]} {
    puts $out [format "%s %s %s port_registers %d min %.3f max %.3f skew %.3f" $design $corner $clock_name \
      [llength $ported] [tcl::mathfunc::min {*}$ported] [tcl::mathfunc::max {*}$ported] \
      [expr {[tcl::mathfunc::max {*}$ported] - [tcl::mathfunc::min {*}$ported]}]]
  }
  foreach macro [lsort -index 0 $macros] {
    lassign $macro name time
    puts $out [format "%s %s %s macro %s at %.3f ahead %.3f" $design $corner $clock_name $name $time [expr {$mean - $time}]]
  }
}
close $out
