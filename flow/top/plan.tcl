# Slices sit on a 0.768 um grid from the die origin. It is a multiple of the reserved
# track period (0.256 um on M6 and M7) and of the M4 and M5 pitch (0.048 um), so the
# slice's pins and reserved tracks fall on the top's tracks in R0.
set ::plan_grid 0.768
set ::plan_margin 1.08
set ::plan_west_strip 6.144
set ::plan_column_channel 10.0
set ::plan_corner_channel 12.0
set ::plan_arm_channel 10.0
set ::plan_slice_master stlf_slice
set ::plan_descriptor_master fakeram7_128x64

# The box is the die's bounding box, and the column and arm width is a third of its width.
set ::plan_box_width [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::plan_box_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::plan_arm [expr {$::plan_box_width / 3}]

proc plan_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_snap_down {microns} {
  return [expr {floor($microns / $::plan_grid + 1e-9) * $::plan_grid}]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "plan: no master $name"
  }
  return [list [plan_microns [$master getWidth]] [plan_microns [$master getHeight]]]
}

# Lower-left corners of S0 to S3: S0 at the top of the west column, S1 below it, S2 and
# S3 along the notch edge of the south arm. S2 stands within a plain channel's width of
# S1's east edge, and S3 within one of S2, so the rows left over lie east of S3. The
# 10 um between S0 and S1 hold the via stacks of S0's south pins. Slices stay inside
# the core, whose edges lie on the row grid (0.27 um).
proc plan_slice_origins {} {
  lassign [plan_master_size $::plan_slice_master] width height
  set core [[ord::get_db_block] getCoreArea]
  set core_bottom [plan_microns [$core yMin]]
  set top [plan_microns [$core yMax]]
  set arm_top [expr {$core_bottom + floor(($::plan_arm - $::plan_margin - $core_bottom) / 0.27) * 0.27}]
  set s0_y [plan_snap_down [expr {$top - $height}]]
  set s1_y [plan_snap_down [expr {$s0_y - $::plan_column_channel - $height}]]
  set arm_y [plan_snap_down [expr {$arm_top - $height}]]
  set s2_x [plan_snap_down [expr {$::plan_west_strip + $width + $::plan_corner_channel}]]
  set s3_x [plan_snap_down [expr {$s2_x + $width + $::plan_arm_channel}]]
  return [list \
    0 [list $::plan_west_strip $s0_y] \
    1 [list $::plan_west_strip $s1_y] \
    2 [list $s2_x $arm_y] \
    3 [list $s3_x $arm_y]]
}

# slice instances by slice number, the first number in the instance name
proc plan_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::plan_slice_master} {
      continue
    }
    if {![regexp {([0-9]+)} [$inst getName] -> number]} {
      error "plan: no slice number in [$inst getName]"
    }
    dict set slices $number $inst
  }
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
    error "plan: found slices [dict keys $slices], expected 0 to 3"
  }
  return $slices
}

# hub and spine as {x0 y0 x1 y1} in microns
proc plan_hub {} {
  set origins [plan_slice_origins]
  return [list $::plan_margin $::plan_margin $::plan_arm [lindex [dict get $origins 1] 1]]
}

proc plan_spine {} {
  set origins [plan_slice_origins]
  return [list $::plan_arm $::plan_margin [expr {$::plan_box_width - $::plan_margin}] [lindex [dict get $origins 2] 1]]
}

# The descriptor macros stand side by side in the upper half of the hub, the low half
# mirrored, so that their pin edges face each other across a 16 um channel. They keep
# clear of the spine's entry below S2, where stacked at the hub's east end they
# blocked M1 to M4 over most of the cut (about 7,000 of its 9,877 overflow at global
# route), and stay 22 um below S1's pin edge. Origins lie on the site grid and the M4
# tracks (0.432 um across, 2.16 um up with the rows).
proc plan_descriptor_origins {} {
  lassign [plan_master_size $::plan_descriptor_master] width height
  set spine_top [lindex [dict get [plan_slice_origins] 2] 1]
  set y [expr {ceil(($spine_top + 6.0) / 2.16) * 2.16}]
  set low_x [expr {floor(0.2 * $::plan_arm / 0.432) * 0.432}]
  set high_x [expr {$low_x + ceil(($width + 16.0) / 0.432) * 0.432}]
  return [list lo [list $low_x $y] hi [list $high_x $y]]
}

# notch as {x0 y0 x1 y1}
proc plan_notch {} {
  return [list $::plan_arm $::plan_arm $::plan_box_width $::plan_box_height]
}
