source $env(FLOW_DIR)/lib/common.tcl
source $block_dir/eco.tcl

set frozen $env(FROZEN)
set eco_setup_margin 0.3

# The frozen layout is read as DEF, so that the database takes the updated kit's layers.
read_views_at_corners
read_def $frozen/6_final.def
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells * -filter "ref_name =~ sg13g2_slgcp_*"]
protect_spares 1
set block [ord::get_db_block]

# supply pins of new cells, as the grid scripts join them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# frozen layout under the updated kit
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $results/7_eco_frozen.spef
read_spef $results/7_eco_frozen.spef
report_corners 7_eco_frozen

# Replacements for the banned cells. A cell with a drive-2 twin is resized. The rest are built
# from two allowed cells joined by a new net. A long delay cell becomes a chain of the shortest one
# and a buffer of about its delay at the fast and slow corners (sd2 is sd1 and buf_1, sd3 three of
# sd1, within 10 ps at the fast corner's least load). Each part lists its pins as pairs of the new pin and the
# old pin or inner net (n1, n2) that it takes.
set replacements {
  sg13g2_a21o_1        {resize sg13g2_a21o_2}
  sg13g2_a21oi_1       {resize sg13g2_a21oi_2}
  sg13g2_o21ai_1       {parts {{sg13g2_or2_1 {A A1 B A2 X n1}} {sg13g2_nand2_1 {A n1 B B1 Y Y}}}}
  sg13g2_a22oi_1       {parts {{sg13g2_and2_1 {A B1 B B2 X n1}} {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 n1 Y Y}}}}
  sg13g2_a221oi_1      {parts {{sg13g2_a21o_2 {A1 B1 A2 B2 B1 C1 X n1}} {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 n1 Y Y}}}}
  sg13g2_dlygate4sd2_1 {parts {{sg13g2_dlygate4sd1_1 {A A X n1}} {sg13g2_buf_1 {A n1 X X}}}}
  sg13g2_dlygate4sd3_1 {parts {{sg13g2_dlygate4sd1_1 {A A X n1}} {sg13g2_dlygate4sd1_1 {A n1 X n2}} {sg13g2_dlygate4sd1_1 {A n2 X X}}}}
}

