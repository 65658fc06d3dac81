read_db $::env(STLF_DB)

# bank 0 turned to R0, so its pins face the west edge, and fw_valid moved to the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] placed R0"
  }
}
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm fw_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 20000 [expr {[$die yMax] - 192}] 20024 [$die yMax]
puts "fault: fw_valid moved to the north edge"
write_db $::env(STLF_FAULTS)/floorplan.odb
