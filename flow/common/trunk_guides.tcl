# Guides of the trunk nets below the trunk layers are cut back to the pin access reach
# of the net's own pins, and a lower guide that spans routing cells or lies away from
# every pin is lifted onto the trunk layers. The global router left 28 trunk spans on
# M4 in the slice although the clock range held it to M5 and M6, and the detailed
# router takes the whole routing cell of a pin on every layer of its via stack.
set ::trunk_guide_reach 0.4

proc trunk_guide_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# A cut guide is made square about the pin, so that the rules report, which reads a
# square guide below the trunk layers as a via stack, still judges the global routes.
proc trunk_guide_square {part pin} {
  lassign $part x1 y1 x2 y2
  lassign $pin px1 py1 px2 py2
  set side [expr {min($x2 - $x1, $y2 - $y1)}]
  set left [expr {min(max(($px1 + $px2 - $side) / 2, $x1), $x2 - $side)}]
  set bottom [expr {min(max(($py1 + $py2 - $side) / 2, $y1), $y2 - $side)}]
  return [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]
}

proc trunk_guides_tighten {nets} {
  set tech [ord::get_db_tech]
  lassign [rules_trunk_layers] low high
  set low_layer [$tech findLayer $low]
  set high_layer [$tech findLayer $high]
  set lowest [$low_layer getRoutingLevel]
  set reach [rules_dbu $::trunk_guide_reach]
  set clipped 0
  set lifted 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set guides {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] >= $lowest} {
        lappend guides [list $layer $rect]
        continue
      }
      set near 0
      foreach pin $pins {
        set part [trunk_guide_overlap $rect $pin]
        if {[llength $part]} {
          lappend guides [list $layer [trunk_guide_square $part $pin]]
          set near 1
          incr clipped
        }
      }
      set spans [expr {max([$box dx], [$box dy]) > min([$box dx], [$box dy])}]
      if {!$near || $spans} {
        lappend guides [list $low_layer $rect] [list $high_layer $rect]
        incr lifted
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer rect
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0
    }
  }
  puts "trunks: $clipped lower guides cut to the pin reach and $lifted lifted onto $low and $high"
}

# A cut guide joins the trunk layers through a column of squares on every layer above
# it, and a net whose guides all lay below the trunk layers gets a trunk layer guide
# over its cut guides. Without them, the two pins of a gate copy and its first buffer,
# about a micron apart, kept two squares on M2 that did not touch, and the detailed
# router stopped with DRT-0218 (eighth pass, top).
proc trunk_guides_connect {nets} {
  set tech [ord::get_db_tech]
  lassign [rules_trunk_layers] low high
  set low_layer [$tech findLayer $low]
  set high_layer [$tech findLayer $high]
  set lowest [$low_layer getRoutingLevel]
  set columns 0
  set covers 0
  foreach net $nets {
    set lower {}
    set trunk 0
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set box [$guide getBox]
      if {$level >= $lowest} {
        set trunk 1
      } else {
        lappend lower [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $lower]} {
      continue
    }
    foreach entry $lower {
      lassign $entry level x1 y1 x2 y2
      for {set above [expr {$level + 1}]} {$above <= $lowest} {incr above} {
        odb::dbGuide_create $net [$tech findRoutingLayer $above] [$tech findRoutingLayer $above] \
          [odb::new_Rect $x1 $y1 $x2 $y2] 0
      }
      incr columns
    }
    if {!$trunk} {
      set x1 [tcl::mathfunc::min {*}[lmap entry $lower {lindex $entry 1}]]
      set y1 [tcl::mathfunc::min {*}[lmap entry $lower {lindex $entry 2}]]
      set x2 [tcl::mathfunc::max {*}[lmap entry $lower {lindex $entry 3}]]
      set y2 [tcl::mathfunc::max {*}[lmap entry $lower {lindex $entry 4}]]
      foreach layer [list $low_layer $high_layer] {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      }
      incr covers
    }
  }
  puts "trunks: $columns cut guides joined to $low by a column, $covers nets given a guide on $low and $high"
}
