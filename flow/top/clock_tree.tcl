source $::env(STLF_ROOT)/flow/common/cts_before.tcl

# The top's tree of clk is built here, not by the tree builder. On the L-shaped core,
# with the port at the notch's inner corner, the builder put its H-tree's branch points
# over the slices and the notch, legalization pulled them back to the nearest rows,
# and the branches crossed the arm twice. Here a root beside the port feeds a chain of
# buffers over the rows to each region, each region has a tree of its own, and delay
# buffers ahead of each region's tree and of each slice pin bring every mean arrival
# to that of the latest. ring_clk is left to the tree builder (CTS_ARGS -clk_nets).

# the top's clock is judged on the M5 estimate, as in the timing reports
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::micron $micron
set core [$block getCoreArea]
source [file dirname $::env(STLF_SLICE_LIB)]/stlf_slice_latency_slow.tcl
set ::clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::clock_trunk [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::clock_pad [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_gate [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::clock_spacing [expr {round(80.0 * $micron)}]
set ::clock_grid [expr {round(4.0 * $micron)}]
set ::clock_leaf_size 20
set ::clock_leaf_span [expr {round(40.0 * $micron)}]
set ::clock_group_size 24

# rows, for the places of the tree's buffers
set ::clock_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::clock_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# nearest point on a row
proc clock_legal {x y} {
  set width [$::clock_buffer getWidth]
  set best ""
  foreach row $::clock_rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - $width)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $y0]
    }
  }
  return [lrange $best 1 2]
}

proc clock_cell {master name input x y} {
  set block [ord::get_db_block]
  lassign [clock_legal $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# halves of a list of {x y iterm} along its longer side
proc clock_halves {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

proc clock_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  return [concat {*}[lmap half [clock_halves $sinks] {clock_groups $half $size}]]
}

proc clock_centroid {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]]
}

# A node splits its sinks in four down to the leaves, so that every branch of a region
# has the same depth. A leaf buffer sits at the centroid of its sinks, a branch buffer
# midway between the extremes of its children.
proc clock_node {name sinks depth} {
  if {$depth > 0} {
    set parts [list $sinks]
    for {set step 0} {$step < 2} {incr step} {
      set parts [concat {*}[lmap part $parts {expr {[llength $part] > 1 ? [clock_halves $part] : [list $part]}}]]
    }
    set children {}
    set index 0
    foreach part $parts {
      if {[llength $part]} {
        lappend children [clock_node ${name}_$index $part [expr {$depth - 1}]]
      }
      incr index
    }
    set xs [lmap child $children {lindex $child 0}]
    set ys [lmap child $children {lindex $child 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set sinks $children
  } else {
    lassign [clock_centroid $sinks] x y
  }
  set inst [clock_cell $::clock_buffer $name "" $x $y]
  foreach sink $sinks {
    [lindex $sink 2] connect [clock_output $inst]
  }
  lassign [$inst getLocation] x y
  return [list $x $y [$inst findITerm A]]
}

# Chains follow a shortest path over the grid cells that hold rows, so that none of
# their buffers falls on a slice or in the notch. A chain has a buffer at each end and
# one every ::clock_spacing or less between them.
set ::clock_cells {}
foreach row $::clock_rows {
  lassign $row x0 y0 x1 y1
  for {set j [expr {int(ceil(double($y0) / $::clock_grid - 0.5))}]} {($j + 0.5) * $::clock_grid < $y1} {incr j} {
    for {set i [expr {int(ceil(double($x0) / $::clock_grid - 0.5))}]} {($i + 0.5) * $::clock_grid <= $x1} {incr i} {
      dict set ::clock_cells $i,$j 1
    }
  }
}

proc clock_cell_of {x y} {
  lassign [clock_legal $x $y] x y
  set i [expr {int($x / $::clock_grid)}]
  set j [expr {int($y / $::clock_grid)}]
  if {![dict exists $::clock_cells $i,$j]} {
    # nearest marked cell
    set best ""
    dict for {key value} $::clock_cells {
      lassign [split $key ,] ci cj
      set distance [expr {abs($ci - $i) + abs($cj - $j)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $ci $cj]
      }
    }
    lassign $best distance i j
  }
  return [list $i $j]
}

proc clock_path {from to} {
  lassign [clock_cell_of {*}$from] i j
  lassign [clock_cell_of {*}$to] ti tj
  set parent [dict create $i,$j ""]
  set queue [list [list $i $j]]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] i j
    incr head
    if {$i == $ti && $j == $tj} {
      break
    }
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {[dict exists $::clock_cells $key] && ![dict exists $parent $key]} {
        dict set parent $key $i,$j
        lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
      }
    }
  }
  if {![dict exists $parent $ti,$tj]} {
    error "clock tree: no path over the rows from $from to $to"
  }
  set points {}
  for {set key $ti,$tj} {$key ne ""} {set key [dict get $parent $key]} {
    lassign [split $key ,] i j
    lappend points [list [expr {round(($i + 0.5) * $::clock_grid)}] [expr {round(($j + 0.5) * $::clock_grid)}]]
  }
  lset points 0 $to
  lappend points $from
  return [lreverse $points]
}

