# Setup ECO on a routed layout, read on sign-off's own extraction of it. Cells on paths
# under the setup margin at SS go to a faster threshold-voltage flavour of the same
# footprint, so no wire moves and the layout needs no new route, only a new GDS. A swap
# stays only where the path gains and the hold slack at the cell's outputs at FF keeps
# the guard, or gets no worse where it was under it already.
#
# No placement estimate is made in this session: every net keeps its extracted wire, and
# a swap, which keeps every pin where it was, leaves the wires as they are.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

set ::clock_tree_built 1
foreach file {SS.spef FF.spef} {
  if {![file exists $rc/$file]} {
    error "eco setup: no extraction $rc/$file"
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
report_worst_slack -max
report_tns -max
report_worst_slack -min
proc eco_slew_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}
puts "eco setup: [eco_slew_count] slew report lines over the limit on entry"

# margins in the libraries' unit, ps
set setup_margin $::env(STLF_ECO_SETUP_MARGIN)
set hold_guard $::env(STLF_ECO_HOLD_GUARD)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# faster flavours of the same footprint, nearest first
proc eco_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set flavours [expr {$flavour eq "R" ? {L SL} : {SL}}]
  set faster {}
  foreach candidate $flavours {
    if {[slew_size_dont_use ${stem}_ASAP7_75t_$candidate]} {
      continue
    }
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$candidate]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend faster $other
    }
  }
  return $faster
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc slew_size_dont_use {name} {
  return [eco_dont_use $name]
}

proc worst_hold {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The capturing register is left; the launching one is taken for its clock-to-output
# delay. On the tenth pass's layout a clock buffer of the hub's tree came up on a path
# and was swapped, which moves every register behind it, so cells with a clock on a pin
# are left.
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin - 0.01}]]
  if {![llength $ends]} {
    break
  }
  set walks {}
  foreach end $ends {
    set pins [[$end path] pins]
    set end_pin [lindex $pins 0]
    set end_term [sta::sta_to_db_pin $end_pin]
    set end_inst [expr {$end_term eq "NULL" || $end_term eq "" ? "" : [$end_term getInst]}]
    set insts {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend insts [list [$iterm getInst] [get_cells -of_objects $pin]]
      }
    }
    lappend walks [list $end_pin $end_inst $insts]
  }

  set moves 0
  foreach walk $walks {
    lassign $walk end_pin end_inst insts
    set visited {}
    foreach pair $insts {
      lassign $pair inst cell
      set slack [get_property $end_pin slack_max]
      if {$slack >= $setup_margin} {
        break
      }
      if {$inst eq $end_inst || [lsearch -exact $visited $inst] >= 0} {
        continue
      }
      lappend visited $inst
      set master [$inst getMaster]
      if {[$master isBlock]} {
        break
      }
      # a cell of a clock network (a clock used as data, or the tree ahead of the
      # register that the port budgets count from) is left
      set clocked 0
      foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
          set clocked 1
        }
      }
      if {$clocked} {
        continue
      }
      set hold_before [worst_hold $cell]
      foreach faster [eco_faster $master] {
        $inst swapMaster $faster
        set hold_after [worst_hold $cell]
        set gained [expr {[get_property $end_pin slack_max] > $slack}]
        if {$gained && ($hold_after >= $hold_guard || $hold_after >= $hold_before)} {
          puts [format "eco setup: %s %s to %s, endpoint %.1f to %.1f ps, hold %.1f to %.1f ps" \
            [$inst getName] [$master getName] [$faster getName] $slack \
            [get_property $end_pin slack_max] $hold_before $hold_after]
          incr moves
          break
        }
        $inst swapMaster $master
      }
    }
  }
  puts "eco setup: round $round, [llength $ends] endpoints under the margin, $moves cells swapped"
  if {!$moves} {
    break
  }
}

# every swap keeps its footprint and no cell is added
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco setup: $name was added, which the routing does not hold"
  }
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {$master ne $old} {
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      error "eco setup: $name changed its footprint from [$old getName] to [$master getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco setup: the cell count changed"
}
puts "eco setup: $swapped cells swapped to a faster flavour"
puts "eco setup: [eco_slew_count] slew report lines over the limit after the swaps"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
