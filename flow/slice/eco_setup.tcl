# Setup repair on the routed slice by cell sizes and a few buffers, for the paths that the
# flavour swaps of the first round left (every cell on them already SLVT). The changed
# cells are placed among locked ones, and only their nets and those of the cells beside
# them lose their wires; flow/top/eco_route_detail.tcl routes them in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl
source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl

# placement estimates first, so that new nets get them, then the extracted wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [$inst getLocation]
}

# only changed cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The resizer's edits reach the global router, so its grid is built first, with the
# reserved M6 tracks lifted as at the global route step.
set reserved_lifted [reserved_blockages_lift]
global_route -start_incremental
rules_apply_padding

# Setup with margin by cell sizes only: the routed database holds no global routes for
# the old nets, which the resizer's buffering needs (RSZ-0074 on the first try). The
# delay cells are freed for the hold repair that follows, as at the tree step.
repair_timing -setup -setup_margin $::env(STLF_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
report_worst_slack -max
report_tns -max
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(STLF_ECO_HOLD_MARGIN) -setup_margin 0 \
  -skip_pin_swap -skip_gate_cloning -max_buffer_percent 1 -verbose

# every net a fresh estimate, the unchanged ones their extracted wires again
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# resized cells are placed again with the new ones
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells of another size or flavour placed again"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of new, moved and resized cells and of the cells beside them in their row
set touched [dict create]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne [$master getName] ||
      [dict get $before_place $name] ne [$inst getLocation]} {
    lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set own [dict size $touched]
foreach entry $changed {
  lassign $entry y x1 x2
  foreach cell [dict get $rows $y] {
    lassign $cell cx1 cx2 inst
    if {$cx2 < $x1 - $reach || $cx1 > $x2 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [llength $changed] new, moved or resized cells, $own nets of theirs and [expr {[dict size $touched] - $own}] of cells beside them to route again"

# the global router takes a net again only when its pins change
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
reserved_blockages_restore $reserved_lifted

orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
