# A copy of the floorplan with one fault of each kind that check_floorplan.tcl looks
# for: a slice off the track grid, a rotated descriptor macro, two store pins on one
# spot of the south edge and a cell in the notch.
read_db $::env(STLF_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set slice [$block findInst u_slice2]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + round(0.1 * $micron)}] $y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

place_pin -pin_name st_valid -layer M5 -location {50.004 0.096} -pin_size {0.024 0.192}
place_pin -pin_name st_ready -layer M5 -location {50.004 0.096} -pin_size {0.024 0.192}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round(400 * $micron)}] [expr {round(250 * $micron)}]
    break
  }
}
write_db $::env(STLF_BROKEN)