proc clock_chain {name input from to} {
  set points [clock_path $from $to]
  set length 0
  set steps {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index-1] x0 y0
    lassign [lindex $points $index] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend steps $step
    set length [expr {$length + $step}]
  }
  set count [expr {max(1, int(ceil(double($length) / $::clock_spacing)))}]
  set walked 0
  set segment 0
  for {set index 0} {$index <= $count} {incr index} {
    set along [expr {double($index) * $length / $count}]
    while {$segment < [llength $steps] - 1 && $walked + [lindex $steps $segment] < $along} {
      set walked [expr {$walked + [lindex $steps $segment]}]
      incr segment
    }
    lassign [lindex $points $segment] x0 y0
    lassign [lindex $points $segment+1] x1 y1
    set step [lindex $steps $segment]
    set part [expr {$step > 0 ? min(1.0, ($along - $walked) / $step) : 0.0}]
    set x [expr {round($x0 + ($x1 - $x0) * $part)}]
    set y [expr {round($y0 + ($y1 - $y0) * $part)}]
    set inst [clock_cell $::clock_trunk "${name}_$index" $input $x $y]
    set input [clock_output $inst]
  }
  return $input
}

# delay buffers ahead of a tap: add (count > 0) or remove
proc clock_pads {tap count} {
  set pin [dict get $::clock_taps $tap pin]
  for {set index 0} {$index < $count} {incr index} {
    set number [llength [dict get $::clock_taps $tap pads]]
    lassign [dict get $::clock_taps $tap place] x y
    set pad [clock_cell $::clock_pad "${tap}_pad_$number" [$pin getNet] $x $y]
    $pin connect [clock_output $pad]
    dict with ::clock_taps $tap {
      lappend pads $pad
    }
  }
  for {set index 0} {$index > $count && [llength [dict get $::clock_taps $tap pads]]} {incr index -1} {
    set pad [lindex [dict get $::clock_taps $tap pads] end]
    set output [clock_output $pad]
    $pin connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    dict with ::clock_taps $tap {
      set pads [lrange $pads 0 end-1]
    }
  }
}

# Gated leaves: each clock gate drives one buffer among its registers. The gate copies
# sit at the centroids of their groups, which for a group split between the strip west
# of the slices and the channel between them lay on a slice, and legalization took
# them far from both. Such a group is cut until each part spans at most
# ::clock_leaf_span, and each part gets a gate copy and a leaf buffer of its own.
proc clock_compact {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $span <= $::clock_leaf_span} {
    return [list $sinks]
  }
  return [concat {*}[lmap half [clock_halves $sinks] {clock_compact $half}]]
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set number 0
  foreach group [clock_compact $sinks] {
    set gate $inst
    set net $gated
    if {$number > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$number"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_part$number"]
      $net setSigType CLOCK
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      incr copies
    }
    set feed [odb::dbNet_create $block "[$gate getName]_gclk"]
    $feed setSigType CLOCK
    [$gate findITerm GCLK] connect $feed
    set leaf [odb::dbInst_create $block $::clock_buffer "[$gate getName]_leaf"]
    [$leaf findITerm A] connect $feed
    [$leaf findITerm Y] connect $net
    lassign [clock_legal {*}[clock_centroid $group]] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr number
  }
  incr gates
}
puts "clock tree: $gates clock gates, $copies more copies, a leaf buffer for each"

