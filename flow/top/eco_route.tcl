# Hold repair on the routed layout. The threshold-voltage ECO left misses that only
# added delay mends, so buffers go in here, are placed among locked cells and are
# routed with the nets that they split. The rest of the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl
source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl

# placement estimates first, so that new nets get them, then the extracted wires
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# only new cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
rules_apply_padding
repair_timing -hold -hold_margin $::env(STLF_ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -max_buffer_percent 5 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of new and resized cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route again"

# with nothing to mend the layout stays as it was
if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
