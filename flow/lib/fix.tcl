source $env(FLOW_DIR)/lib/common.tcl

# A metal-only fix on the routed kit-update database. Each gate of the patch (FIX_PATCH, written by
# scripts/fix_patch.py from the patched RTL's synthesis) takes the nearest unused spare of its
# family, the changed loads move to its output, and only the touched nets are routed again. No
# cell is added, removed, moved or resized, so the base layers stay as they are.
read_views_at_corners
read_db $env(START)/6_final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fix_registers {}
source $env(FIX_PATCH)

# worst setup slack through a net at the slow corner, on whatever parasitics are loaded
proc slack_through {name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $net]} {
    return "none"
  }
  set paths [find_timing_paths -through $net -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "unconstrained"
  }
  format "%.3f" [get_property [lindex $paths 0] slack]
}

# the routed nets that the patch reads or moves loads from, timed on the start's parasitics
read_spef $env(START)/6_final.spef
set slack_before {}
foreach gate $fix_gates {
  foreach {pin source} [lindex $gate 2] {
    if {[lindex $source 0] eq "net"} {
      dict set slack_before [lindex $source 1] [slack_through [lindex $source 1]]
    }
  }
}
foreach load $fix_loads {
  lassign $load load_inst load_pin load_gate
  set inst [$block findInst $load_inst]
  if {$inst ne "NULL" && [[$inst findITerm $load_pin] getNet] ne "NULL"} {
    set name [[[$inst findITerm $load_pin] getNet] getName]
    dict set slack_before $name [slack_through $name]
  }
}

# every cell's master, place and orientation before the fix
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc family_of {master} {
  regsub {_[0-9]+$} $master {} family
  return $family
}

# A spare flip-flop whose data is still on a tie net
proc unused_spare_flop {inst} {
  set data [$inst findITerm D]
  if {![[$inst getMaster] isSequential] || $data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  regexp {^spare_[0-9]+_low(_[0-9]+)?$} [[$data getNet] getName]
}

# A spare gate whose inputs are all on its cluster's tie nets and whose output drives nothing.
proc unused_spare {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)(_[0-9]+)?$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the cluster's tie-high net, or its tie-low net with the fewest loads
proc constant_net {block cluster value} {
  if {$value} {
    return [$block findNet ${cluster}_high]
  }
  set best "NULL"
  foreach net [$block getNets] {
    if {[regexp "^${cluster}_low(_\[0-9\]+)?\$" [$net getName]]
        && ($best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]])} {
      set best $net
    }
  }
  return $best
}

proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# where each gate's loads and inputs lie
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [unused_spare $inst]} {
    lappend spares $inst
  }
}

# with FIX_PLACE=anchored, old drivers that the patch leaves without loads serve as spares too,
# for gates with no tied input, since they stand by the nets that they used to drive
set freed {}
if {[info exists env(FIX_PLACE)] && $env(FIX_PLACE) eq "anchored" && [info exists fix_free]} {
  foreach name $fix_free {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fix: no instance $name in the database"
    }
    lappend spares $inst
    dict set freed $name 1
  }
}
set taken {}
set touched {}
set gate_net {}
set gate_inst {}
set register_net {}
set register_inst {}
set log [open $results/7_fix.txt w]

