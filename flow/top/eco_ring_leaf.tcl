# Balance of the top's ring_clk leaves on the routed layout, read on sign-off's own
# extraction. The tree builder's leaves are padded to the latest one at the tree stage
# (flow/common/clock_pad.tcl) on the M5 estimate; after the route a few leaves come in
# earlier than the rest, and the earliest register of the top sets ring_clk's skew
# through the hierarchy (fifteenth pass: u_reset_ring.reset_top_n at 445.9 ps against
# 545.9 ps in slice 3, flat at SS). Each leaf buffer whose registers arrive more than
# STLF_RING_LEAF_SPREAD ps before the median leaf takes a slower flavour of the same
# footprint, as long as the leaf stays under the median and the block keeps its setup
# margin and hold guard. The swaps need a new GDS only.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

set ::clock_tree_built 1
foreach file {SS.spef FF.spef} {
  if {![file exists $rc/$file]} {
    error "ring leaf: no extraction $rc/$file"
  }
}
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $rc/$file
}
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $rc/$file
}
set_propagated_clock [all_clocks]

# margins in the libraries' unit, ps
set spread $::env(STLF_RING_LEAF_SPREAD)
set setup_margin $::env(STLF_ECO_SETUP_MARGIN)
set hold_guard $::env(STLF_ECO_HOLD_GUARD)
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "ring leaf: setup %.1f ps, hold %.1f ps on entry" $setup_before $hold_before]

# The late arrival is the slow corner's in this session of two corners.
proc leaf_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the top's own ring_clk registers by the buffer that drives their clock pins
set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "ring_clk"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "ring leaf: no driver on the clock net of [get_full_name $pin]"
  }
  dict lappend leaves [$driver getName] $pin
}
if {![dict size $leaves]} {
  error "ring leaf: no ring_clk register at the top"
}

set arrivals {}
dict for {name pins} $leaves {
  lappend arrivals [list $name [leaf_arrival $pins]]
}
set sorted [lsort -real -index 1 $arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
puts [format "ring leaf: %d leaves, %.1f to %.1f ps, median %.1f ps" [llength $sorted] \
  [lindex $sorted 0 1] [lindex $sorted end 1] $median]

# slower flavours of the same footprint, nearest first
proc leaf_slower {master} {
  if {![regexp {^(BUF.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set slower {}
  foreach candidate [expr {$flavour eq "SL" ? {L R} : {R}}] {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$candidate]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend slower $other
    }
  }
  return $slower
}

set block [ord::get_db_block]
set swapped 0
foreach entry $sorted {
  lassign $entry name arrival
  if {$arrival >= $median - $spread} {
    break
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set pins [dict get $leaves $name]
  set kept ""
  foreach slower [leaf_slower $master] {
    $inst swapMaster $slower
    set after [leaf_arrival $pins]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$after <= $median && $setup >= min($setup_before, $setup_margin) &&
        $hold >= min($hold_before, $hold_guard)} {
      set kept [list $slower $after $setup $hold]
    } else {
      break
    }
  }
  if {$kept eq ""} {
    $inst swapMaster $master
    puts [format "ring leaf: %s %s left at %.1f ps" $name [$master getName] $arrival]
    continue
  }
  lassign $kept slower after setup hold
  $inst swapMaster $slower
  incr swapped
  puts [format "ring leaf: %s %s to %s, %d registers %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    $name [$master getName] [$slower getName] [llength $pins] $arrival $after $setup $hold]
}

set arrivals {}
dict for {name pins} $leaves {
  lappend arrivals [leaf_arrival $pins]
}
set arrivals [lsort -real $arrivals]
puts [format "ring leaf: %d leaf buffers swapped; leaves %.1f to %.1f ps" $swapped \
  [lindex $arrivals 0] [lindex $arrivals end]]
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
