# Detailed route of the nets that the hold stage split or rerouted, the rest of the
# layout staying as routed. Only the database is loaded, since the router alone
# takes about 35 GB at the top.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_grt.odb

# The router runs on six threads here. On fourteen, the seventh pass's ECO route went
# from 31 GB to 45 GB in its first stubborn tiles iteration, with four markers left,
# and was killed by the kernel (the machine has 47 GB).
set_thread_count 6
if {![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
