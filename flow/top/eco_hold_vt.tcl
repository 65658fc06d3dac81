# Hold ECO on the routed layout after the setup ECO. Cells on failing hold paths go
# to a slower threshold-voltage flavour of the same footprint, so no wire moves and
# the layout needs no new route. A swap stays only where the setup slack at the
# cell's outputs keeps the guard below.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

# parasitics as in the setup ECO
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# margins in the libraries' unit, ps
set hold_margin $::env(STLF_ECO_HOLD_MARGIN)
set setup_guard $::env(STLF_ECO_SETUP_GUARD)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slower flavours, slowest first
proc eco_slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set flavours [expr {$flavour eq "SL" ? {R L} : {R}}]
  set slower {}
  foreach candidate $flavours {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$candidate]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
      lappend slower $other
    }
  }
  return $slower
}

proc worst_setup {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The launching register is swapped too, for its clock-to-output delay. The
# capturing register and everything behind the launch point stay as they are.
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.01}]]
  if {![llength $ends]} {
    break
  }
  # The paths are read in full first, since a timing update frees them.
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
      if {[get_property $end_pin slack_min] >= $hold_margin} {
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
      set launch [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
      foreach slower [eco_slower $master] {
        $inst swapMaster $slower
        if {[worst_setup $cell] >= $setup_guard} {
          puts "eco hold: [$inst getName] [$master getName] to [$slower getName]"
          incr moves
          break
        }
        $inst swapMaster $master
      }
      if {$launch} {
        break
      }
    }
  }
  puts "eco hold: round $round, [llength $ends] endpoints below the margin, $moves cells swapped"
  if {!$moves} {
    break
  }
}

# every swap keeps its footprint and no cell is added
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco hold: $name was added, which the routing does not hold"
  }
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {$master ne $old} {
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      error "eco hold: $name changed its footprint from [$old getName] to [$master getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco hold: the cell count changed"
}
puts "eco hold: $swapped cells swapped to a slower flavour"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
