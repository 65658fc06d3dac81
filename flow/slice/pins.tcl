source $::env(STLF_ROOT)/flow/slice/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# bus bits in ascending order, single pins as they are
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend bits [list 0 $name]
      } elseif {[regexp [format {^%s\[([0-9]+)\]$} $pattern] $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  return $names
}

proc bits_between {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Pins are spread evenly over a span and snapped to the tracks of their layer, which
# start 0.012 um from the die origin with a pitch of 0.048 um on both M4 and M5.
proc place_pin_row {names layer side low high} {
  set pitch 0.048
  set first 0.012
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "pins: [llength $names] pins on the $side edge need [expr {2 * $pitch * [llength $names]}] um, the span is [expr {$high - $low}] um"
  }
  set die [[ord::get_db_block] getDieArea]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$first + round(($position - $first) / $pitch) * $pitch}]
    if {$side eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# west edge: forwarded sectors, each bank row beside its banks
set forward [port_bits fw_valid fw_err fw_tag]
for {set row 0} {$row < $::bank_rows} {incr row} {
  foreach bank [list $row [expr {$row + $::bank_rows}]] {
    lappend forward {*}[bits_between fw_hit [expr {4 * $bank}] [expr {4 * $bank + 3}]]
    lappend forward {*}[bits_between fw_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]
  }
}
set bottom [plan_stack_bottom]
set top [expr {$bottom + $::bank_rows * [plan_bank_height]}]
place_pin_row $forward M4 west [expr {$bottom - 2.0}] [expr {$top + 2.0}]

# south edge, west to east: loads, fragments, clocks and control, reports, drain, ring
set south [port_bits ld_valid ld_ready ld_ack ld_tag ld_age ld_addr ld_data]
lappend south {*}[port_bits frag_valid frag_ready frag_kind frag_age frag_addr frag_mask frag_data]
lappend south {*}[port_bits rst_n scan_en scan_in clk scan_out ring_clk ring_rst_n node_id]
lappend south {*}[port_bits rep_valid rep_squash rep_err rep_age rep_count]
lappend south {*}[port_bits drd_req drd_valid drd_err drd_addr drd_mask drd_data]
lappend south {*}[port_bits ring_in ring_out]
set core [$block getCoreArea]
place_pin_row $south M5 south [plan_microns [$core xMin]] [plan_microns [$core xMax]]

set placed [expr {[llength $forward] + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: placed $placed of [llength [$block getBTerms]] ports"
}
puts "pins: [llength $forward] on the west edge, [llength $south] on the south edge"