# Each new state bit takes the nearest unused spare flip-flop to the nets that the gates around it
# read and the loads that they drive. Its Q net, which also feeds the next scan input, carries the bit.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [unused_spare_flop $inst]} {
    lappend flops $inst
  }
}
foreach register $fix_registers {
  lassign $register name data_gate
  set points {}
  foreach gate $fix_gates {
    lassign $gate gate_name family pins output
    set reads [expr {$gate_name eq $data_gate}]
    foreach {pin source} $pins {
      if {$source eq [list reg $name]} {
        set reads 1
      }
    }
    if {!$reads} {
      continue
    }
    foreach {pin source} $pins {
      if {[lindex $source 0] eq "net"} {
        set centre [net_centre [$block findNet [lindex $source 1]]]
        if {[llength $centre]} {
          lappend points $centre
        }
      }
    }
    foreach load $fix_loads {
      if {[lindex $load 2] eq $gate_name} {
        lappend points [[$block findInst [lindex $load 0]] getLocation]
      }
    }
  }
  # a bit whose own gates reach only other gates of the patch is placed by the routed nets and
  # loads of the gates next to them
  set ring [list $data_gate [list reg $name]]
  for {set step 0} {![llength $points] && $step < 6} {incr step} {
    set next $ring
    foreach gate $fix_gates {
      lassign $gate gate_name family pins output
      set near [expr {[lsearch -exact $ring $gate_name] >= 0}]
      foreach {pin source} $pins {
        if {[lsearch -exact $ring $source] >= 0 || ([lindex $source 0] eq "patch" && [lsearch -exact $ring [lindex $source 1]] >= 0)} {
          set near 1
        }
      }
      if {!$near} {
        continue
      }
      lappend next $gate_name
      foreach {pin source} $pins {
        if {[lindex $source 0] eq "patch"} {
          lappend next [lindex $source 1]
        }
        if {[lindex $source 0] eq "reg"} {
          lappend next $source
        }
        if {[lindex $source 0] eq "net"} {
          set centre [net_centre [$block findNet [lindex $source 1]]]
          if {[llength $centre]} {
            lappend points $centre
          }
        }
      }
      foreach load $fix_loads {
        if {[lindex $load 2] eq $gate_name} {
          lappend points [[$block findInst [lindex $load 0]] getLocation]
        }
      }
    }
    set ring $next
  }
  if {![llength $points]} {
    error "fix: new state bit $name has no gate input or load to place it by"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best ""
  foreach inst $flops {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no unused spare flip-flop is left for $name"
  }
  dict set taken [$best getName] 1
  dict set register_inst $name $best
  dict set register_net $name [[$best findITerm Q] getNet]
  dict set slack_before [string map {\\ {}} [[[$best findITerm Q] getNet] getName]] \
    [slack_through [[[$best findITerm Q] getNet] getName]]
  [[$best findITerm Q] getNet] setDoNotTouch 0
  dict set touched [[[$best findITerm Q] getNet] getName] 1
  puts $log [format "%s on %s (%s), %.1f um (x plus y) from the centre of its pins, Q net %s" $name \
    [$best getName] [[$best getMaster] getName] [microns $best_distance] [[[$best findITerm Q] getNet] getName]]
}

# Each gate goes to the nearest unused spare of its family to the centre of its pins. In list order
# (the default) a gate is placed by its routed inputs and loads, its spare flip-flops and the gates
# of the patch placed before it. With FIX_PLACE=anchored, gates with routed inputs or loads are
# placed first, each by those alone, so that they stay by the paths they join; the rest follow by
# the spare flip-flops and placed gates that they read or that read them.
proc gate_points {gate routed_only {readers 0}} {
  global block fix_loads fix_gates register_inst gate_inst
  lassign $gate name family pins output
  set points {}
  foreach load $fix_loads {
    lassign $load load_inst load_pin load_gate
    if {$load_gate eq $name} {
      lappend points [[$block findInst $load_inst] getLocation]
    }
  }
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "net"} {
      set net [$block findNet [lindex $source 1]]
      if {$net eq "NULL"} {
        error "fix: gate $name reads [lindex $source 1], which the database does not hold"
      }
      set centre [net_centre $net]
      if {[llength $centre]} {
        lappend points $centre
      }
    }
  }
  if {$routed_only} {
    return $points
  }
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "reg"} {
      lappend points [[dict get $register_inst [lindex $source 1]] getLocation]
    } elseif {[lindex $source 0] eq "patch" && [dict exists $gate_inst [lindex $source 1]]} {
      lappend points [[dict get $gate_inst [lindex $source 1]] getLocation]
    }
  }
  foreach other [expr {$readers ? $fix_gates : {}}] {
    lassign $other other_name other_family other_pins
    if {![dict exists $gate_inst $other_name]} {
      continue
    }
    foreach {pin source} $other_pins {
      if {$source eq [list patch $name]} {
        lappend points [[dict get $gate_inst $other_name] getLocation]
      }
    }
  }
  return $points
}