# In context, the replacement takes in an inverter that only its banned cell drives or that drives
# only the banned cell, and builds the combined function. A pin named ~Y is the absorbed output
# inverter's output, ~A1 the input of the inverter in front of A1. The rules are tried in order, and
# the first whose inverters are all there is taken.
if {$eco_replacement eq "in_context"} {
  dict set replacements sg13g2_a221oi_1 {parts {{sg13g2_and2_1 {A A1 B A2 X n1}} {sg13g2_and2_1 {A B1 B B2 X n2}} {sg13g2_nor3_1 {A n1 B n2 C C1 Y Y}}}}
}
set context_replacements {
  sg13g2_a22oi_1  {Y}     {{sg13g2_nand2_1 {A A1 B A2 Y n1}} {sg13g2_nand2_1 {A B1 B B2 Y n2}} {sg13g2_nand2_1 {A n1 B n2 Y ~Y}}}
  sg13g2_a22oi_1  {A1}    {{sg13g2_nor2b_1 {A ~A1 B_N A2 Y n1}} {sg13g2_a21oi_2 {A1 B1 A2 B2 B1 n1 Y Y}}}
  sg13g2_a22oi_1  {A2}    {{sg13g2_nor2b_1 {A ~A2 B_N A1 Y n1}} {sg13g2_a21oi_2 {A1 B1 A2 B2 B1 n1 Y Y}}}
  sg13g2_a22oi_1  {B1}    {{sg13g2_nor2b_1 {A ~B1 B_N B2 Y n1}} {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 n1 Y Y}}}
  sg13g2_a22oi_1  {B2}    {{sg13g2_nor2b_1 {A ~B2 B_N B1 Y n1}} {sg13g2_a21oi_2 {A1 A1 A2 A2 B1 n1 Y Y}}}
  sg13g2_o21ai_1  {A1 A2} {{sg13g2_nand2_1 {A ~A1 B ~A2 Y n1}} {sg13g2_nand2_1 {A n1 B B1 Y Y}}}
  sg13g2_o21ai_1  {Y}     {{sg13g2_nor2_1 {A A1 B A2 Y n1}} {sg13g2_nor2b_1 {A n1 B_N B1 Y ~Y}}}
  sg13g2_o21ai_1  {A1}    {{sg13g2_nand2b_1 {A_N A2 B ~A1 Y n1}} {sg13g2_nand2_1 {A n1 B B1 Y Y}}}
  sg13g2_o21ai_1  {A2}    {{sg13g2_nand2b_1 {A_N A1 B ~A2 Y n1}} {sg13g2_nand2_1 {A n1 B B1 Y Y}}}
  sg13g2_o21ai_1  {B1}    {{sg13g2_nor2_1 {A A1 B A2 Y n1}} {sg13g2_or2_1 {A n1 B ~B1 X Y}}}
  sg13g2_a21oi_1  {Y}     {{sg13g2_a21o_2 {A1 A1 A2 A2 B1 B1 X ~Y}}}
  sg13g2_a21oi_1  {A1}    {{sg13g2_nor2b_1 {A ~A1 B_N A2 Y n1}} {sg13g2_nor2_1 {A n1 B B1 Y Y}}}
  sg13g2_a21oi_1  {A2}    {{sg13g2_nor2b_1 {A ~A2 B_N A1 Y n1}} {sg13g2_nor2_1 {A n1 B B1 Y Y}}}
  sg13g2_a21oi_1  {B1}    {{sg13g2_nand2_1 {A A1 B A2 Y n1}} {sg13g2_and2_1 {A n1 B ~B1 X Y}}}
  sg13g2_a21o_1   {X}     {{sg13g2_a21oi_2 {A1 A1 A2 A2 B1 B1 Y ~X}}}
  sg13g2_a221oi_1 {Y}     {{sg13g2_nand2_1 {A A1 B A2 Y n1}} {sg13g2_a21oi_2 {A1 B1 A2 B2 B1 C1 Y n2}} {sg13g2_nand2_1 {A n1 B n2 Y ~Y}}}
  sg13g2_a221oi_1 {A1}    {{sg13g2_nor2b_1 {A ~A1 B_N A2 Y n1}} {sg13g2_and2_1 {A B1 B B2 X n2}} {sg13g2_nor3_1 {A n1 B n2 C C1 Y Y}}}
  sg13g2_a221oi_1 {A2}    {{sg13g2_nor2b_1 {A ~A2 B_N A1 Y n1}} {sg13g2_and2_1 {A B1 B B2 X n2}} {sg13g2_nor3_1 {A n1 B n2 C C1 Y Y}}}
  sg13g2_a221oi_1 {B1}    {{sg13g2_and2_1 {A A1 B A2 X n1}} {sg13g2_nor2b_1 {A ~B1 B_N B2 Y n2}} {sg13g2_nor3_1 {A n1 B n2 C C1 Y Y}}}
  sg13g2_a221oi_1 {B2}    {{sg13g2_and2_1 {A A1 B A2 X n1}} {sg13g2_nor2b_1 {A ~B2 B_N B1 Y n2}} {sg13g2_nor3_1 {A n1 B n2 C C1 Y Y}}}
}
set banned [split $env(BANNED_CELLS)]
foreach master $banned {
  if {![dict exists $replacements $master]} {
    error "eco: no replacement for the banned cell $master"
  }
}

# The A pair of an and-or cell stays on the direct path of its replacement and the B pair goes
# through the first part, so the pair with less setup slack is taken as the A pair.
set symmetric_pairs {sg13g2_a22oi_1 sg13g2_a221oi_1}
proc critical_pair_first {inst master} {
  global symmetric_pairs
  if {$master ni $symmetric_pairs} {
    return {}
  }
  set name [string map {\[ \\[ \] \\]} [$inst getName]]
  foreach pin {A1 A2 B1 B2} {
    set slack($pin) [get_property [get_pins $name/$pin] slack_max]
  }
  if {min($slack(B1), $slack(B2)) < min($slack(A1), $slack(A2))} {
    return {A1 B1 A2 B2 B1 A1 B2 A2}
  }
  return {}
}

remove_fillers
global_route -start_incremental

# An inverter that a group can take in: the only load of the output, or the only driver of an input
# net that feeds nothing else. Only inv_1 is taken, because the group's last part has drive 1 and a
# larger inverter stood there for a long wire or a macro pin.
proc absorbable_inverter {iterm absorbed} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || [$inst isDoNotTouch]
        || [dict exists $absorbed [$inst getName]]} {
      return NULL
    }
    if {[$iterm isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} {
      return NULL
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
        return NULL
      }
    }
    return $inst
  }
  return NULL
}

# the first context rule of the master whose inverters are all there, as {pins parts inverters}
proc context_rule {inst absorbed} {
  global context_replacements
  set master [[$inst getMaster] getName]
  foreach {rule_master pins parts} $context_replacements {
    if {$rule_master ne $master} {
      continue
    }
    set inverters {}
    foreach pin $pins {
      set inverter [absorbable_inverter [$inst findITerm $pin] $absorbed]
      if {$inverter eq "NULL" || $inverter in [dict values $inverters]} {
        break
      }
      dict set inverters $pin $inverter
    }
    if {[dict size $inverters] == [llength $pins]} {
      return [list $pins $parts $inverters]
    }
  }
  return {}
}

