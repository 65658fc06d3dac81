source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl

# padding lives in the session, and this step's legalization places repair buffers
rules_apply_padding

source $::env(STLF_ROOT)/flow/common/repair_reach.tcl

# The router takes one layer range for every clock net, leaves included, and leaves
# held to the trunk layers overflowed them. So the trunks are routed first, alone,
# with the clock range on the trunk layers and their guides kept, and every net is
# then routed with the leaves free. The hook after global routing puts the trunk
# guides back.
lassign [rules_trunk_layers] trunk_low trunk_high
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The reserved tracks are out of the track grid already, and the router counts their
# blockages against the tracks left beside them (a third of M7 at the top). At the
# top they are lifted for the global routes of this step, and the hook after them
# puts them back. The slice routes without overflow with them in place.
set ::reserved_blockages {}
if {$::env(STLF_LEVEL) eq "top"} {
  set ::reserved_blockages [reserved_blockages_lift]
}
puts "product rules: [llength $::reserved_blockages] reserved track blockages lifted for global routing"

set ::trunk_nets {}
dict for {name entry} [clock_nets] {
  lassign $entry net sinks
  if {$sinks == 0} {
    lappend ::trunk_nets $net
  }
}
if {![llength $::trunk_nets]} {
  error "trunks: no clock net drives only tree buffers"
}

# the tree's buffers keep their places, so that the kept guides stay on their pins
set ::trunk_cells {}
foreach net $::trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::trunk_cells $inst
    }
  }
}

# Every other net is marked special for that route, which the router skips. With the
# leaves in it, the top's leaves held to M6 and M7 overran the router's edge counts.
set trunk_names [dict create]
foreach net $::trunk_nets {
  dict set trunk_names [$net getName] 1
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
set_routing_layers -signal $signal_layers -clock $trunk_low-$trunk_high
global_route -congestion_iterations 3 -allow_congestion
foreach net $held {
  $net clearSpecial
}

set ::trunk_guides {}
foreach net $::trunk_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] $via_layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  lappend ::trunk_guides [list $net $guides]
}
puts "trunks: [llength $::trunk_nets] trunk nets routed on $trunk_low and $trunk_high, [llength $::trunk_cells] tree cells held in place"

# At the top the trunks stay out of the route of every net and of the repair after it,
# as special nets, and their guides are put back afterwards. Routed again with the clock
# range open to M2, they came out on M2 to M5 with detours, and repair on those
# parasitics put the spine's east load port registers 100 ps late (1,717 hold buffers,
# -62.5 ps left), while detailed routing follows the guides on M6 and M7.
# Special nets lose their parasitics at that route, so the repair would see the trunks
# with no wire (the east load port registers 46 ps early at SS, and inputs into load
# port 3 then missed hold by 19.9 ps at FF on the routed layout). Each trunk's wire
# capacitance from its own route is set on it as a load instead, which leaves out only
# its resistance (16 ps early). The loads stay in the constraints that the flow writes
# from here on, and the ECO and sign-off read their own.
set ::trunk_held [expr {[info exists ::env(STLF_TRUNK_HELD)] && $::env(STLF_TRUNK_HELD)}]
if {$::trunk_held} {
  estimate_parasitics -global_routing
  set wire 0.0
  foreach net $::trunk_nets {
    set sta_net [get_nets [$net getName]]
    set cap [expr {1e15 * [$sta_net wire_capacitance [sta::cmd_scene] max]}]
    set_load $cap $sta_net
    set wire [expr {$wire + $cap}]
  }
  puts [format "trunks: %.1f fF of trunk wire set as loads" $wire]
  foreach net $::trunk_nets {
    $net setSpecial
  }
  set ::env(TNS_END_PERCENT) $::env(STLF_GRT_TNS_PERCENT)
  puts "trunks: held out of the route and repair, repair at $::env(TNS_END_PERCENT)% of the failing endpoints"
}

set_routing_layers -signal $signal_layers -clock $signal_layers

# the band along the notch edge stays free of signal wires (flow/top/notch_band.tcl)
if {$::env(STLF_LEVEL) eq "top"} {
  source $::env(STLF_ROOT)/flow/top/notch_band.tcl
  notch_band_block [ord::get_db_block]
}
