# Clock arrival at the top's port registers on the final layout, read on sign-off's own
# extraction. The specification holds every register on a path from an input or to an
# output within 5% of the period of the mean arrival at those registers, at every
# corner (45.45 ps at 1.1 GHz). The tree is balanced by region means at its own stage,
# on the placement estimate; on the routed layout a leaf can come in late or early
# against the mean of the port registers alone.
#
# For each register of the clock STLF_PORT_SKEW_CLOCK more than STLF_PORT_SKEW_TARGET ps
# from that mean at SS, the cells of its clock path, from the leaf buffer up to
# STLF_PORT_SKEW_LEVELS cells back, take a faster flavour of the same footprint where
# the register is late and a slower one where it is early. A swap stays where the
# register comes nearer the mean while no port register ends farther from it than the
# farthest did, at SS, the farthest at FF stays within the target or no farther, and the
# block keeps its setup margin and hold guard (or gets no worse where it was under
# them). The swaps keep every pin where it was, so the layout needs a new GDS only.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl

set ::clock_tree_built 1
foreach file {SS.spef FF.spef} {
  if {![file exists $rc/$file]} {
    error "port skew: no extraction $rc/$file"
  }
}
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $rc/$file
}
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $rc/$file
}
set_propagated_clock [all_clocks]

# margins in the libraries' unit, ps
set ::clock_name $::env(STLF_PORT_SKEW_CLOCK)
set target $::env(STLF_PORT_SKEW_TARGET)
set levels $::env(STLF_PORT_SKEW_LEVELS)
set setup_margin $::env(STLF_ECO_SETUP_MARGIN)
set hold_guard $::env(STLF_ECO_HOLD_GUARD)
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "port skew: setup %.1f ps, hold %.1f ps on entry" $setup_before $hold_before]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# register clock pins of the clock by instance name; hardened blocks and memories are
# timed by their Liberty and have no tree of the top's
set ::clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $::clock_name} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict set ::clock_pins [[$iterm getInst] getName] $pin
}

# port registers: those at the end of a path from an input, or at the start of a path
# to an output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ::port_regs [dict create]
proc port_reg_add {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return
  }
  set name [[$iterm getInst] getName]
  if {[dict exists $::clock_pins $name]} {
    dict set ::port_regs $name [dict get $::clock_pins $name]
  }
}
# (OpenROAD's timer has no all_fanout: its search commands take the ports' pins, with
# every level, not through disabled arcs or constants, so that case analysis holds)
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend inputs [sta::get_port_pin $port]
  }
}
foreach pin [sta::find_fanout_pins $inputs 1 1 0 0 0 0] {
  port_reg_add $pin
}
set outputs [lmap port [all_outputs] {sta::get_port_pin $port}]
foreach pin [sta::find_fanin_pins $outputs 1 1 0 0 0 0] {
  port_reg_add $pin
}
if {![dict size $::port_regs]} {
  error "port skew: no port register of $::clock_name"
}
set ::pins [dict values $::port_regs]

# distance of each register from the mean: the late arrival is the slow corner's and the
# early one the fast corner's in this session of two corners. The list runs from the
# farthest register down.
proc port_spread {property} {
  set arrivals [lmap pin $::pins {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set distances {}
  foreach pin $::pins arrival $arrivals {
    lappend distances [list $pin [expr {$arrival - $mean}] [expr {abs($arrival - $mean)}]]
  }
  return [list $mean [lsort -real -decreasing -index 2 $distances]]
}
proc port_farthest {property} {
  lassign [port_spread $property] mean distances
  return [lindex $distances 0 2]
}
proc port_report {label} {
  lassign [port_spread arrival_max_rise] mean distances
  lassign [lindex $distances 0] pin worst
  lassign [port_spread arrival_min_rise] fast_mean fast_distances
  lassign [lindex $fast_distances 0] fast_pin fast_worst
  puts [format "port skew: %s, %d port registers of %s, SS mean %.1f ps, farthest %+.1f ps at %s; FF mean %.1f ps, farthest %+.1f ps at %s" \
    $label [llength $::pins] $::clock_name $mean $worst [get_full_name $pin] $fast_mean $fast_worst [get_full_name $fast_pin]]
  set over 0
  foreach entry $distances {
    if {[lindex $entry 2] > $::target} {
      incr over
    }
  }
  puts [format "port skew: %s, %d port registers more than %.1f ps from the mean at SS" $label $over $::target]
}
set ::target $target
port_report "on entry"

# other flavours of the same footprint, nearest first
proc port_flavours {master later} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> stem flavour]} {
    return {}
  }
  set order [expr {$later ? {SL L R} : {R L SL}}]
  set others {}
  foreach candidate [lrange $order [expr {[lsearch -exact $order $flavour] + 1}] end] {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$candidate]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] &&
        [$other getHeight] == [$master getHeight]} {
      lappend others $other
    }
  }
  return $others
}

