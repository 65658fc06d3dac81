# Clock gate enables under the setup margin at SS, on a routed layout read on sign-off's
# own extraction of it. Each gate that drives its registers itself has delay buffers
# ahead of its clock pin (flow/common/gate_direct.tcl); a slower flavour of the same
# footprint on one of them clocks the gate and its registers a few ps later, which the
# enable gains. A swap stays only where the enable gains, the worst setup slack of the
# block at SS stays at or above the margin or its value before, whichever is lower, and
# the worst hold slack at FF keeps the guard or gets no worse. No wire moves, so the
# layout needs only a new GDS.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

set ::clock_tree_built 1
foreach file {SS.spef FF.spef} {
  if {![file exists $rc/$file]} {
    error "gate skew: no extraction $rc/$file"
  }
}
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $rc/$file
}
set_propagated_clock [all_clocks]

set setup_margin $::env(STLF_ECO_SETUP_MARGIN)
set hold_guard $::env(STLF_ECO_HOLD_GUARD)
set block [ord::get_db_block]

# the timer's worst slacks come in seconds; ps here, as the margins
proc gate_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc gate_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# slower flavours of the same footprint, nearest first
proc gate_slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set flavours [expr {$flavour eq "SL" ? {L R} : {R}}]
  set slower {}
  foreach candidate $flavours {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$candidate]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend slower $other
    }
  }
  return $slower
}

set setup_start [gate_setup]
set hold_start [gate_hold]
puts [format "gate skew: on entry setup %.1f ps at SS, hold %.1f ps at FF" $setup_start $hold_start]
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {[string is double -strict $slack] && $slack < $setup_margin} {
      lappend gates [list $inst $slack]
    }
  }
  if {![llength $gates]} {
    break
  }
  set moves 0
  foreach entry [lsort -real -index 1 $gates] {
    set gate [lindex $entry 0]
    set enable [get_pins "[$gate getName]/ENA"]
    set pads {}
    foreach inst [$block getInsts] {
      if {[string match "[$gate getName]_pad_*" [$inst getName]]} {
        lappend pads $inst
      }
    }
    foreach pad $pads {
      set slack [get_property $enable slack_max]
      if {$slack >= $setup_margin} {
        break
      }
      set setup_before [gate_setup]
      set hold_before [gate_hold]
      set master [$pad getMaster]
      foreach slower [gate_slower $master] {
        $pad swapMaster $slower
        set gained [expr {[get_property $enable slack_max] > $slack}]
        set setup_after [gate_setup]
        set hold_after [gate_hold]
        if {$gained && $setup_after >= min($setup_before, $setup_margin)
            && ($hold_after >= $hold_guard || $hold_after >= $hold_before)} {
          puts [format "gate skew: %s %s to %s, enable %.1f to %.1f ps, block setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            [$pad getName] [$master getName] [$slower getName] $slack [get_property $enable slack_max] \
            $setup_before $setup_after $hold_before $hold_after]
          incr moves
          incr swapped
          break
        }
        $pad swapMaster $master
      }
    }
  }
  puts "gate skew: round $round, [llength $gates] gate enables under the margin, $moves delay buffers swapped"
  if {!$moves} {
    break
  }
}
puts [format "gate skew: %d delay buffers swapped; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
  $swapped $setup_start [gate_setup] $hold_start [gate_hold]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