# enables of the new copies
if {$copies} {
  estimate_parasitics -placement
  repair_design
}

# free registers of clk, in groups behind a leaf buffer and one more buffer that
# stands for a clock gate, so that they arrive with the gated registers
set port [$block findBTerm clk]
set port_net [$port getNet]
set sinks {}
set free {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set sink [list {*}[[$iterm getInst] getLocation] $iterm]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend sinks $sink
  } else {
    lappend free $sink
  }
}
set number 0
foreach group [concat {*}[lmap part [clock_groups $free $::clock_group_size] {clock_compact $part}]] {
  lassign [clock_centroid $group] x y
  set leaf [clock_cell $::clock_buffer "clock_free_$number" "" $x $y]
  foreach sink $group {
    [lindex $sink 2] connect [clock_output $leaf]
  }
  set gate [clock_cell $::clock_gate "clock_free_${number}_gate" "" $x $y]
  [$leaf findITerm A] connect [clock_output $gate]
  lappend sinks [list {*}[$gate getLocation] [$gate findITerm A]]
  incr number
}
puts "clock tree: [llength $sinks] sinks of clk, $number of them groups of [llength $free] free registers"

# root beside the port
lassign [trunk_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] port_x port_y
set root [clock_cell $::clock_trunk clock_root $port_net $port_x $port_y]
set root_place [$root getLocation]
set root_net [clock_output $root]

# Regions: the hub under the west column's slices, the strips west and east of them
# and the channel between them, the spine under the arm's slices cut in three, the
# gap between those slices and the strip east of them.
set west {}
set arm {}
foreach entry $::trunk_clock_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {([$box xMin] + [$box xMax]) / 2 < $port_x} {
    lappend west $edges
  } else {
    lappend arm $edges
  }
}
set hub_top [tcl::mathfunc::min {*}[lmap box $west {lindex $box 1}]]
set strip_west [tcl::mathfunc::min {*}[lmap box $west {lindex $box 0}]]
set strip_east [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $arm {lindex $box 1}]]
set arm_end [tcl::mathfunc::max {*}[lmap box $arm {lindex $box 2}]]
set third [expr {([$core xMax] - $port_x) / 3}]
set regions {}
foreach sink $sinks {
  lassign $sink x y
  if {$x < $port_x} {
    if {$y < $hub_top} {
      set region hub
    } elseif {$x < $strip_west} {
      set region strip_west
    } elseif {$x > $strip_east} {
      set region strip_east
    } else {
      set region channel
    }
  } elseif {$y < $spine_top} {
    set region [lindex {spine_west spine_middle spine_east} [expr {min(2, int(($x - $port_x) / $third))}]]
  } elseif {$x > $arm_end} {
    set region arm_end
  } else {
    set region arm_gap
  }
  dict lappend regions $region $sink
}

# registers behind a sink, for the region's mean
proc clock_sink_registers {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list "[$inst getName]/CLK"]
  }
  set registers {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend registers {*}[clock_sink_registers $load]
        }
      }
    }
  }
  return $registers
}

