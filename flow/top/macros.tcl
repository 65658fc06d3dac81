source $::env(STLF_ROOT)/flow/top/plan.tcl

# Every slice is placed R0 on the 0.768 um grid. For the present outline a mirrored
# copy would need an offset that puts both its pin tracks (0.048 um) and its reserved
# tracks (0.256 um) on the top's, and no offset does.
set origins [plan_slice_origins]
dict for {number inst} [plan_slices] {
  place_macro -macro_name [$inst getName] -location [dict get $origins $number] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# descriptor macros, the low half mirrored so that both pin edges face the channel
set descriptor_origins [plan_descriptor_origins]
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::plan_descriptor_master} {
    continue
  }
  if {![regexp {u_macro_(lo|hi)$} [$inst getName] -> half]} {
    error "macros: [$inst getName] is neither u_macro_lo nor u_macro_hi"
  }
  set orientation [expr {$half eq "lo" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [dict get $descriptor_origins $half] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr found
}
if {$found != 2} {
  error "macros: found $found descriptor macros, expected 2"
}
