# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Run in openroad with DESIGN, DEF, TECH_LEF, CELL_LEF, MACRO_LEFS and FLOW_DIR set.

set design $env(DESIGN)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DEF)
source $env(FLOW_DIR)/$design/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc macros {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc macros_of {master} {
  lmap inst [macros] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }
}

proc layer_index {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# targets of each level
if {$design eq "carrier_demod"} {
  set target [dict create utilization 52.0 top_signal Metal5 supply_pins TopMetal1 \
    edges {smp_* south cfg_* south hop_* south ref_* south llr_* north clk_* west rst_* west scan_* west} \
    own_chains 2]
} else {
  set target [dict create utilization 52.0 top_signal TopMetal1 supply_pins TopMetal2 \
    edges {smp_* south llr_* north clk_* west rst_* west hop_strobe west scan_* west} \
    own_chains 2 partition_chains 8]
}

# utilization: cells and macros over the core in a partition, cells over the room that the
# partitions and SRAMs leave at the top
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$design eq "carrier_demod"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail "cells and macros over the core"
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set detail "cells over the strips and channels"
}
result [expr {$utilization <= [dict get $target utilization]}] utilization \
  [format "%.1f%% %s, limit %.0f%%" $utilization $detail [dict get $target utilization]]

# every macro placed, inside the core, apart from the others and clear of cells by the keep-out
set keepout 10.0
set all_macros [macros]
foreach macro $all_macros {
  set box [$macro getBBox]
  set ok [expr {[$macro isPlaced] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $ok "macro inside core" "[$macro getName] at [box_um $box]"
  set halo [expr {int($keepout * $dbu) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "macro keep-out" "[$macro getName]: $intruders cells within $keepout um"
}

# macro places and orientations
if {$design eq "carrier_demod"} {
  set buffer [macros_of $buffer_sram]
  set contexts [macros_of $context_sram]
  result [expr {[llength $buffer] == 1 && [llength $contexts] == 2}] "macro count" \
    "[llength $buffer] buffer and [llength $contexts] context SRAMs"
  foreach macro $buffer {
    set box [$macro getBBox]
    result [expr {[$macro getOrient] eq "MX"}] "buffer pins north" "[$macro getName] [$macro getOrient]"
    result [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}] "buffer south-west" [box_um $box]
  }
  set tops {}
  foreach macro $contexts {
    set box [$macro getBBox]
    result [expr {[$macro getOrient] eq "R0"}] "context pins south" "[$macro getName] [$macro getOrient]"
    result [expr {$core_area > 0 && [um [expr {[$core xMax] - [$box xMax]}]] < 1.0}] "context east" [box_um $box]
    lappend tops [list [$box yMin] [$box yMax]]
  }
  set tops [lsort -integer -index 0 $tops]
  if {[llength $tops] == 2} {
    set gap [um [expr {[lindex $tops 1 0] - [lindex $tops 0 1]}]]
    result [expr {[um [expr {[$core yMax] - [lindex $tops 1 1]}]] < 1.0}] "context north" "upper top at [um [lindex $tops 1 1]]"
    result [expr {$gap >= 90.0 && $gap <= 110.0}] "context pin channel" [format "%.1f um, about 100" $gap]
  }
} else {
  set partitions [macros_of $partition]
  result [expr {[llength $partitions] == 4}] "partition count" [llength $partitions]
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($ratio - 4.0) < 0.01}] "outline 4:1" [format "%.0f x %.0f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
  set previous ""
  foreach macro $partitions {
    set box [$macro getBBox]
    result [expr {[$macro getOrient] eq "R0"}] "partition orientation" "[$macro getName] [$macro getOrient]"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      result [expr {$gap > 0 && $gap <= 40.0}] "channel width" [format "%s to %s %.1f um, at most 40" $previous_name [$macro getName] $gap]
      result [expr {[$box yMin] == [$previous yMin]}] "partitions in one row" "[$macro getName] at y [um [$box yMin]]"
    }
    set previous $box
    set previous_name [$macro getName]
  }
  set first [[lindex $partitions 0] getBBox]
  result [expr {abs([um [$first yMin]] - 220.0) < 1.0 && abs([um [expr {[$die yMax] - [$first yMax]}]] - 140.0) < 1.0}] \
    "strips" [format "south %.1f um, north %.1f um" [um [$first yMin]] [um [expr {[$die yMax] - [$first yMax]}]]]
  foreach macro [macros_of $table_sram] {
    result [expr {[$macro getOrient] eq "MX"}] "table SRAM pins north" "[$macro getName] [$macro getOrient]"
    result [expr {[$macro getBBox] ne "" && [[$macro getBBox] yMax] <= [$first yMin]}] "table SRAM in south strip" [box_um [$macro getBBox]]
  }
}

# pin sides and layers
set die [$block getDieArea]
set wrong {}
set high {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_pins]} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  foreach {pattern side} [dict get $target edges] {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sides {}
      if {$y - [$die yMin] < $dbu} { lappend sides south }
      if {[$die yMax] - $y < $dbu} { lappend sides north }
      if {$x - [$die xMin] < $dbu} { lappend sides west }
      if {[$die xMax] - $x < $dbu} { lappend sides east }
      if {$edge eq "" || $edge ni $sides} {
        lappend wrong "$name on [join $sides /], wanted [expr {$edge eq "" ? "none" : $edge}]"
      }
      if {[layer_index [[$box getTechLayer] getName]] > [layer_index [dict get $target top_signal]]} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "pin sides" "$count signal pins, [llength $wrong] misplaced [lrange $wrong 0 3]"
result [expr {[llength $high] == 0}] "pin layers" "[llength $high] above [dict get $target top_signal] [lrange $high 0 3]"

# partition pins by the data flow: samples east of the buffer SRAM, llr west of the context SRAMs
if {$design eq "carrier_demod"} {
  set buffer_east [[[lindex [macros_of $buffer_sram] 0] getBBox] xMax]
  set context_west [[[lindex [macros_of $context_sram] 0] getBBox] xMin]
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xMin]
    if {[string match llr_* $name] && [$box xMax] > $context_west} { lappend stray $name }
    if {[regexp {^(smp|cfg|hop|ref)_} $name] && $x < $buffer_east} { lappend stray $name }
  }
  result [expr {[llength $stray] == 0}] "pins beside the SRAMs" "[llength $stray] out of place [lrange $stray 0 3]"
}

