# The slice clock pins hang on trunks of their own from the clock ports, so that each
# slice's insertion is not stacked on the full depth of the top's tree. A trunk is a
# chain of buffers along the way from the port to the pin, one every 60 um. Then the
# trunks, or the root of the top's own tree, are padded with buffers until the mean
# arrival at each slice's registers (the pin plus the mean insertion that the slice's
# slow view states) meets that of the top's registers.
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl
source [file dirname $::env(STLF_SLICE_LIB)]/stlf_slice_latency_slow.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set spacing [expr {round(60.0 * $micron)}]
set core [$block getCoreArea]

proc trunk_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_cell {master name input x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# chains, vertical leg first
set trunks {}
set number 0
foreach entry $::trunk_clock_pins {
  lassign $entry iterm root
  set port [$block findBTerm $root]
  lassign [trunk_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] port_x port_y
  lassign [trunk_centre [$iterm getBBox]] pin_x pin_y
  set rise [expr {$pin_y - $port_y}]
  set run [expr {$pin_x - $port_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]

  set input [$port getNet]
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($index) * $length / $count}]
    if {$along <= abs($rise)} {
      set x $port_x
      set y [expr {$port_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set x [expr {$port_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $pin_y
    }
    set inst [trunk_cell $trunk_master "trunk_${number}_$index" $input [expr {round($x)}] [expr {round($y)}]]
    if {$first eq ""} {
      set first $inst
    }
    set input [[$inst findITerm Y] getNet]
  }
  $iterm connect $input
  lappend trunks [list $iterm $root $first]
  puts "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $root, [format %.1f [expr {double($length) / $micron}]] um, $count buffers"
  incr number
}

# mean arrival of the top's own registers of one clock
proc trunk_top_mean {clock} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lindex [balance_trace [[$inst findITerm CLK] getNet]] 2] ne $clock} {
      continue
    }
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc trunk_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# A slice that comes late first delays the top's own tree: its root loads move behind
# delay buffers at the port. Then each slice that comes early gets delay buffers at
# its trunk's root. A pad at the root moves every top register by about 25 ps, one on
# a trunk moves a slice by less, so the trunks are trimmed last.
proc trunk_offsets {clock trunks} {
  estimate_parasitics -placement
  set top [trunk_top_mean $clock]
  set offsets {}
  foreach trunk $trunks {
    lassign $trunk iterm root first
    if {$root eq $clock} {
      lappend offsets [expr {[trunk_pin_arrival $iterm] + $::slice_latency($clock) - $top}]
    } else {
      lappend offsets ""
    }
  }
  return [list $top $offsets]
}

set pads 0
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    continue
  }
  set port_net [$port getNet]
  lassign [trunk_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] port_x port_y

  for {set round 0} {$round < 20} {incr round} {
    lassign [trunk_offsets $clock $trunks] top offsets
    set late [tcl::mathfunc::max -1e9 {*}[lmap offset $offsets {expr {$offset eq "" ? -1e9 : $offset}}]]
    puts [format "clock trunk: %s top registers at %.1f ps, latest slice %+.1f ps" $clock $top $late]
    if {$late <= 10.0} {
      break
    }
    set firsts [lmap trunk $trunks {lindex $trunk 2}]
    set moved {}
    foreach load [$port_net getITerms] {
      if {[$load getInst] ni $firsts} {
        lappend moved $load
      }
    }
    set pad [trunk_cell $delay_master "trunk_pad_$pads" $port_net $port_x $port_y]
    foreach load $moved {
      $load connect [[$pad findITerm Y] getNet]
    }
    incr pads
  }

  for {set index 0} {$index < [llength $trunks]} {incr index} {
    lassign [lindex $trunks $index] iterm root first
    if {$root ne $clock} {
      continue
    }
    for {set round 0} {$round < 20} {incr round} {
      lassign [trunk_offsets $clock $trunks] top offsets
      set offset [lindex $offsets $index]
      if {$offset >= -12.0} {
        break
      }
      set pad [trunk_cell $delay_master "trunk_pad_$pads" $port_net $port_x $port_y]
      [$first findITerm A] connect [[$pad findITerm Y] getNet]
      set first $pad
      lset trunks $index 2 $pad
      incr pads
    }
    puts [format "clock trunk: %s/%s %+.1f ps against the top's registers at %.1f ps" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $offset $top]
  }
}
puts "clock trunk: [llength $trunks] trunks, $pads delay buffers"
global_connect
