# Spare cells for metal-only fixes. The core is cut into spare_columns x spare_rows regions, and
# each region that holds at least spare_min_cells placed standard cells gets one cluster of
# spare_mix at the centroid of those cells, so that every cluster stands among the logic that it
# may have to mend. Every gate input is tied low, from tie-low cells of at most spare_tie_loads
# loads each; one tie-high cell stands by for a fix that needs a constant one. A flip-flop's data
# is tied low, its clock joins spare_clock's tree, and its reset, scan enable and scan input join
# the level's own nets before repair builds their trees, so that a used flip-flop needs no new
# wire to a tree and full scan holds with it unused or used.

proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# the net at the root of a net's buffer tree
proc buffer_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Registers on the spare clock whose reset comes from the root that resets most of them: the
# level's synchronized core reset. Registers without a reset have a tie cell at that root.
proc core_reset_registers {} {
  global spare_clock
  set by_root [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {[string match spare_* [$inst getName]] || ![is_scan_flop $inst] || $reset eq "NULL"
        || [$reset getNet] eq "NULL" || [clock_root [$inst findITerm CLK]] ne $spare_clock} {
      continue
    }
    set root [buffer_root [$reset getNet]]
    set tied 0
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict lappend by_root [$root getName] $inst
    }
  }
  set best ""
  dict for {root registers} $by_root {
    if {$best eq "" || [llength $registers] > [llength [dict get $by_root $best]]} {
      set best $root
    }
  }
  if {$best eq ""} {
    error "spares: no register on $spare_clock has a reset"
  }
  puts "spares: spare flip-flops take the reset tree of $best, which resets [llength [dict get $by_root $best]] registers"
  dict get $by_root $best
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Chain registers before which a spare flip-flop may be stitched: on the spare clock, and not the
# later stage of a strand whose scan input is also its data (a synchronizer), so that no chain
# branches from a first stage.
proc chain_insertion_points {} {
  global spare_clock
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![is_scan_flop $inst]} {
      continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || $scan_in eq [[$inst findITerm D] getNet]
        || [clock_root [$inst findITerm CLK]] ne $spare_clock} {
      continue
    }
    lappend points $inst
  }
  if {![llength $points]} {
    error "spares: no chain register on $spare_clock to stitch a spare flip-flop before"
  }
  return $points
}

# A spare flip-flop goes into the chain just before the nearest insertion point, takes that
# register's branch of the scan-enable tree, and the branch of the reset tree of the nearest
# register reset with the core. Repair then splits any branch that it takes over the fanout limit.
proc stitch_spare {flop points reset_registers} {
  set block [ord::get_db_block]
  lassign [nearest $flop $points] point distance
  set scan_in [$point findITerm SCD]
  set previous [$scan_in getNet]
  # the link net is not named spare_*, so that hold repair may buffer it in shift
  set link [odb::dbNet_create $block "scan_link_[$flop getName]"]
  [$flop findITerm SCD] connect $previous
  $scan_in disconnect
  $scan_in connect $link
  [$flop findITerm Q] connect $link
  [$flop findITerm SCE] connect [[$point findITerm SCE] getNet]
  lassign [nearest $flop $reset_registers] reset_register reset_distance
  [$flop findITerm RESET_B] connect [[$reset_register findITerm RESET_B] getNet]
  puts [format "spares: %s stitched before %s (%.1f um), reset and scan enable beside it" \
    [$flop getName] [$point getName] $distance]
}

proc place_spares {} {
  global spare_columns spare_rows spare_min_cells spare_mix spare_clock spare_tie_loads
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
  set reset_registers [core_reset_registers]
  set insertion_points [chain_insertion_points]
  set cluster 0
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $regions]]] {
    lassign [dict get $regions $key] count sum_x sum_y
    if {$count < $spare_min_cells} {
      continue
    }
    set prefix [format "spare_%02d" [incr cluster]]
    set x [expr {$sum_x / $count}]
    set y [expr {$bottom + floor(($sum_y / $count - $bottom) / $row_height) * $row_height}]

    # One tie-high cell, and tie-low cells of at most spare_tie_loads loads each, made as the
    # inputs need them. Each stands in the cluster's rows with the cells that it ties.
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set high [odb::dbInst_create $block $high_master ${prefix}_tiehi]
    [$high findITerm L_HI] connect $high_net
    set cells [list $high]
    set low_net ""
    set low_count 0
    set lows 0
    set flops {}

    # the mix
    foreach {master_name number} $spare_mix {
      set master [$db findMaster $master_name]
      set kind [spare_kind $master_name]
      for {set index 1} {$index <= $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        set sequential [$master isSequential]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$sequential && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$sequential && $pin in {RESET_B SCE SCD}} {
            # joined to the trees and a chain once placed
          } elseif {$sequential && $pin ne "D"} {
            error "spares: no rule for pin $pin of $master_name"
          } else {
            if {$low_net eq "" || $low_count == $spare_tie_loads} {
              incr lows
              set suffix [expr {$lows == 1 ? "" : "_$lows"}]
              set low_net [odb::dbNet_create $block ${prefix}_low$suffix]
              set low [odb::dbInst_create $block $low_master ${prefix}_tielo$suffix]
              [$low findITerm L_LO] connect $low_net
              lappend cells $low
              set low_count 0
            }
            $iterm connect $low_net
            incr low_count
          }
        }
        lappend cells $inst
        if {$sequential} {
          lappend flops $inst
        }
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
    puts [format "spares: %s at (%.1f, %.1f) um, %d cells with %d tie-low, region %s of %d placed cells" \
      $prefix $x $y [llength $cells] $lows $key $count]
    foreach flop $flops {
      stitch_spare $flop $insertion_points $reset_registers
    }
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