set anchored [expr {[info exists env(FIX_PLACE)] && $env(FIX_PLACE) eq "anchored"}]
set order {}
set left {}
foreach gate $fix_gates {
  if {!$anchored} {
    lappend order [list $gate 0]
  } elseif {[llength [gate_points $gate 1]]} {
    # the gate on the routed net with the least slack chooses first
    set worst 1e9
    foreach {pin source} [lindex $gate 2] {
      if {[lindex $source 0] eq "net"} {
        set slack [slack_through [lindex $source 1]]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend order [list $gate 1 $worst]
  } else {
    lappend left $gate
  }
}
if {$anchored} {
  set order [lsort -real -index 2 $order]
}
if {![llength $order] && [llength $left]} {
  lappend order [list [lindex $left 0] 0]
  set left [lrange $left 1 end]
}
while {[llength $order]} {
  lassign [lindex $order 0] gate routed_only
  set order [lrange $order 1 end]
  lassign $gate name family pins output
  set points [gate_points $gate $routed_only $anchored]
  if {![llength $points]} {
    error "fix: gate $name has no load or input to place it by"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  # the nearest unused spare of the family
  set best ""
  set best_distance 0
  set tied [expr {[string first "const" $pins] >= 0}]
  foreach inst $spares {
    if {[family_of [[$inst getMaster] getName]] ne $family || [dict exists $taken [$inst getName]]} {
      continue
    }
    if {$tied && [dict exists $freed [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no unused spare of family $family is left for gate $name"
  }
  dict set taken [$best getName] 1
  dict set gate_inst $name $best

  # the spare and its tie nets are held against repair; the hold is lifted for the rewiring only
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set net [odb::dbNet_create $block $name]
  set old [[$best findITerm $output] getNet]
  if {$old ne "NULL"} {
    [$best findITerm $output] disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } else {
      dict set touched [$old getName] 1
    }
  }
  [$best findITerm $output] connect $net
  dict set gate_net $name $net
  dict set touched [$net getName] 1
  puts $log [format "%s %s on %s (%s), %.1f um (x plus y) from the centre of its pins" $name $family \
    [$best getName] [[$best getMaster] getName] [microns $best_distance]]

  # once the anchored gates stand, the next gate that touches a placed one follows
  if {![llength $order] && [llength $left]} {
    set ready [lsearch -all -inline -not -exact [lmap gate $left { expr {[llength [gate_points $gate 0 1]] ? $gate : ""} }] ""]
    if {![llength $ready]} {
      error "fix: gates [lmap gate $left { lindex $gate 0 }] have no load or input to place them by"
    }
    set next [lindex $ready 0]
    set left [lsearch -all -inline -not -exact $left $next]
    lappend order [list $next 0]
  }
}

# gate inputs: routed nets, other patch gates, or the cluster's tie nets
foreach gate $fix_gates {
  lassign $gate name family pins output
  set inst [dict get $gate_inst $name]
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "fix: [$inst getName] has no pin $pin"
    }
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    lassign $source kind value
    switch $kind {
      net { set net [$block findNet $value] }
      patch { set net [dict get $gate_net $value] }
      reg { set net [dict get $register_net $value] }
      const {
        set net [constant_net $block $cluster $value]
        $net setDoNotTouch 0
      }
      default { error "fix: gate $name pin $pin has an unknown source $source" }
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    puts $log "  [$inst getName]/$pin <- [$net getName]"
  }
}

dict for {name inst} $gate_inst {
  $inst setDoNotTouch 1
}

# each used flip-flop's data moves from its tie net to the new logic
set pairs [open $results/7_fix_registers.txt w]
foreach register $fix_registers {
  lassign $register name data_gate
  set inst [dict get $register_inst $name]
  set data [$inst findITerm D]
  set tie [$data getNet]
  $tie setDoNotTouch 0
  dict set touched [$tie getName] 1
  $inst setDoNotTouch 0
  $data disconnect
  $data connect [dict get $gate_net $data_gate]
  $inst setDoNotTouch 1
  puts $log "  [$inst getName]/D: [$tie getName] -> [[dict get $gate_net $data_gate] getName]"
  puts $pairs "[$inst getName] $name"
}
close $pairs

# changed loads move to the patch gates' outputs
foreach load $fix_loads {
  lassign $load load_inst load_pin load_gate
  set inst [$block findInst $load_inst]
  if {$inst eq "NULL"} {
    error "fix: no instance $load_inst in the database"
  }
  set iterm [$inst findITerm $load_pin]
  set old [$iterm getNet]
  dict set touched [$old getName] 1

  # a kept instance, such as a clock gate's cell, is released for the move and kept again
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $gate_net $load_gate]
  $inst setDoNotTouch $kept
  puts $log "  $load_inst/$load_pin: [$old getName] -> $load_gate"
}
close $log

# a reused old driver's output net is left with neither driver nor load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict size $freed] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# only the touched nets are routed again
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/7_fix_drc.rpt -verbose 1
puts "fix: [llength $fix_registers] flip-flops and [llength $fix_gates] gates on spares, [llength $fix_loads] loads moved,\
  [dict size $touched] nets routed again"

# nothing below the first metal may change
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed "added $name"
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  error "fix: cells changed, which a metal-only fix may not do: [lrange $changed 0 9]"
}

global_connect
require_legal_placement
require_supplies_connected
check_routing $results/6_final_drc.rpt
check_antennas -report_file $results/6_final_antennas.rpt
write_verilog $results/6_final.v
save_stage 6_final

extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
require_constrained

# slack through every touched net, before the fix and after it on the new extraction
set out [open $results/7_fix_slack.txt w]
puts $out "net before after"
set names {}
foreach name [concat [dict keys $touched] [dict keys $slack_before]] {
  lappend names [string map {\\ {}} $name]
}
foreach name [lsort -unique $names] {
  if {[dict exists $slack_before $name]} {
    set before [dict get $slack_before $name]
  } elseif {[string match fix*_gate_* $name]} {
    set before "new"
  } else {
    set before "-"
  }
  puts $out "$name $before [slack_through $name]"
}
close $out
report_tree 6_final_clock
report_corners 6_final
report_stage 6_final
