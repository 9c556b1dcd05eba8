# Fill cells close the rows. The kit's decap cells break rule M1.b beside some wires, so fill
# cells alone are used.
#
# A level may keep fill to the stretches of its rows that hold logic. With a window count, the
# die is cut into columns of that many sites, aligned across all rows, and the fill of every
# column that holds no other cell in a row is taken out of that row. Each cell of the kit carries
# its own well and substrate ties, so an empty stretch of row needs none. Because every column
# edge lies at the same x in all rows, the wells and implants of two abutting rows end at one x or
# run on past it: none is left a site or two short of its neighbour, which would break the
# NWell notch rule NW.b (0.62 um). A fill_2 that straddles a column edge is replaced by the
# fill_1 on the kept side. The top uses this: its strips are 5,640 um rows in which logic takes
# about a tenth of the length, and the fill of the rest, some 445,000 fill cells with ties,
# is what kept the kit's front-end and latch-up rules running for hours on the top's layout.
proc place_fill {{window_sites 0}} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  if {$window_sites <= 0} {
    return
  }
  if {![string is integer -strict $window_sites]} {
    error "place_fill: the window is a whole number of sites, not $window_sites"
  }
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set window [expr {$window_sites * $site_width}]
  set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]

  # per row: the windows that hold any other cell, and the fill cells by window
  set busy [dict create]
  set fill [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set first [expr {[$box xMin] / $window}]
    set last [expr {([$box xMax] - 1) / $window}]
    if {[$master getType] eq "CORE_SPACER"} {
      dict lappend fill $y [list $first $last $inst]
    } else {
      for {set w $first} {$w <= $last} {incr w} {
        dict set busy $y $w 1
      }
    }
  }

  set removed 0
  set split 0
  set kept 0
  dict for {y cells} $fill {
    foreach cell $cells {
      lassign $cell first last inst
      set free_first [expr {![dict exists $busy $y $first]}]
      set free_last [expr {![dict exists $busy $y $last]}]
      if {$free_first && $free_last} {
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$free_first || $free_last} {
        # a fill_2 across a column edge: keep the site on the busy side
        set box [$inst getBBox]
        set x [expr {$free_first ? [$box xMax] - $site_width : [$box xMin]}]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set half [odb::dbInst_create $block $fill_1 $name]
        $half setOrient $orient
        $half setLocation 0 0
        set origin [$half getBBox]
        $half setLocation [expr {$x - [$origin xMin]}] [expr {$y - [$origin yMin]}]
        $half setPlacementStatus $status
        incr split
      } else {
        incr kept
      }
    }
  }
  puts "fill: $kept fill cells kept, $removed removed from columns of $window_sites sites without\
    logic, $split cut to fill_1 at a column edge"
}