# routing layers of the flow
set top_layer [lindex [split $signal_layers -] 1]
result [expr {[layer_index $top_layer] <= [layer_index [dict get $target top_signal]]}] "routing layers" \
  "signals $signal_layers, limit [dict get $target top_signal]"

# scan chains: from each scan_in port through scan data pins to its scan_out port
proc sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# the chain element behind a net, through repeaters
proc next_in_chain {net} {
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dllrq* [[$inst getMaster] getName]])} {
      return $inst
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list $inst $pin]
    }
  }
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_in_chain [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the port or register behind a data pin, through repeaters
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# spare registers are stitched at placement like every other register, used or not
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] "all registers scan" "[llength $scan_flops] scan registers, $plain_flops without scan, $spare_flops of them spares"

set chains [expr {[dict get $target own_chains] + ([dict exists $target partition_chains] ? [dict get $target partition_chains] : 0)}]
set seen [dict create]
for {set index 0} {$index < $chains} {incr index} {
  set in [$block findBTerm "scan_in\[$index\]"]
  set out "scan_out\[$index\]"
  if {$in eq "NULL" || [$in getNet] eq "NULL" || [$block findBTerm $out] eq "NULL"} {
    result 0 "scan chain $index" "ports missing or unconnected"
    continue
  }
  set net [$in getNet]
  set members {}
  set clocks {}
  set ended ""
  set last ""
  while {1} {
    set element [next_in_chain $net]
    if {$element eq ""} {
      set ended [expr {[reaches_port $net $out] ? "port" : "open"}]
      break
    }
    if {[llength $element] == 2} {
      lassign $element inst pin
      set ended "partition [$inst getName]/$pin"
      break
    }
    if {[dict exists $seen [$element getName]]} {
      set ended "loop at [$element getName]"
      break
    }
    dict set seen [$element getName] $index
    lappend members $element
    if {[$element findITerm CLK] ne "NULL"} {
      set clock [clock_of $element]
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
    } else {
      lappend clocks lockup
    }
    set last $element
    set net [[$element findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ended "open after [$element getName]"
      break
    }
  }
  if {$index < [dict get $target own_chains]} {
    set ok [expr {$ended eq "port" && [llength $members] > 0}]
    result $ok "scan chain $index" "[llength $members] cells, clocks [join $clocks { then }], ends at $ended"
    if {$last ne "" && [$last findITerm D] ne "NULL"} {
      set feed [source_of [$last findITerm D]]
      set first_stage [expr {[string match "port *" $feed] || ($feed ne "" && [$feed findITerm CLK] ne "NULL" && [clock_of $feed] ne [clock_of $last])}]
      result [expr {!$first_stage}] "scan chain $index end" "[$last getName] is no synchronizer first stage"
    }
    if {[llength $clocks] > 1} {
      set ok [expr {$clocks eq {clk_core lockup clk_ref}}]
      result $ok "scan chain $index clocks" "a lockup latch between clock domains"
    }
  } else {
    set partition_index [expr {($index - 2) / 2}]
    set ok [expr {[string match "partition *u_carrier$partition_index/scan_in*" $ended]}]
    result $ok "scan chain $index" "scan_in\[$index\] reaches $ended"
    set back [$block findBTerm $out]
    set path_ok 0
    set net [$back getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set path_ok [string match "u_carrier$partition_index" [$inst getName]]
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    result $path_ok "scan chain $index out" "scan_out\[$index\] comes from u_carrier$partition_index"
  }
}
result [expr {[dict size $seen] >= [llength $scan_flops]}] "scan registers stitched" \
  "[dict size $seen] chain cells for [llength $scan_flops] scan registers"

puts [expr {$failures ? "FAIL $failures checks" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
