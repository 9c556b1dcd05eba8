source $env(FLOW_DIR)/lib/common.tcl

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

set changed {}
set touched {}
set count 0
set log [open $results/7_eco_replacements.txt w]
foreach inst [lsort -command compare_names [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  set rule [dict get $replacements $master]
  set pin_map [critical_pair_first $inst $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  if {[lindex $rule 0] eq "resize"} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $rule 1]]
    dict set changed [$inst getName] 1
    puts $log "[$inst getName] $master -> [lindex $rule 1]"
    continue
  }

  # old pins' nets, and new inner nets
  incr count
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set names {}
  set part_index 0
  foreach part [lindex $rule 1] {
    lassign $part part_master pins
    incr part_index
    set name eco_replace_${count}_$part_index
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $part_master] $name]
    foreach {pin source} $pins {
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
}
close $log
global_connect
puts "eco: [dict size $changed] cells placed or resized for the banned cells, $count cells decomposed, [dict size $touched] nets touched"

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
