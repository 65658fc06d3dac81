# One corner a run, as for the slice's views: with several loaded, every model
# would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STLF_VIEWS_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a run, got '$corner'"
}
set design $::env(DESIGN_NAME)
set views $::env(STLF_VIEWS)

# without the input driver, which write_timing_model would count into every arc
set ::stlf_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(STLF_VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
foreach clock {clk ring_clk} {
  puts [format "views: %s mean register clock arrival %.1f ps at %s" $clock [mean_clock_arrival $clock] $corner]
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"
