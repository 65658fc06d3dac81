# Detailed route of the layout that the ECO stages changed. Only the database is loaded,
# since the router alone takes about 35 GB at the top.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_grt.odb

# Only the nets that the ECO touched lost their wires (flow/top/eco_route.tcl); the rest
# keep theirs, and the router takes the nets without wires from their guides.
#
# On the eighth pass this form stopped in its third iteration with DRT-1231 ("Pin
# u_builder_spine.g_queue[0].u_queue.frag_data[248]$_DFF_P_/D does not have access
# point") on a net that no ECO stage had touched. The stage that writes the database now
# also clears the nets of the cells beside each changed cell. Where the router still
# stops so, the pin's net is added to STLF_ECO_EXTRA_NETS, the session ends with an
# error, and the Makefile starts it again from the same database with that net cleared.
# On the ninth pass the second form of the ECO stopped so in the second iteration, 45
# minutes in, at u_intake.g_skid[0].value[56]'s D pin, a register in the hub that no
# changed cell stands beside. So the Makefile's last start (STLF_ECO_ROUTE_ALL = 1)
# clears the wires of every signal net, as the eighth pass's stage did, and the router
# takes them all from their guides on fourteen threads; that form has not stopped so.
set block [ord::get_db_block]
if {[info exists ::env(STLF_ECO_ROUTE_ALL)] && $::env(STLF_ECO_ROUTE_ALL)} {
  set all 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "eco: wires of all $all routed signal nets cleared for this start"
}
set extra_file $::env(STLF_ECO_EXTRA_NETS)
set extra {}
if {[file exists $extra_file]} {
  set channel [open $extra_file]
  set extra [split [string trim [read $channel]] "\n"]
  close $channel
}
set cleared 0
foreach name $extra {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name from $extra_file"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: wires of $cleared more nets cleared after a stop of the router; $unrouted nets to route"
if {![grt::have_routes]} {
  error "eco: the database holds no global routes"
}

if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5} message]} {
  set text $message
  set log $::env(STLF_ECO_ROUTE_LOG)
  if {[file exists $log]} {
    set channel [open $log]
    append text "\n" [read $channel]
    close $channel
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  set added {}
  foreach {match pin} $pins {
    set pin [string map {"\\" ""} $pin]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ "\\[" ] "\\]"} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: the router stopped at $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [lsearch -exact $extra [$net getName]] < 0} {
      lappend added [$net getName]
    }
  }
  if {[llength $added]} {
    set channel [open $extra_file a]
    puts $channel [join $added "\n"]
    close $channel
    puts "eco: the router stopped at a pin without access point; [llength $added] nets added to $extra_file for the next start"
  }
  error "eco: detailed route stopped: $message"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
