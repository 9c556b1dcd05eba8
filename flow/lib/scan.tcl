proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# every register becomes its scan twin in place, keeping its name and nets
proc insert_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} $name]} {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set flop [$inst getName]
    $inst rename "${flop}_plain"
    set scan [odb::dbInst_create $block $twin $flop]
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count registers replaced by scan registers"
  if {$count == 0} {
    error "no register was replaced"
  }
}

# the port, buffer or gate output at the root of a clock pin's net
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# Registers whose output feeds only the data pin of the next one (synchronizer stages among them)
# are kept together in that order, so that no chain ends on, or branches from, a first stage.
proc scan_strands {flops} {
  set next [dict create]
  set has_previous [dict create]
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $flops $target] >= 0 && $target ne $flop
        && ![dict exists $has_previous [$target getName]]} {
      dict set next [$flop getName] $target
      dict set has_previous [$target getName] 1
    }
  }
  set strands {}
  foreach flop $flops {
    if {[dict exists $has_previous [$flop getName]]} {
      continue
    }
    set strand [list $flop]
    set seen [dict create [$flop getName] 1]
    while {[dict exists $next [[lindex $strand end] getName]]} {
      set target [dict get $next [[lindex $strand end] getName]]
      if {[dict exists $seen [$target getName]]} {
        break
      }
      dict set seen [$target getName] 1
      lappend strand $target
    }
    lappend strands $strand
  }
  return $strands
}

# serpentine order over horizontal bands, so that neighbours in a chain are neighbours on the die
proc order_by_location {strands band} {
  set keyed {}
  foreach strand $strands {
    set head [lindex $strand 0]
    set row [expr {int([inst_y $head] / $band)}]
    set x [inst_x $head]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $strand]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc split_strands {strands count} {
  set total 0
  foreach strand $strands {
    incr total [llength $strand]
  }
  set chains {}
  set chain {}
  set filled 0
  foreach strand $strands {
    set chain [concat $chain $strand]
    incr filled [llength $strand]
    if {[llength $chains] < $count - 1 && $filled >= $total * ([llength $chains] + 1) / $count} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  while {[llength $chains] < $count} {
    lappend chains {}
  }
  return $chains
}

# the lockup latch holds the last bit of the core part for half a cycle of clk_core
proc insert_lockup {after clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name "scan_lockup_0"
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [port_net $clock_port]
  [$latch findITerm D] connect [output_net $after]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$after getLocation]
    $inst setPlacementStatus PLACED
  }
  global_connect
  return $latch
}

proc drop_dangling_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling_drivers $input
    }
  }
}

proc connect_chain {index members} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach member $members {
    [$member findITerm [expr {[is_scan_flop $member] ? "SCD" : "D"}]] connect $previous
    set previous [output_net $member]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    drop_dangling_drivers $old
  }
  $out connect $previous
}

# chains by location after a first global placement, with the clk_ref registers closing chain 0
# behind a lockup latch
proc stitch_scan_chains {count {band 40.0}} {
  set block [ord::get_db_block]
  set per_clock [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend per_clock [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set band [expr {int($band * [$block getDbUnitsPerMicron])}]
  foreach clock [dict keys $per_clock] {
    if {$clock ni {clk_core clk_ref}} {
      error "scan: registers on an unknown clock root '$clock', such as [[lindex [dict get $per_clock $clock] 0] getName]"
    }
  }
  set core_flops [dict get $per_clock clk_core]
  set chains [split_strands [order_by_location [scan_strands $core_flops] $band] $count]
  if {[dict exists $per_clock clk_ref]} {
    set ref_flops [dict get $per_clock clk_ref]
    set tail [order_by_location [scan_strands $ref_flops] $band]
    set latch [insert_lockup [lindex $chains 0 end] clk_core]
    lset chains 0 [concat [lindex $chains 0] [list $latch] {*}$tail]
  }
  set index 0
  foreach chain $chains {
    connect_chain $index $chain
    puts "scan: chain $index has [llength $chain] cells"
    incr index
  }
}