set changed {}
set touched {}
set absorbed {}
set count 0
set log [open $results/7_eco_replacements.txt w]
set banned_names [lmap inst [lsort -command compare_names [$block getInsts]] {
  expr {[[$inst getMaster] getName] in $banned ? [$inst getName] : [continue]}
}]
foreach inst_name $banned_names {
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set rule [dict get $replacements $master]
  set context {}
  if {$eco_replacement eq "in_context"} {
    set context [context_rule $inst $absorbed]
  }
  set pin_map {}
  if {![llength $context]} {
    set pin_map [critical_pair_first $inst $master]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  if {![llength $context] && [lindex $rule 0] eq "resize"} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $rule 1]]
    dict set changed [$inst getName] 1
    puts $log "[$inst getName] $master -> [lindex $rule 1]"
    continue
  }

  # old pins' nets, the far nets of absorbed inverters, and new inner nets
  incr count
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set parts [lindex $rule 1]
  set dead_nets {}
  if {[llength $context]} {
    lassign $context pins parts inverters
    dict for {pin inverter} $inverters {
      set near [dict get $nets $pin]
      set far [expr {[$inst findITerm $pin] eq "NULL" || ![[$inst findITerm $pin] isOutputSignal] ? "A" : "Y"}]
      set far_net [[$inverter findITerm $far] getNet]
      dict set nets ~$pin $far_net
      dict set touched [$far_net getName] 1
      lappend dead_nets $near
      dict set absorbed [$inverter getName] 1
      puts $log "[$inverter getName] [[$inverter getMaster] getName] -> absorbed by [$inst getName]"
      odb::dbInst_destroy $inverter
    }
  }
  lassign [$inst getLocation] x y
  set names {}
  set part_index 0
  foreach part $parts {
    lassign $part part_master part_pins
    incr part_index
    set name eco_replace_${count}_$part_index
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $part_master] $name]
    foreach {pin source} $part_pins {
      if {[dict exists $pin_map $source]} {
        set source [dict get $pin_map $source]
      }
      if {![dict exists $nets $source]} {
        dict set nets $source [odb::dbNet_create $block eco_replace_net_${count}_$source]
      }
      set net [dict get $nets $source]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
        dict set touched [$net getName] 1
      }
    }
    $new setLocation $x $y
    $new setOrient [$inst getOrient]
    $new setPlacementStatus PLACED
    dict set changed $name 1
    lappend names $name
  }
  puts $log "[$inst getName] $master -> [join $names { }]"
  odb::dbInst_destroy $inst
  foreach net $dead_nets {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
close $log
global_connect
puts "eco: [dict size $changed] cells placed or resized for the banned cells, $count cells decomposed, [dict size $absorbed] inverters absorbed, [dict size $touched] nets touched"

# Only the new and resized cells are legalized: every other cell is locked in its place.
proc legalize_changed {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]]} {
      dict set held [$inst getName] [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name entry} $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
legalize_changed $changed
require_legal_placement

# wires of the touched nets are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 7_eco_replaced

# Only the new parts are sized for setup, so that no other cell changes.
proc size_replacements {changed margin} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  repair_timing -setup -sequence size -setup_margin $margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}
global_route -start_incremental
size_replacements $changed $eco_setup_margin
legalize_changed $changed
require_legal_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 7_eco_sized

