# Timing ECO on the filled layout with the extracted parasitics. Only cells whose
# footprint stays the same are swapped (threshold voltage flavours), so every wire
# and pin stands and the routing is kept as it is. The database goes to the eco
# flow variant, whose final report and GDS the flow writes.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

# The placement estimate comes first so that repair takes it as its source, and not
# the global routes, which a routed database no longer holds (a crash in the
# router's callbacks at the first swap); the extracted parasitics then replace it.
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Cells on each failing path go to their SLVT flavour, worst paths first, until no
# path fails or none has a faster flavour left. The resizer is not used here, since
# on a routed database its swaps reach the global router's callbacks, which have no
# grid (a crash).
proc eco_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    return ""
  }
  return $faster
}

for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max -0.0]
  if {![llength $ends]} {
    break
  }
  set moves 0
  foreach end $ends {
    set pins [[$end path] pins]
    # pins run from the endpoint back to the clock source
    set last [sta::sta_to_db_pin [lindex $pins 0]]
    set end_inst [expr {$last eq "NULL" || $last eq "" ? "" : [$last getInst]}]
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$inst eq $end_inst && [regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        continue
      }
      # The launching register or memory ends the data path, and the pins behind it
      # belong to its clock tree, which is left as built.
      if {$inst ne $end_inst && ([regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name] || [[$inst getMaster] isBlock])} {
        break
      }
      # A clock gate is swapped where it ends the path, for the setup time of its
      # enable (76 ps in RVT, 50 in SLVT at SS). Its clock output then comes about 10
      # ps earlier, which sign-off times at every corner.
      set faster [eco_faster [$inst getMaster]]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr moves
      }
    }
  }
  puts "eco: round $round, [llength $ends] failing endpoints, $moves cells swapped"
  if {!$moves} {
    break
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added, which the routing does not hold"
  }
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {$master ne $old} {
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      error "eco: $name changed its footprint from [$old getName] to [$master getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: the cell count changed"
}
puts "eco: $swapped cells swapped to another flavour"
report_worst_slack -max
report_worst_slack -min

source $::env(STLF_ROOT)/flow/common/net_names.tcl

file mkdir $::env(RESULTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
