# The flow's route step ends with an antenna check of every net. At the top the check
# had not finished with the scan enable net (17,920 pins) 20 minutes after detailed
# routing ended, and the kit has no antenna rules for it to apply, so this step routes
# and writes the database without it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
