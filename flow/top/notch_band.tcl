# The strip between the arm's top row and the notch edge is 1.3 um wide. On the seventh
# pass the global route ran a repair net 93 um along it, and the detailed route left two
# M3 spacing markers there against the notch's obstruction. A band of 0.16 um along the
# notch edge over the arm's slices, which have no pins on that edge, is blocked on M2 to
# M4. Blocking the whole strip left about 5,000 markers in it.
set ::notch_band_layers {M2 M3 M4}

proc notch_band {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set notch_y [[$block getDieArea] yMax]
  set notch_x [[$block getDieArea] xMax]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point y] > 0 && [$point y] < $notch_y} {
      set notch_y [$point y]
    }
  }
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point y] == $notch_y} {
      set notch_x [expr {min($notch_x, [$point x])}]
    }
  }
  set x1 {}
  set x2 {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "stlf_slice" && [$box yMax] < $notch_y} {
      lappend x1 [$box xMin]
      lappend x2 [$box xMax]
    }
  }
  if {![llength $x1]} {
    error "notch band: no slice in the arm"
  }
  # from 2 um past the notch's inner corner, whose edge holds the clock and control pins
  set x1 [expr {max([tcl::mathfunc::min {*}$x1], $notch_x + 2 * [$block getDbUnitsPerMicron])}]
  set x2 [tcl::mathfunc::max {*}$x2]
  set y1 [expr {$notch_y - round(0.16 * [$block getDbUnitsPerMicron])}]
  return [list $x1 $y1 $x2 $notch_y]
}

proc notch_band_block {block} {
  set band [notch_band $block]
  foreach layer_name $::notch_band_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$band
  }
  puts "notch band: blocked on $::notch_band_layers from [lmap value $band {expr {$value / 1000.0}}] um"
  return $band
}
