# remove the blockages that kept the top's straps off the slices
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stlf_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M5 M6 M7 M8} && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $slice_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 4 * [llength $slice_boxes]} {
  error "pdn: removed $removed slice blockages, expected [expr {4 * [llength $slice_boxes]}]"
}

source $::env(STLF_ROOT)/flow/top/slice_keepouts.tcl
