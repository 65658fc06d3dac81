# One corner a session: with several loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(STLF_VIEW_STAGE)] ? $::env(STLF_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, got '$corner'"
}
set views $::env(STLF_VIEWS)
file mkdir $views

# write_timing_model would count an input driver into every arc, so the constraints
# are read without one
set ::stlf_views 1
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/stlf_slice_func.sdc

# The constraints set the data inputs' slew to the 60 ps that the top delivers, and the
# views are characterized at it, since their setup and hold constraints are single
# values that ignore the slew. The limit goes into each view as the inputs'
# max_transition.
set boundary_slew 60

# Views from a stage before routing, which let the top start early, rest on
# global-route parasitics.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min

# mean clock arrival at the registers from each clock pin, which the top's tree
# allows for when it drives the slice clock pins
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl
set latency [open $views/stlf_slice_latency_$corner.tcl w]
foreach clock {clk ring_clk} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lindex [balance_trace [[$inst findITerm CLK] getNet]] 2] ne $clock} {
      continue
    }
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "views: no register clocked by $clock"
  }
  puts $latency [format "set ::slice_latency(%s) %.1f" $clock [expr {$sum / $count}]]
}
close $latency
write_timing_model -library_name stlf_slice_$corner $views/stlf_slice_$corner.lib

# slew limit on every input pin and bus but the clocks and the tied node number
set lib_file $views/stlf_slice_$corner.lib
set channel [open $lib_file]
set text [read $channel]
close $channel
set lines {}
set group ""
set limited 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(pin|bus)\("([^"\[]+)} $line -> kind name]} {
    set group $name
  }
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $group ni {clk ring_clk node_id}} {
    lappend lines "${indent}max_transition : $boundary_slew;"
    incr limited
  }
}
if {!$limited} {
  error "views: no input pin found in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views: $views/stlf_slice_$corner.lib"

# netlist, parasitics and layout go with the slow corner's session
if {$corner eq "slow" && $stage eq "6_final"} {
  write_verilog $views/stlf_slice.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/stlf_slice.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/stlf_slice.gds
}
