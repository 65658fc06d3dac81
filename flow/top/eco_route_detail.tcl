# Detailed route of the layout that the ECO stages changed. Only the database is loaded,
# since the router alone takes about 35 GB at the top.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_grt.odb

# The stage was meant to route only the nets that the ECO touched, the rest keeping its
# wires. On the eighth pass that form stopped in its third iteration with DRT-1231 ("Pin
# u_builder_spine.g_queue[0].u_queue.frag_data[248]$_DFF_P_/D does not have access
# point") on a net that no ECO stage had touched, whose register kept its cell and place
# from the routed layout, when the router's search and repair took it up again (pin
# access had reported no pin without an access point). On the seventh pass the same form
# grew from 31 to 45 GB on fourteen threads and was killed. So the router takes every
# signal net again from its global route guides, the same way as the flow's detailed
# route step, on the same fourteen threads (34 GB on the eighth pass's route step).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared for the detailed route"
if {![grt::have_routes]} {
  error "eco: the database holds no global routes"
}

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
