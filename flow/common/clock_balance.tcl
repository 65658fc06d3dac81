# The tree builder balances the free registers against those behind clock gates with
# chains of delay buffers at the root of the free branch. On this design it overshot
# by about 70 ps at SS, which delayed every free register and cost the clock gate
# enables the same amount. The chain is shortened here while the free registers
# arrive more than half a buffer later than the gated ones.

source $::env(STLF_ROOT)/flow/common/clock_trace.tcl

proc balance_means {clock} {
  set sums {0 0 0 0}
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [balance_trace [[$inst findITerm CLK] getNet]] gated path root
    if {$root ne $clock} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lset sums [expr {2 * $gated}] [expr {[lindex $sums [expr {2 * $gated}]] + $arrival}]
    lset sums [expr {2 * $gated + 1}] [expr {[lindex $sums [expr {2 * $gated + 1}]] + 1}]
    if {!$gated} {
      lappend delays {*}$path
    }
  }
  lassign $sums free_sum free_count gated_sum gated_count
  if {!$free_count || !$gated_count} {
    return {}
  }
  return [list [expr {$free_sum / $free_count}] [expr {$gated_sum / $gated_count}] [lsort -unique $delays]]
}

foreach clock {clk ring_clk} {
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set means [balance_means $clock]
    if {![llength $means]} {
      break
    }
    lassign $means free gated delays
    puts [format "clock balance: %s free registers at %.1f ps, gated at %.1f ps, %d delay buffers on the free branch" \
      $clock $free $gated [llength $delays]]
    if {$free - $gated < 13.0 || ![llength $delays]} {
      break
    }
    remove_buffers [lindex $delays 0]
  }
}
