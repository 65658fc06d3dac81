# Groups of a clock gate's register clock pins, for flow/common/gate_direct.tcl and
# flow/slice/eco_gate_split.tcl.

# A gate's registers in groups of at most STLF_DIRECT_FANOUT clock pins within a box
# whose half perimeter is at most STLF_DIRECT_SPAN um, each group under a gate of its
# own: halved along the longer side until each group fits. One ICGx5 on 32 pins across
# 70 to 93 um read 87 to 121 ps of clock pin slew at TT on the routed slice, against
# sign-off's 60 ps; 21 pins within 24 um read 46 ps at SS (fifteenth pass).
proc direct_box {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc direct_groups {sinks} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [direct_box $sinks] x0 y0 x1 y1
  set span [expr {double(($x1 - $x0) + ($y1 - $y0)) / $units}]
  if {[llength $sinks] <= $::env(STLF_DIRECT_FANOUT) && $span <= $::env(STLF_DIRECT_SPAN)} {
    return [list $sinks]
  }
  lassign [direct_halves $sinks] first second
  return [concat [direct_groups $first] [direct_groups $second]]
}

# a group halved along the longer side of its box
proc direct_halves {sinks} {
  lassign [direct_box $sinks] x0 y0 x1 y1
  set keyed {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $sink]
    } else {
      lappend keyed [list [expr {[$box yMin] + [$box yMax]}] $sink]
    }
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