# Where a path still misses the rescue margin, frozen cells may be sized too. Each one that changes
# counts against the specification's 4% and leaves that much less for area recovery.
set rescued_nets {}
set rescued 0
if {$eco_setup_rescue && [sta::worst_slack -max] < $eco_rescue_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # Only cells of the failing paths are sized.
  global_route -start_incremental
  repair_timing -setup -sequence size {*}[failing_paths_option] -setup_margin $eco_rescue_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name] || ![dict exists $masters $name]} {
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr rescued
      dict set changed $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend rescued_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  legalize_changed $changed
  require_legal_placement
  foreach name [lsort -unique $rescued_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners 7_eco_rescued
}
puts "eco: $rescued frozen cells sized for setup"

# Area recovery. Repair buffers of the frozen layout that the new slack no longer needs are removed,
# and then frozen cells are sized down, within the changes that the replacement left of the
# specification's 4%. A share of the limit is kept for the cells that legalization shifts.
if {$eco_area_recovery} {
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && [$inst isPlaced]} {
      incr placed
    }
  }
  set frozen_placed [expr {$placed - [dict size $changed] + $rescued + [llength $banned_names] + [dict size $absorbed]}]
  set recovery_left [expr {int($frozen_placed * $eco_change_share / 100.0) - [dict size $absorbed] - $rescued}]
  puts "eco: $frozen_placed frozen instances, $recovery_left changes left for area recovery"

  # Buffers off the clock tree, the ports and the scan chains, whose output keeps this much setup
  # slack at the slow corner and hold slack at the fast one, largest first. Only a buffer between
  # few pins that lie close together is taken, because its driver then takes the load at once.
  proc removable_buffers {changed setup_floor hold_floor max_fanout max_span} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [dict exists $changed [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] eq "CLOCK" || [$input getSigType] eq "CLOCK"
          || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
        continue
      }
      if {[llength [$output getITerms]] > $max_fanout + 1 || [llength [$input getITerms]] > $max_fanout + 1} {
        continue
      }
      set kept 0
      set xs {}
      set ys {}
      foreach iterm [concat [$input getITerms] [$output getITerms]] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] in {SCD SCE CLK GATE} || [[$load getMaster] isBlock]} {
          set kept 1
        }
        lappend xs [[$load getBBox] xMin]
        lappend ys [[$load getBBox] yMin]
      }
      set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$kept || $span > $max_span} {
        continue
      }
      set pin [get_pins [string map {\[ \\[ \] \\]} [$inst getName]]/X]
      if {[get_property $pin slack_max] < $setup_floor || [get_property $pin slack_min] < $hold_floor} {
        continue
      }
      lappend found [list [$inst getName] [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] \
        [$input getName] [expr {[llength [$input getITerms]] - 1}] [expr {[llength [$output getITerms]] - 1}]]
    }
    # The driver takes the loads of every buffer removed from its net, so its loads are counted
    # net by net and kept within the Liberty fanout limit of eight.
    set loads {}
    set taken {}
    foreach entry [lsort -integer -decreasing -index 1 $found] {
      lassign $entry name area net count moved
      if {![dict exists $loads $net]} {
        dict set loads $net $count
      }
      set after [expr {[dict get $loads $net] - 1 + $moved}]
      if {$after > 8} {
        continue
      }
      dict set loads $net $after
      lappend taken $name
    }
    return $taken
  }

  global_route -start_incremental
  set buffers [lrange [removable_buffers $changed $eco_recovery_setup_floor $eco_recovery_hold_floor \
    $eco_recovery_fanout $eco_recovery_span] 0 [expr {$recovery_left - 1}]]
  set recovered_nets {}
  foreach name $buffers {
    set inst [$block findInst $name]
    foreach pin {A X} {
      lappend recovered_nets [[[$inst findITerm $pin] getNet] getName]
    }
  }
  # an empty list would take out every buffer of the design
  if {[llength $buffers]} {
    remove_buffers {*}[lmap name $buffers { string map {\[ \\[ \] \\]} $name }]
  }
  puts "eco: [llength $buffers] repair buffers removed"
  set recovery_left [expr {$recovery_left - [llength $buffers]}]

  # Downsizing: the replacement parts are free, and of the frozen cells only the candidates with the
  # most area to give and this much setup slack may change.
  # Cells between an SRAM output and the next register keep their size, because the flow reads
  # those read paths about 0.2 ns better than sign-off.
  set read_cone {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $read_cone [$inst getName]]
            || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
          continue
        }
        dict set read_cone [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    set frontier $following
  }

  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $changed [$inst getName]] || [$inst isDoNotTouch] || [$master isBlock] || [dict exists $read_cone [$inst getName]]
        || [regexp {^sg13g2_(fill|tie|antenna|s?lgcp|dlygate|buf)} [$master getName]] || ![regexp {_([248]|16)$} [$master getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [string map {\[ \\[ \] \\]} [$inst getName]]/[[$output getMTerm] getName]]
    if {[get_property $pin slack_max] < $eco_recovery_setup_floor} {
      continue
    }
    lappend candidates [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
  }
  set sizable {}
  foreach entry [lrange [lsort -integer -decreasing -index 1 $candidates] 0 [expr {$recovery_left - 1}]] {
    dict set sizable [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && ![dict exists $sizable [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  repair_timing -recover_power 100 -setup_margin $eco_recovery_margin -skip_pin_swap -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set resized 0
  dict for {name master} $sizable {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: area recovery removed $name, which only sizing may change"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      dict set changed $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend recovered_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "eco: $resized frozen cells sized down"

  legalize_changed $changed
  require_legal_placement
  foreach name [lsort -unique $recovered_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners 7_eco_recovered
}

detailed_route -output_drc $results/7_eco_drc.rpt -verbose 1
check_antennas -report_file $results/7_eco_antennas.rpt

# fill as at the flow's final stage, and outputs of the ECO, named as that stage
source $env(FLOW_DIR)/lib/fill.tcl
place_fill [expr {$partition_level ? 0 : 20}]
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
report_tree 6_final_clock
report_corners 6_final
report_stage 6_final
