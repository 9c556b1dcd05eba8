# Spare cells for metal-only fixes. The core is cut into spare_columns x spare_rows regions, and
# each region that holds at least spare_min_cells placed standard cells gets one cluster of
# spare_mix at the centroid of those cells, so that every cluster stands among the logic that it
# may have to mend. Every input is tied low, except a flip-flop's reset, which is tied inactive, and
# its clock, which joins spare_clock's tree, so that a used flip-flop needs no new clock wire.

proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc place_spares {} {
  global spare_columns spare_rows spare_min_cells spare_mix spare_clock
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] left bottom right top
  set region_width [expr {($right - $left) / $spare_columns}]
  set region_height [expr {($top - $bottom) / $spare_rows}]

  # placed logic by region
  set regions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($spare_columns - 1, int(([microns $x] - $left) / $region_width))}]
    set row [expr {min($spare_rows - 1, int(([microns $y] - $bottom) / $region_height))}]
    set key [list $column $row]
    if {![dict exists $regions $key]} {
      dict set regions $key {0 0.0 0.0}
    }
    lassign [dict get $regions $key] count sum_x sum_y
    dict set regions $key [list [incr count] [expr {$sum_x + [microns $x]}] [expr {$sum_y + [microns $y]}]]
  }

  set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set clock_net [[$block findBTerm $spare_clock] getNet]
  set low_master [$db findMaster sg13g2_tielo]
  set high_master [$db findMaster sg13g2_tiehi]
  set cluster 0
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $regions]]] {
    lassign [dict get $regions $key] count sum_x sum_y
    if {$count < $spare_min_cells} {
      continue
    }
    set prefix [format "spare_%02d" [incr cluster]]
    set x [expr {$sum_x / $count}]
    set y [expr {$bottom + floor(($sum_y / $count - $bottom) / $row_height) * $row_height}]

    # tie cells
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set cells {}
    set low [odb::dbInst_create $block $low_master ${prefix}_tielo]
    [$low findITerm L_LO] connect $low_net
    set high [odb::dbInst_create $block $high_master ${prefix}_tiehi]
    [$high findITerm L_HI] connect $high_net
    lappend cells $low $high

    # the mix, inputs tied
    foreach {master_name number} $spare_mix {
      set master [$db findMaster $master_name]
      set kind [spare_kind $master_name]
      for {set index 1} {$index <= $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] eq "RESET_B"} {
            $iterm connect $high_net
          } elseif {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low_net
          }
        }
        lappend cells $inst
      }
    }

    # two rows side by side at the centroid; legalization takes them to the nearest free sites
    set width 0.0
    foreach inst $cells {
      set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set half [expr {$width / 2.0}]
    set start [expr {max($left, min($right - $half, $x - $half / 2.0))}]
    set offset 0.0
    set level 0
    foreach inst $cells {
      set cell_width [microns [[$inst getMaster] getWidth]]
      if {$offset + $cell_width > $half + $site && $level == 0} {
        set offset 0.0
        set level 1
      }
      set cell_x [expr {$left + round(($start + $offset - $left) / $site) * $site}]
      set cell_y [expr {min($top - $row_height, $y + $level * $row_height)}]
      $inst setLocation [expr {int(round($cell_x * $dbu))}] [expr {int(round($cell_y * $dbu))}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + $cell_width}]
    }
    puts [format "spares: %s at (%.1f, %.1f) um, %d cells, region %s of %d placed cells" $prefix $x $y [llength $cells] $key $count]
  }
  global_connect
  puts "spares: $cluster clusters"
  if {$cluster == 0} {
    error "no region holds $spare_min_cells placed cells for a spare cluster"
  }
}

# Repair, sizing and the kit update's ECO leave every spare gate, tie cell and tie net alone. The
# flip-flops stay free while the tree is built, since a dont_touch register stops the tree builder,
# and have no timed path for repair to act on.
proc protect_spares {{with_registers 0}} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ($with_registers || ![[$inst getMaster] isSequential])} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
  }
  puts "spares: [llength $cells] cells and [llength $nets] tie nets held"
}
