source $::env(STLF_ROOT)/flow/common/product_rules.tcl
rules_reserve_tracks
source $::env(STLF_ROOT)/flow/common/scan_swap.tcl
source $::env(STLF_ROOT)/flow/top/plan.tcl

# The die is a rectilinear polygon, so rows, tap cells and pins already keep out of the
# notch. The global router still grids the bounding box, so the notch is also blocked
# for placement and on every metal layer, to keep wires and straps out of it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [lmap value [plan_notch] {plan_dbu $value}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}
puts "floorplan: notch $x0 $y0 $x1 $y1 blocked"
