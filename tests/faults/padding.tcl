source $::env(STLF_ROOT)/flow/common/product_rules.tcl
read_db $::env(STLF_DB)

# move a listed cell against its right neighbour
set block [ord::get_db_block]
set listed [rules_padded_masters]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    set inst [lindex $left 2]
    if {[[$inst getMaster] getName] in $listed && [[lindex $right 2] getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {[lindex $right 0] - ([lindex $left 1] - [lindex $left 0])}] $y
      puts "fault: [$inst getName] now abuts [[lindex $right 2] getName]"
      write_db $::env(STLF_FAULTS)/padding.odb
      exit 0
    }
  }
}
error "fault: no listed cell with a movable right neighbour"
