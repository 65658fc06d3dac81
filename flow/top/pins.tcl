source $::env(STLF_ROOT)/flow/top/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# bus bits in ascending order, single pins as they are
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend bits [list 0 $name]
      } elseif {[regexp [format {^%s\[([0-9]+)\]$} $pattern] $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
  }
  return $names
}

# Ports of one slice interface follow the order of the slice's own pins along its edge,
# so that the wires between them do not cross. Bits with no slice pin (ldk_addr[6:5])
# go first.
proc slice_order {names prefix slice_prefix axis} {
  set master [[ord::get_db] findMaster $::plan_slice_master]
  set ranked {}
  foreach name $names {
    set slice_name [regsub "^$prefix" $name $slice_prefix]
    set mterm [$master findMTerm $slice_name]
    set rank -1
    if {$mterm ne "NULL"} {
      set box [$mterm getBBox]
      set rank [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
    }
    lappend ranked [list $rank $name]
  }
  return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [plan_microns $origin] [plan_microns $step]]
}

# Pins are spread evenly over a span and take the listed layers in turn, each snapped
# to its own tracks, so neighbours on one layer stand at least two tracks apart. Faces:
# west and south are the die edges x = at and y = at, notch_west and notch_south the
# notch edges x = at and y = at with the block on their west and south side. The
# placer's -force_to_die_boundary knows only the bounding box, so each pin is put
# inside its face by hand.
proc place_pin_row {names layers face at low high} {
  set step [expr {($high - $low) / [llength $names]}]
  foreach layer_name $layers {
    lassign [track_grid $layer_name] first pitch
    if {$step * [llength $layers] < 2 * $pitch - 1e-6} {
      error "pins: [llength $names] pins on $layers need more than the [expr {$high - $low}] um from $low to $high"
    }
  }
  set length 0.192
  set inward [dict get {west 1 south 1 notch_west -1 notch_south -1} $face]
  set depth [expr {$at + $inward * $length / 2}]
  set position [expr {$low + $step / 2}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [track_grid $layer_name] first pitch
    set width [plan_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set track [expr {$first + round(($position - $first) / $pitch) * $pitch}]
    if {$face in {west notch_west}} {
      place_pin -pin_name $name -layer $layer_name -location [list $depth $track] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $track $depth] -pin_size [list $width $length]
    }
    set position [expr {$position + $step}]
    incr index
  }
  return [llength $names]
}

set origins [plan_slice_origins]
lassign [plan_master_size $::plan_slice_master] slice_width slice_height
lassign [plan_hub] hub_x0 hub_y0 hub_x1 hub_y1
set placed 0

# west edge beside the hub, from the south: fw3_ off the spine, fw2_ from S2, then the store intake
set forward3 [slice_order [port_bits fw3_valid fw3_err fw3_tag fw3_hit fw3_data] fw3_ fw_ y]
set forward2 [slice_order [port_bits fw2_valid fw2_err fw2_tag fw2_hit fw2_data] fw2_ fw_ y]
set store [port_bits st_valid st_ready st_last st_size st_count st_attr st_age st_commit st_squash st_squash_age \
  st_written st_written_age st_done st_squash_done st_stride st_addr st_data]
set west_hub [concat $forward3 $forward2 $store]
incr placed [place_pin_row $west_hub {M4 M6} west 0 $hub_y0 [expr {$hub_y1 - 1.0}]]

# west edge beside S1 and S0
foreach slice {1 0} {
  set y [lindex [dict get $origins $slice] 1]
  set forward [slice_order [port_bits fw${slice}_valid fw${slice}_err fw${slice}_tag fw${slice}_hit fw${slice}_data] fw${slice}_ fw_ y]
  incr placed [place_pin_row $forward M4 west 0 $y [expr {$y + $slice_height}]]
}

# south edge under the hub: ld0_, ld1_, then the drain
set south_hub {}
foreach port {0 1} {
  lappend south_hub {*}[slice_order [port_bits ld${port}_valid ld${port}_ready ld${port}_tag ld${port}_age ld${port}_addr ld${port}_data] ld${port}_ ld_ x]
}
lappend south_hub {*}[port_bits dr_valid dr_ready dr_ack dr_err dr_attr dr_addr dr_mask dr_data]
set south_hub_end [expr {min($hub_x1, [lindex [dict get $origins 2] 0]) - 0.5}]
incr placed [place_pin_row $south_hub M5 south 0 $hub_x0 $south_hub_end]

# south edge under S2 and S3
foreach slice {2 3} {
  set x [lindex [dict get $origins $slice] 0]
  set load [slice_order [port_bits ld${slice}_valid ld${slice}_ready ld${slice}_tag ld${slice}_age ld${slice}_addr ld${slice}_data] ld${slice}_ ld_ x]
  incr placed [place_pin_row $load M5 south 0 $x [expr {$x + $slice_width}]]
}

# Notch inner edge. Clocks, resets and scan stand on the west-column face next to the
# inner corner, above the strip beside S1, since the arm's face there lies on S2.
# ring_in is beside S0, and ring_out east of S3, where the arm has rows. The clocks
# use M6, the trunk layer.
set corner [expr {$::plan_arm + 0.5}]
incr placed [place_pin_row {clk ring_clk} M6 notch_west $::plan_arm $corner [expr {$corner + 1.0}]]
set control [concat [port_bits rst_n ring_rst_n scan_en] [port_bits scan_in] [port_bits scan_out]]
incr placed [place_pin_row $control {M4 M6} notch_west $::plan_arm [expr {$corner + 1.0}] [expr {$corner + 24.0}]]

set s0_top [expr {[lindex [dict get $origins 0] 1] + $slice_height}]
incr placed [place_pin_row [port_bits ring_in] M4 notch_west $::plan_arm [expr {$s0_top - 20.0}] $s0_top]
set s3_east [expr {[lindex [dict get $origins 3] 0] + $slice_width}]
incr placed [place_pin_row [port_bits ring_out] M5 notch_south $::plan_arm [expr {$s3_east + 4.0}] [expr {$s3_east + 24.0}]]

if {$placed != [llength [$block getBTerms]]} {
  error "pins: placed $placed of [llength [$block getBTerms]] ports"
}
puts "pins: $placed ports placed"
