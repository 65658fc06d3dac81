source $::env(STLF_ROOT)/flow/common/rules_reports.tcl

read_db $::env(STLF_VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::micron}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

proc set_boxes {set} {
  set boxes {}
  foreach box [odb::getRectangles $set] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $boxes]]
}

# outline as slabs of the die polygon, from the bottom up
set corners [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  if {[list [$point x] [$point y]] ni $points} {
    lappend points [list [$point x] [$point y]]
  }
}
set rows [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set outline {}
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
  set low [lindex $rows $index]
  set high [lindex $rows [expr {$index + 1}]]
  set middle [expr {($low + $high) / 2}]
  set crossings {}
  set count [llength $points]
  for {set corner 0} {$corner < $count} {incr corner} {
    lassign [lindex $points $corner] x1 y1
    lassign [lindex $points [expr {($corner + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [list $left $low $right $high]
  }
}
set outline_set [odb::newSetFromRect {*}[lindex $outline 0]]
foreach box [lrange $outline 1 end] {
  set outline_set [odb::orSet $outline_set [odb::newSetFromRect {*}$box]]
}

set path $::env(STLF_ABSTRACT)
file mkdir [file dirname $path]
set lef [open $path.part w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
# A mirror is offered only where it keeps the reserved tracks on their grid.
set symmetry {}
foreach {mirror axis size} [list X y [$die dy] Y x [$die dx]] {
  set kept 1
  foreach layer_name [rules_reserved_layers] {
    lassign [dict get $::rules_reserved $layer_name] track_axis first pitch
    if {$track_axis eq $axis && ($size - 2 * [rules_dbu $first]) % [rules_dbu $pitch] != 0} {
      set kept 0
    }
  }
  if {$kept} {
    lappend symmetry $mirror
  }
}
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
if {[llength $symmetry]} {
  puts $lef "  SYMMETRY $symmetry ;"
}

# pins as placed, supplies with their straps
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$name in {clk ring_clk}} {
    set use CLOCK
  }
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  if {$use in {POWER GROUND}} {
    puts $lef "    SHAPE ABUTMENT ;"
  }
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "      LAYER $layer_name ;\n        [rect $corners]"
      dict lappend pin_boxes $layer_name $corners
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# own shapes of the layers that need them, in one pass over the nets
set supply_layer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER"} {
    set supply_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  }
}
if {$supply_layer eq ""} {
  error "abstract: no supply pin"
}
set reserved [rules_reserved_layers]
set covered {}
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer $supply_layer] getRoutingLevel] \
      && $layer_name ni $reserved} {
    lappend covered $layer_name
  }
}
set own {}
foreach net [$block getNets] {
  foreach shape [concat [special_shapes $net] [wire_shapes $net]] {
    set layer_name [lindex $shape 0]
    if {$layer_name in $reserved || ($layer_name in $covered && [dict exists $pin_boxes $layer_name])} {
      dict lappend own $layer_name [lrange $shape 1 end]
    }
  }
}