set ::clock_taps {}
dict for {region members} $regions {
  set depth [expr {max(0, int(ceil(log(double([llength $members]) / $::clock_leaf_size) / log(4))))}]
  lassign [clock_node clock_$region $members $depth] x y pin
  set registers {}
  foreach member $members {
    lappend registers {*}[clock_sink_registers [lindex $member 2]]
  }
  $pin connect [clock_chain clock_${region}_chain $root_net $root_place [list $x $y]]
  dict set ::clock_taps $region [dict create pin $pin place [list $x $y] pads {} registers $registers]
  puts "clock tree: $region, [llength $members] sinks, [llength $registers] registers, depth $depth, root at [format {(%.1f, %.1f)} [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]"
}

# Slice clock pins of clk on chains of their own, ending beside the pin. A chain to a
# slice of the arm hangs on the port itself, ahead of the root, because the far slice
# sets the arrival that every other tap is padded to.
set ring_pins {}
foreach entry $::trunk_clock_pins {
  lassign $entry iterm clock
  if {$clock ne "clk"} {
    lappend ring_pins $entry
    continue
  }
  set name "clock_[[$iterm getInst] getName]"
  set end [clock_legal {*}[trunk_centre [$iterm getBBox]]]
  set box [[$iterm getInst] getBBox]
  set input [expr {([$box xMin] + [$box xMax]) / 2 < $port_x ? $root_net : $port_net}]
  set net [clock_chain ${name}_chain $input $root_place $end]
  $iterm connect $net
  # pads go ahead of the last buffer, which drives the pin
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      set last [$load getInst]
    }
  }
  dict set ::clock_taps $name [dict create pin [$last findITerm A] place $end pads {} slice $iterm]
}
set ::trunk_clock_pins $ring_pins
global_connect

# mean arrival at each tap's registers, for a slice its pin plus the mean insertion
# that its slow view states
proc clock_means {} {
  estimate_parasitics -placement
  set means {}
  dict for {tap entry} $::clock_taps {
    if {[dict exists $entry slice]} {
      set pin [dict get $entry slice]
      set pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      dict set means $tap [expr {[get_property $pin arrival_max_rise] + $::slice_latency(clk)}]
      continue
    }
    if {![info exists ::clock_pins($tap)]} {
      set ::clock_pins($tap) [lmap name [dict get $entry registers] {get_pins $name}]
    }
    set sum 0.0
    foreach pin $::clock_pins($tap) {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $tap [expr {$sum / [llength $::clock_pins($tap)]}]
  }
  return $means
}

# Every tap is padded to the latest one that has no pads, which no pad can bring
# earlier. The delay of a pad is learnt from each round, so the means end within half
# a pad of the target.
proc clock_balance_taps {} {
  set means [clock_means]
  set bare {}
  dict for {tap mean} $means {
    puts [format "clock tree: %-22s %3d pads, mean arrival %.1f ps" $tap [llength [dict get $::clock_taps $tap pads]] $mean]
    if {![llength [dict get $::clock_taps $tap pads]]} {
      lappend bare $mean
    }
  }
  set target [tcl::mathfunc::max {*}[expr {[llength $bare] ? $bare : [dict values $means]}]]
  set delay 25.0
  for {set round 0} {$round < 6} {incr round} {
    set counts {}
    dict for {tap mean} $means {
      set count [expr {round(($target - $mean) / $delay)}]
      set count [expr {max($count, -[llength [dict get $::clock_taps $tap pads]])}]
      if {$count != 0} {
        clock_pads $tap $count
        dict set counts $tap $count
      }
    }
    if {![dict size $counts]} {
      break
    }
    set before $means
    set means [clock_means]
    set moved 0.0
    set added 0
    dict for {tap count} $counts {
      set moved [expr {$moved + [dict get $means $tap] - [dict get $before $tap]}]
      incr added $count
    }
    if {$added != 0 && $moved / $added > 5.0} {
      set delay [expr {$moved / $added}]
    }
  }
  dict for {tap mean} $means {
    puts [format "clock tree: %-22s %3d pads, mean arrival %.1f ps" $tap [llength [dict get $::clock_taps $tap pads]] $mean]
  }
  return $means
}

set_propagated_clock [all_clocks]
clock_balance_taps
