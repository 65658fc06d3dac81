# Slew on a routed layout, read on sign-off's own extraction of it at SS. The driver of
# each pin over its slew limit goes to a faster threshold-voltage flavour of the same
# footprint, then, where the pin is still over, its own cell to the flavour whose input
# loads the net least; no wire moves and the layout needs only a new GDS. A swap stays only
# where the pin's slew falls, setup at SS keeps its value before or the margin, and hold
# at FF keeps the guard or gets no worse. On the fifteenth pass's top one repeater's
# input, behind a BUFx12f_R across 99 um, read 0.330 ns against 0.32 ns.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

set ::clock_tree_built 1
foreach file {SS.spef FF.spef} {
  if {![file exists $rc/$file]} {
    error "eco slew vt: no extraction $rc/$file"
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

proc slew_worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc slew_worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
# the pins over their slew limit, as "instance/pin" names
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc slew_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
proc slew_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set faster {}
  foreach candidate [expr {$flavour eq "R" ? {L SL} : {SL}}] {
    set name ${stem}_ASAP7_75t_$candidate
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set other [[ord::get_db] findMaster $name]
    if {!$barred && $other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend faster $other
    }
  }
  return $faster
}

set count_before [slew_count]
set pins [slew_violators]
puts "eco slew vt: $count_before slew report lines over the limit, pins [join $pins {, }]"
if {$count_before && ![llength $pins]} {
  error "eco slew vt: the slew report lists violations but no pin could be read from it"
}
set swapped 0
foreach name $pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set driver ""
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $net_pin]]
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "eco slew vt: $name has no standard cell driver"
    continue
  }
  set master [$driver getMaster]
  set setup_before [slew_worst_setup]
  set hold_before [slew_worst_hold]
  foreach faster [slew_faster $master] {
    $driver swapMaster $faster
    set after [get_property $pin slew_max]
    set setup_after [slew_worst_setup]
    set hold_after [slew_worst_hold]
    if {$after < $slew && $setup_after >= min($setup_before, $setup_margin)
        && ($hold_after >= $hold_guard || $hold_after >= $hold_before)} {
      puts [format "eco slew vt: %s %s to %s, %s slew %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [$driver getName] [$master getName] [$faster getName] $name $slew $after \
        $setup_before $setup_after $hold_before $hold_after]
      incr swapped
      set master $faster
      set slew $after
    } else {
      $driver swapMaster $master
    }
  }
}
# a pin still over: the other flavours of its own cell, whose input capacitance differs
proc slew_flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set others {}
  foreach candidate {R L SL} {
    set name ${stem}_ASAP7_75t_$candidate
    set other [[ord::get_db] findMaster $name]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$candidate ne $flavour && !$barred && $other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend others $other
    }
  }
  return $others
}
foreach name [slew_violators] {
  set pin [get_pins $name]
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$load getMaster]
  set slew [get_property $pin slew_max]
  set setup_before [slew_worst_setup]
  set hold_before [slew_worst_hold]
  foreach other [slew_flavours $master] {
    $load swapMaster $other
    set after [get_property $pin slew_max]
    set setup_after [slew_worst_setup]
    set hold_after [slew_worst_hold]
    if {$after < $slew && $setup_after >= min($setup_before, $setup_margin)
        && ($hold_after >= $hold_guard || $hold_after >= $hold_before)} {
      puts [format "eco slew vt: %s %s to %s, %s slew %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [$load getName] [$master getName] [$other getName] $name $slew $after \
        $setup_before $setup_after $hold_before $hold_after]
      incr swapped
      set master $other
      set slew $after
    } else {
      $load swapMaster $master
    }
  }
}
puts "eco slew vt: $swapped cells swapped; [slew_count] slew report lines over the limit after the swaps"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
