# Sourced by flow/common/cts_after.tcl once each bank's clock pins hang on a copy of a
# leaf buffer (bank_clock_buffer_N, N below $bank_buffers).
#
# A copy beside the leaf still clocked the banks late: its input wire runs out to the
# memory's pin edge and it drives both clock pins (50 fF), so on the twelfth pass's
# routed slice the bank pins came 35 to 60 ps after the mean register arrival at SS
# and set the slice's high end of the skew. Each copy now hangs on the level of its
# leaf's branch, the leaf's own input or one or two buffers up, that clocks its pins
# nearest the mean arrival of the registers of its clock. A copy moved up loads the
# branch above and so delays the registers below it too: the copies move one level at
# a time, the latest first, as long as the summed distance from the mean shrinks.
if {$bank_buffers} {
  set_propagated_clock [all_clocks]
  proc bank_arrival {buffer} {
    set sum 0.0
    set count 0
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    return [expr {$sum / $count}]
  }
  # each copy's distance from the mean register arrival of its clock, and their sum
  proc bank_offsets {buffers} {
    estimate_parasitics -placement
    set sums {}
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      dict incr counts $root
      dict set sums $root [expr {([dict exists $sums $root] ? [dict get $sums $root] : 0.0)
        + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    set offsets {}
    set worst 0.0
    foreach buffer $buffers {
      set root [scan_clock_root [[$buffer findITerm A] getNet]]
      set offset [expr {[bank_arrival $buffer] - [dict get $sums $root] / [dict get $counts $root]}]
      lappend offsets $offset
      set worst [expr {$worst + abs($offset)}]
    }
    return [list $worst $offsets]
  }
  # the leaf's input and up to two tree buffers above it
  set buffers {}
  set feeds {}
  for {set index 0} {$index < $bank_buffers} {incr index} {
    set buffer [$block findInst "bank_clock_buffer_$index"]
    set levels [list [[$buffer findITerm A] getNet]]
    for {set level 0} {$level < 2} {incr level} {
      set driver ""
      foreach iterm [[lindex $levels end] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      if {$above eq "NULL" || [llength [$above getBTerms]]} {
        break
      }
      lappend levels $above
    }
    lappend buffers $buffer
    lappend feeds [list 0 $levels]
  }
  lassign [bank_offsets $buffers] worst offsets
  puts [format "clock: bank pins %.1f ps in all from their registers' mean with every copy beside its leaf" $worst]
  # each round moves up the latest copy whose move shrinks the sum; none, and it ends
  for {set round 0} {$round < 3 * $bank_buffers} {incr round} {
    set order {}
    for {set index 0} {$index < $bank_buffers} {incr index} {
      lassign [lindex $feeds $index] level levels
      if {$level + 1 < [llength $levels] && [lindex $offsets $index] > 0} {
        lappend order [list $index [lindex $offsets $index]]
      }
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set pick [lindex $entry 0]
      lassign [lindex $feeds $pick] level levels
      set buffer [lindex $buffers $pick]
      [$buffer findITerm A] connect [lindex $levels $level+1]
      lassign [bank_offsets $buffers] moved_worst moved_offsets
      if {$moved_worst < $worst} {
        lset feeds $pick 0 [expr {$level + 1}]
        set worst $moved_worst
        set offsets $moved_offsets
        puts [format "clock: %s on %s, bank pins %.1f ps in all from their registers' mean" \
          [$buffer getName] [[lindex $levels $level+1] getName] $worst]
        set moved 1
        break
      }
      [$buffer findITerm A] connect [lindex $levels $level]
    }
    if {!$moved} {
      break
    }
  }
  # the last try may have been undone: every offset as it stands
  lassign [bank_offsets $buffers] worst offsets
  for {set index 0} {$index < $bank_buffers} {incr index} {
    puts [format "clock: %s on %s, %+.1f ps from its registers' mean" [[lindex $buffers $index] getName] \
      [[[[lindex $buffers $index] findITerm A] getNet] getName] [lindex $offsets $index]]
  }
}
