# The slice clock pins hang on trunks of their own from the clock ports, so that each
# slice's insertion is not stacked on the full depth of the top's tree. The trunks of
# clk and the top's own tree of clk come from flow/top/clock_tree.tcl before the tree
# builder runs. Legalization has moved their buffers since, so every tap of clk is
# padded again here. The trunks of ring_clk are built here, on the same row paths, and
# padded until the mean arrival at each slice's registers (the pin plus the mean
# insertion that the slice's slow view states) meets that of the top's registers.
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl
source [file dirname $::env(STLF_SLICE_LIB)]/stlf_slice_latency_slow.tcl

set block [ord::get_db_block]
if {![info exists ::clock_taps]} {
  error "clock trunk: the top's tree of clk comes from flow/top/clock_tree.tcl, which must be the pre-tree hook (PRE_CTS_TCL)"
}

# clk
set means [clock_balance_taps]
set top 0.0
set count 0
dict for {tap entry} $::clock_taps {
  if {![dict exists $entry slice]} {
    set registers [llength [dict get $entry registers]]
    set top [expr {$top + $registers * [dict get $means $tap]}]
    incr count $registers
  }
}
set top [expr {$top / $count}]
dict for {tap entry} $::clock_taps {
  if {[dict exists $entry slice]} {
    set pin [dict get $entry slice]
    puts [format "clock trunk: %s/%s %+.1f ps against the top's registers at %.1f ps" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [expr {[dict get $means $tap] - $top}] $top]
  }
}

# ring_clk: chains from the port, one buffer every ::clock_spacing
set trunks {}
foreach entry $::trunk_clock_pins {
  lassign $entry iterm root
  set port [$block findBTerm $root]
  set start [clock_legal {*}[trunk_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]]]
  set end [clock_legal {*}[trunk_centre [$iterm getBBox]]]
  set name "trunk_[[$iterm getInst] getName]_$root"
  set net [clock_chain $name [$port getNet] $start $end]
  $iterm connect $net
  lappend trunks [list $iterm $root [$block findInst ${name}_0]]
  puts "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $root"
}

# mean arrival of the top's own registers of ring_clk
set ::trunk_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [lindex [balance_trace [[$inst findITerm CLK] getNet]] 2] eq "ring_clk"} {
    lappend ::trunk_registers [get_pins [$inst getName]/CLK]
  }
}
proc trunk_top_mean {clock} {
  set sum 0.0
  foreach pin $::trunk_registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::trunk_registers]}]
}

proc trunk_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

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

# A slice that comes late first delays the top's own tree of its clock: the port's
# other loads move behind delay buffers. Then each slice that comes early gets delay
# buffers at its trunk's root.
set pads 0
set clock ring_clk
set port [$block findBTerm $clock]
set port_net [$port getNet]
set place [clock_legal {*}[trunk_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]]]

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
  set pad [clock_cell $::clock_pad "trunk_pad_$pads" $port_net {*}$place]
  foreach load $moved {
    $load connect [clock_output $pad]
  }
  incr pads
}

for {set index 0} {$index < [llength $trunks]} {incr index} {
  lassign [lindex $trunks $index] iterm root first
  for {set round 0} {$round < 20} {incr round} {
    lassign [trunk_offsets $clock $trunks] top offsets
    set offset [lindex $offsets $index]
    if {$offset >= -12.0} {
      break
    }
    set pad [clock_cell $::clock_pad "trunk_pad_$pads" $port_net {*}$place]
    [$first findITerm A] connect [clock_output $pad]
    set first $pad
    lset trunks $index 2 $pad
    incr pads
  }
  puts [format "clock trunk: %s/%s %+.1f ps against the top's registers at %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $offset $top]
}
puts "clock trunk: [llength $trunks] trunks of $clock, $pads delay buffers"
global_connect
