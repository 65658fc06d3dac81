source $::env(STLF_ROOT)/flow/slice/plan.tcl

set core [[ord::get_db_block] getCoreArea]
set west [plan_microns [$core xMin]]
set east [expr {[plan_microns [$core xMax]] - [plan_bank_width]}]
set bottom [plan_stack_bottom]

# Banks abut within a column, and each column stands on its core edge, so the only
# channel is the logic between the pin edges.
set banks [plan_banks]
for {set bank 0} {$bank < $::bank_count} {incr bank} {
  set row [expr {$bank % $::bank_rows}]
  set y [expr {$bottom + $row * [plan_bank_height]}]
  set inst [lindex $banks $bank]
  if {$bank < $::bank_rows} {
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}
