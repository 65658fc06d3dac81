# Slew and hold repair on the routed layout. The threshold-voltage ECO left hold misses
# that only added delay mends, so buffers go in here, are placed among locked cells and are
# routed with the nets that they split. The rest of the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# A net named like an instance reads as that instance's pins in SPEF (the scan enable
# group nets of the seventh pass), so such nets get a name of their own.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_pins"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl
source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl
source $::env(STLF_ROOT)/flow/common/repair_reach.tcl

# Placement estimates first, so that new nets get them, then the extracted wires.
# The constraints are read after the extracted wires, since their port budgets count from
# the register nearest the mean clock arrival, which the estimates misplace: read before,
# they took u_drain.dr_data[98], whose extracted arrival lies 8.4 ps before the mean at
# SS, and the ninth pass's ECO read setup on the load port inputs 8.9 ps better than
# sign-off. The wires are read again after them for the output loads.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  puts "eco: port budgets count from $name"
}
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [$inst getLocation]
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

# The band along the notch edge, which the flow's global route now keeps free too, is
# blocked here as well, and the nets with wires in it are routed again.
source $::env(STLF_ROOT)/flow/top/notch_band.tcl
lassign [notch_band_block $block] strip_x1 strip_y strip_x2 notch_y
set strip_layers $::notch_band_layers
set strip_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $strip_layers && $x2 > $strip_x1 && $x1 < $strip_x2 && $y2 > $strip_y && $y1 < $notch_y} {
      dict set strip_nets [$net getName] $net
      break
    }
  }
}
puts "eco: notch band blocked from x [expr {$strip_x1 / 1000.0}] to [expr {$strip_x2 / 1000.0}] and y [expr {$strip_y / 1000.0}] to [expr {$notch_y / 1000.0}] um, [dict size $strip_nets] nets routed through it"

# The global router counts the blockages of the reserved M7 tracks against the tracks
# beside them, as at the global route step (flow/common/grt_before.tcl), so they are
# lifted for this route as well and put back before the detailed route. On the eighth
# pass's layout with them in place, the nets that this stage routed again came out on
# M2 to M5 only: S0's frag_valid input went from 129 um on M7 (slew 0.12 ns at SS) to
# 238 um on M2 to M5 (0.46 ns), and setup reached -52.2 ps where the flow's view, with
# the old wires, had read -1.0 ps.
set reserved_lifted [reserved_blockages_lift]
puts "eco: [llength $reserved_lifted] reserved track blockages lifted for the global route"
global_route -start_incremental

rules_apply_padding
source $::env(STLF_ROOT)/flow/top/hold_delay.tcl
source $::env(STLF_ROOT)/flow/top/slew_size.tcl

# Nets over their slew limit whose wire decides the slew get buffers along it, now that
# the new nets' global route keeps to the upper layers (flow/top/slew_size.tcl).
slew_size_wires
report_worst_slack -max
report_tns -max

# Setup by cell sizes and flavours only, with margin. The top's view of a slice pin read
# 14 ps better than flat timing at S0's fragment inputs (frag_age[7]: -2.8 ps in sign-off,
# -17.2 ps flat), so the margin covers that.
repair_timing -setup -setup_margin $::env(STLF_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
report_worst_slack -max
report_tns -max

# Hold: the resizer's buffers where setup keeps the guard, then the stage's own. Ring
# inputs of the slices read 17 ps less hold flat than in the top's view (S0's
# ring_in[12]: +12.0 ps in sign-off at FF, -5.0 ps flat), so slice pins get a larger
# margin.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $::env(STLF_ECO_HOLD_MARGIN) -setup_margin $::env(STLF_ECO_SETUP_GUARD) \
  -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5 -verbose
hold_delay_repair $::env(STLF_ECO_HOLD_MARGIN) $::env(STLF_ECO_SETUP_GUARD) $::env(STLF_ECO_BLOCK_HOLD_MARGIN)
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

# The buffers made in the database leave the nets that they split on their old
# parasitics, and their own nets on none: on the tenth pass an HB1xp67 into a descriptor
# memory data pin read as met here and took setup at wd_in[35] to -13.4 ps in a fresh
# session. So every net gets a placement estimate, the unchanged ones their extracted
# wires again, and the hold buffers of endpoints under the setup guard are made smaller.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
report_worst_slack -max
report_tns -max
hold_delay_setup_settle $::env(STLF_ECO_SETUP_GUARD)
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max

# Slew misses that the global route step's repair left behind (80 pins at SS on the
# eighth pass's routed layout) get stronger drivers, and slice inputs over their limit a
# buffer beside the pin. This comes after the resizer's last repair: a swap marks the
# net's parasitics for a new estimate, and the resizer's hold repair after the swaps
# stopped with EST-0104 (inconsistent parasitics state).
slew_size_repair $::env(STLF_ECO_SETUP_GUARD)
slew_size_block_pins $::env(STLF_ECO_SETUP_GUARD)
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
# cells that the stages above gave another size are placed again, with the new ones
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
# A pin beside a new, moved or resized cell can lose the access that its routed wire
# used. On the eighth pass the route of the touched nets only stopped with DRT-1231 at a
# register pin whose net no stage had touched. So the nets of every cell that abuts or
# nearly abuts a changed cell in its row are routed again as well.
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne [$master getName] ||
      [dict get $before_place $name] ne [$inst getLocation]} {
    lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set neighbours 0
foreach entry $changed {
  lassign $entry y x1 x2
  foreach cell [dict get $rows $y] {
    lassign $cell cx1 cx2 inst
    if {$cx2 < $x1 - $reach || $cx1 > $x2 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr neighbours
      }
    }
  }
}
puts "eco: [llength $changed] new, moved or resized cells, $neighbours nets of cells beside them to route again"

# Nets that the detailed route left with markers are routed again with them. On the
# seventh pass two M3 spacing markers stayed on a long repair net that the router had
# squeezed into the strip between S2 and the notch edge.
set markers [string map {/results/ /reports/} $base]/5_route_drc.rpt
if {![file exists $markers]} {
  error "eco: no route report $markers"
}
set channel [open $markers]
set marked 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr marked
  }
}
close $channel
puts "eco: $marked nets with route markers to route again"

# the global router takes a net again only when its pins change
dict for {name net} $strip_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
reserved_blockages_restore $reserved_lifted
puts "eco: [dict size $touched] nets to route again"

# the new routes' slews, read before the detailed route
estimate_parasitics -global_routing
set over {}
set unread 0
dict for {name net} $touched {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    incr unread
    continue
  }
  set slew [slew_size_worst $sta_net]
  if {$slew > 320} {
    lappend over [list $name $slew]
  }
}
puts "eco: [llength $over] of the nets to route again over 320 ps at a load on their global routes, $unread not found by name"
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "eco:   %s %.1f ps" {*}$entry]
}

# The router runs in a session of its own (flow/top/eco_route_detail.tcl): with the
# timing data of this one loaded as well, the seventh pass's ECO route grew past the
# machine's 47 GB and was killed in its sixth iteration.
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