# The wire path iterator leaves out the router's patches (RECT in a DEF route), which
# can reach past a wire end, so they are read back from a DEF of the database.
set def_path [file rootname $path].def
write_def $def_path
set channel [open $def_path]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets || [string first " RECT (" $line] < 0} {
    continue
  }
  if {![regexp {(M\d+)[^(]* \( (-?\d+) (-?\d+) [^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer_name x y xl yl xh yh]} {
    error "abstract: unread patch in $def_path: $line"
  }
  if {$layer_name in $reserved || ($layer_name in $covered && [dict exists $pin_boxes $layer_name])} {
    dict lappend own $layer_name [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
  }
}
close $channel
file delete $def_path

proc touches {box boxes} {
  lassign $box xl yl xh yh
  foreach other $boxes {
    lassign $other ol ob oh ot
    if {$xl <= $oh && $xh >= $ol && $yl <= $ot && $yh >= $ob} {
      return 1
    }
  }
  return 0
}

# Layers below the supply pins are covered over the whole outline, except for a band
# along each outline edge that holds signal pins of the layer, where the level above
# reaches them. The band is 0.24 um deep. Wires of the block that enter the band
# without touching a pin of their layer are obstructions of their own.
set band [expr {round(0.24 * $micron)}]
set count [llength $points]
set obstructions {}
foreach layer_name $covered {
  set layer_pins [expr {[dict exists $pin_boxes $layer_name] ? [dict get $pin_boxes $layer_name] : {}}]
  set layer_set $outline_set
  set strips {}
  for {set corner 0} {$corner < $count} {incr corner} {
    lassign [lindex $points $corner] x1 y1
    lassign [lindex $points [expr {($corner + 1) % $count}]] x2 y2
    set used 0
    foreach box $layer_pins {
      lassign $box xl yl xh yh
      if {$x1 == $x2 && ($xl == $x1 || $xh == $x1) && $yl >= min($y1, $y2) && $yh <= max($y1, $y2)} {
        set used 1
      } elseif {$y1 == $y2 && ($yl == $y1 || $yh == $y1) && $xl >= min($x1, $x2) && $xh <= max($x1, $x2)} {
        set used 1
      }
    }
    if {$used} {
      if {$x1 == $x2} {
        set strip [list [expr {$x1 - $band}] [expr {min($y1, $y2)}] [expr {$x1 + $band}] [expr {max($y1, $y2)}]]
      } else {
        set strip [list [expr {min($x1, $x2)}] [expr {$y1 - $band}] [expr {max($x1, $x2)}] [expr {$y1 + $band}]]
      }
      lappend strips $strip
      set layer_set [odb::subtractSet $layer_set [odb::newSetFromRect {*}$strip]]
    }
  }
  set boxes [set_boxes $layer_set]
  if {[llength $strips] && [dict exists $own $layer_name]} {
    foreach shape [lsort -unique [dict get $own $layer_name]] {
      if {[touches $shape $strips] && ![touches $shape $layer_pins]} {
        lappend boxes $shape
      }
    }
  }
  dict set obstructions $layer_name $boxes
}

# On the reserved layer of the chip the block's own shapes and those of its hardened
# macros are the obstructions, as wires of minimum width, so the reserved tracks
# between them stay open. The slice's M6, reserved for the top, is blocked but for
# its reserved tracks, which the top alone may use.
set reserved_shapes {}
foreach layer_name $reserved {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set shapes {}
  if {$layer_name eq "M6"} {
    set keep [expr {$width / 2 + [$layer getSpacing]}]
    set low [$die yMin]
    foreach track [rules_reserved_tracks M6] {
      if {$track - $keep > $low} {
        lappend shapes [list [$die xMin] $low [$die xMax] [expr {$track - $keep}]]
      }
      set low [expr {$track + $keep}]
    }
    if {$low < [$die yMax]} {
      lappend shapes [list [$die xMin] $low [$die xMax] [$die yMax]]
    }
    dict set reserved_shapes $layer_name $shapes
    continue
  }
  if {[dict exists $own $layer_name]} {
    set shapes [dict get $own $layer_name]
  }
  foreach box [expr {[dict exists $pin_boxes $layer_name] ? [dict get $pin_boxes $layer_name] : {}}] {
    lappend shapes $box
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "abstract: [$inst getName] placed $orient"
    }
    set placed [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
      }
      lappend shapes [list [expr {[$placed xMin] + $xl}] [expr {[$placed yMin] + $yl}] \
        [expr {[$placed xMin] + $xh}] [expr {[$placed yMin] + $yh}]]
    }
  }
  dict set reserved_shapes $layer_name [lsort -unique $shapes]
}

puts $lef "  OBS"
dict for {layer_name boxes} $obstructions {
  puts $lef "    LAYER $layer_name ;"
  foreach box $boxes {
    puts $lef "      [rect $box]"
  }
}
dict for {layer_name shapes} $reserved_shapes {
  puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [um [[$tech findLayer $layer_name] getWidth]] ;"
  foreach box $shapes {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
file rename -force $path.part $path
puts "abstract: $path, [llength $outline] outline slabs, supplies on $supply_layer"
dict for {layer_name boxes} $obstructions {
  puts "abstract: $layer_name [llength $boxes] obstructions"
}
dict for {layer_name shapes} $reserved_shapes {
  puts "abstract: $layer_name [llength $shapes] obstructions on the reserved layer"
}
