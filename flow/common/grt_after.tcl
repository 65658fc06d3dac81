if {$::trunk_held} {
  foreach net $::trunk_nets {
    $net clearSpecial
  }
}

# trunk guides from the route that held the clock range to the trunk layers
foreach entry $::trunk_guides {
  lassign $entry net guides
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach saved $guides {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
if {[info exists ::env(STLF_TRUNK_GUIDES)] && $::env(STLF_TRUNK_GUIDES)} {
  source $::env(STLF_ROOT)/flow/common/trunk_guides.tcl
  trunk_guides_tighten [lmap entry $::trunk_guides {lindex $entry 0}]
  # The columns were added for the top, whose router stopped with DRT-0218 on cut guides
  # whose pin squares did not touch. The slice was routed and signed off without them on
  # the eighth pass, and has not been routed with them, so it keeps that form.
  if {$::env(STLF_LEVEL) eq "top"} {
    trunk_guides_connect [lmap entry $::trunk_guides {lindex $entry 0}]
  }
}
foreach inst $::trunk_cells {
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
reserved_blockages_restore $::reserved_blockages
puts "product rules: [llength $::reserved_blockages] reserved track blockages restored"

# later incremental routes keep clock nets on the trunk layers
lassign [rules_trunk_layers] trunk_low trunk_high
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $trunk_low-$trunk_high
puts "trunks: guides of [llength $::trunk_guides] trunk nets restored"

# the guide file that detailed routing reads must hold the trunk guides too
write_guides $::env(RESULTS_DIR)/route.guide
