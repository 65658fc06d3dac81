# Leaf nets of the tree builder's trees for the clocks in STLF_SPLIT_CLOCKS are split
# into groups of registers that stand close together, each behind a buffer of its own.
# The builder stopped at 12 registers a leaf over the hub, and its long-wire repair
# then drove leaves 100 um across from one buffer (410 ps of clock slew at TT against 60).
set block [ord::get_db_block]
set split_clocks $::env(STLF_SPLIT_CLOCKS)
set split_span [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set split_size 8
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# registers in halves across the longer side, until each group is small and close
proc split_groups {sinks span size} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $span $size] \
    [split_groups [lrange $sorted $half end] $span $size]]
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $sinks]} {
    continue
  }
  if {[scan_clock_root $net] ni $split_clocks} {
    continue
  }
  # one group near its driver stays as it is, a distant one gets a buffer beside it
  set groups [split_groups $sinks $split_span $split_size]
  if {[llength $groups] == 1} {
    lassign [$driver getLocation] driver_x driver_y
    set group [lindex $groups 0]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $split_span} {
      continue
    }
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $split_master "clock_split_$split_buffers"]
    set leaf [odb::dbNet_create $block "clock_split_${split_buffers}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $leaf
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
global_connect
puts "clock: $split_nets leaf nets of $split_clocks split onto $split_buffers buffers"