# cells of the clock path ahead of a register clock pin, nearest first
proc port_clock_cells {iterm levels} {
  set cells {}
  set net [$iterm getNet]
  while {[llength $cells] < $levels && $net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      break
    }
    lappend cells $driver
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" &&
          [[$other getNet] getSigType] eq "CLOCK"} {
        set input $other
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Each round takes the farthest register over the target that no swap has helped yet.
# A swap stays where that register comes nearer the mean, the farthest register at SS
# comes no farther, the farthest at FF stays within the target or no farther, and the
# block keeps its setup margin and hold guard.
set swapped 0
set left {}
for {set round 0} {$round < 500} {incr round} {
  lassign [port_spread arrival_max_rise] mean distances
  set worst [lindex $distances 0 2]
  set fast_worst [port_farthest arrival_min_rise]
  set pick ""
  foreach entry $distances {
    lassign $entry pin distance size
    if {$size <= $target} {
      break
    }
    if {[lsearch -exact $left [get_full_name $pin]] < 0} {
      set pick $entry
      break
    }
  }
  if {$pick eq ""} {
    break
  }
  lassign $pick pin distance size
  set name [get_full_name $pin]
  set later [expr {$distance < 0}]
  set setup_now [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_now [expr {[sta::worst_slack_cmd min] * 1e12}]
  set kept ""
  foreach inst [port_clock_cells [sta::sta_to_db_pin $pin] $levels] {
    set master [$inst getMaster]
    foreach other [port_flavours $master $later] {
      $inst swapMaster $other
      lassign [port_spread arrival_max_rise] new_mean new_distances
      set new_distance [expr {[get_property $pin arrival_max_rise] - $new_mean}]
      set new_worst [lindex $new_distances 0 2]
      set new_fast_worst [port_farthest arrival_min_rise]
      set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
      set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {abs($new_distance) < $size - 0.05 && $new_worst <= $worst &&
          $new_fast_worst <= max($fast_worst, $target) &&
          $setup >= min($setup_now, $setup_margin) && $hold >= min($hold_now, $hold_guard)} {
        set kept [list $inst $master $other $new_distance $new_worst $setup $hold]
        break
      }
      $inst swapMaster $master
    }
    if {$kept ne ""} {
      break
    }
  }
  if {$kept eq ""} {
    puts [format "port skew: %s left at %+.1f ps, no swap on its clock path helps" $name $distance]
    lappend left $name
    continue
  }
  lassign $kept inst master other new_distance new_worst setup hold
  incr swapped
  puts [format "port skew: %s %s to %s for %s, %+.1f to %+.1f ps, farthest %.1f ps, setup %.1f ps, hold %.1f ps" \
    [$inst getName] [$master getName] [$other getName] $name $distance $new_distance $new_worst $setup $hold]
}

# every swap keeps its footprint and no cell is added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "port skew: $name was added, which the routing does not hold"
  }
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "port skew: $name changed its footprint from [$old getName] to [$master getName]"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "port skew: the cell count changed"
}
puts "port skew: $swapped clock cells swapped"
port_report "after the swaps"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
