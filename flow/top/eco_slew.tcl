# Second ECO round on the routed layout of the first (flow variant eco1): repeaters on
# the nets whose loads are over their slew limit, read on sign-off's own extraction of
# that layout, buffers beside slice inputs over theirs, and hold buffers on paths out of
# a slice. Only the nets of the new cells and of the cells beside them lose their wires;
# the rest of the routing stays.
#
# On the tenth pass the first round read its slews on the flow's extraction, which gives
# long wires about twice sign-off's resistance (99 pins over the limit against sign-off's
# 28 on the ninth pass's layout), and the resizer's repair_design, which buffers by the
# placement estimate of a net, left the worst nets as they were: S3's forward chain nets
# such as net29205, 118 um between its pins but routed over 324 um around the channel
# between S2 and S3, read 0.505 ns at their load in sign-off. Here each such net gets
# repeaters along the line from its driver to its loads, one where the routed wire is
# under 280 um and two above, so that each new net spans a part of the old one.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(STLF_ECO_BASE)
set rc $::env(STLF_ECO_RC)
read_db $base/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl
source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl
source $::env(STLF_ROOT)/flow/common/repair_reach.tcl
source $::env(STLF_ROOT)/flow/top/hold_delay.tcl
source $::env(STLF_ROOT)/flow/top/slew_size.tcl

# Sign-off's extraction of the base layout, one file a corner, over a placement estimate
# that the new nets take (and without which the global route's estimate at the end stops
# with EST-0005). The constraints come after the wires, for the port budgets' reference
# register (flow/top/eco_route.tcl).
set ::clock_tree_built 1
estimate_parasitics -placement
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $rc/$file]} {
    error "eco slew: no extraction $rc/$file"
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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guard $::env(STLF_ECO_SETUP_GUARD)

# The global route follows the edits from here, as in the first round: the reserved M7
# track blockages are lifted for it (flow/top/eco_route.tcl). Started after the edits, it
# left the new nets without routes (EST-0005 at the estimate below).
set reserved_lifted [reserved_blockages_lift]
global_route -start_incremental

# the nets over their limit and their routed lengths, read before any edit
set pins [slew_size_violators]
puts "eco slew: [llength $pins] pins over their slew limit on sign-off's extraction"
set targets [dict create]
set block_pins {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco slew: pin $name of the slew report not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    # a top-level port
    puts "eco slew: left port $name"
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins $name
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco slew: left clock net [$net getName] at $name"
    continue
  }
  dict set targets [$net getName] $net
}

proc eco_slew_length {net} {
  set length 0
  foreach shape [wire_shapes $net 0] {
    lassign $shape layer x1 y1 x2 y2
    incr length [expr {max($x2 - $x1, $y2 - $y1)}]
  }
  return $length
}

# a buffer of the driver's flavour, from the strongest that the flow may use
proc eco_slew_master {driver_master} {
  set flavour R
  regexp {_ASAP7_75t_(R|L|SL)$} [$driver_master getName] -> flavour
  foreach size {12f 10 8} {
    set name BUFx${size}_ASAP7_75t_$flavour
    if {![slew_size_dont_use $name] && [[ord::get_db] findMaster $name] ne "NULL"} {
      return [[ord::get_db] findMaster $name]
    }
  }
  error "eco slew: no buffer of flavour $flavour"
}

# Hold on paths out of a slice. The top's view of a slice reads hold at FF on its output
# paths better than flat timing does: on the tenth and eleventh passes three landing
# registers of S2's drain, fed from S2's drd_data registers and clocked 61.7 ps after
# them, read -1.5 ps flat where the top's view read +12.2 ps. So endpoints of paths
# that start in a slice get hold buffers up to STLF_ECO_SLICE_OUT_HOLD_MARGIN ps in the
# top's view, where setup keeps the guard (flow/top/hold_delay.tcl). The paths are read
# before any edit: read after the repeaters, a path's properties stopped the session
# with an assertion in the timer's vertex table.
set out_margin $::env(STLF_ECO_SLICE_OUT_HOLD_MARGIN)
# Every path figure is read before the setup slacks, whose search frees the paths.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$out_margin - 0.01}] -sort_by_slack] {
  lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
set found {}
foreach entry $ends {
  lassign $entry start_pin end hold
  set start [sta::sta_to_db_pin $start_pin]
  if {$start eq "" || $start eq "NULL" || ![[[$start getInst] getMaster] isBlock]} {
    continue
  }
  lappend found [list [get_full_name $end] $hold [get_property $end slack_max] \
    [sta::sta_to_db_pin $end] [[$start getInst] getName]]
}
set made {}
set index 0
dict for {name net} $targets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    puts "eco slew: left $name (driver or loads at a port)"
    continue
  }
  set length [eco_slew_length $net]
  set count [expr {$length < 280 * $dbu ? 1 : 2}]
  lassign [[$driver getInst] getLocation] dx dy
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  set master [eco_slew_master [[$driver getInst] getMaster]]
  # the buffer nearest the loads first: it takes every load; each one before it drives
  # the next
  set feed $loads
  for {set k $count} {$k >= 1} {incr k -1} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {int($dx + $f * ($cx - $dx))}]
    set y [expr {int($dy + $f * ($cy - $dy))}]
    set inst_name "eco_slew_$index"
    while {[$block findInst $inst_name] ne "NULL" || [$block findNet "${inst_name}_net"] ne "NULL"} {
      append inst_name "_"
    }
    incr index
    set inst [odb::dbInst_create $block $master $inst_name]
    set out [odb::dbNet_create $block "${inst_name}_net"]
    foreach iterm $feed {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend made $inst
    set feed [list [$inst findITerm A]]
  }
  puts [format "eco slew: %s, %d loads, routed %.1f um: %d %s" $name [llength $loads] \
    [expr {$length / double($dbu)}] $count [$master getName]]
}

# Slice inputs over their 60 ps limit get a buffer beside the pin (flow/top/slew_size.tcl),
# where setup at the pin allows it.
set beside 0
foreach name $block_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup - 30.0 < $guard} {
    puts "eco slew: left slice input $name, setup $setup ps"
    continue
  }
  lappend made [hold_delay_insert $iterm [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] $beside eco_slew_pin]
  incr beside
  puts "eco slew: buffer beside slice input $name, setup $setup ps before it"
}
puts "eco slew: [llength $made] cells made, $beside of them beside slice inputs"

set out_buffers 0
foreach entry $found {
  lassign $entry name hold setup iterm slice
  set choice {}
  if {$setup ne "" && $iterm ne "" && $iterm ne "NULL"} {
    set choice [hold_delay_choice $hold $setup $out_margin $guard]
  }
  if {![llength $choice]} {
    puts [format "eco slew: left %s from %s, hold %.1f ps, setup %s ps" $name $slice $hold $setup]
    continue
  }
  foreach kind $choice {
    lappend made [hold_delay_insert $iterm [[ord::get_db] findMaster $kind] $out_buffers eco_hold_out]
    incr out_buffers
  }
  puts [format "eco slew: %s from %s, hold %.1f ps, setup %.1f ps: %s" $name $slice $hold $setup $choice]
}
puts "eco slew: [llength $found] endpoints of paths out of a slice under $out_margin ps of hold at FF, $out_buffers hold buffers"
# The third round on the second's final layout finds few pins or none: with
# STLF_ECO_NONE_OK = 1 the layout then goes on unchanged.
set none_ok [expr {[info exists ::env(STLF_ECO_NONE_OK)] && $::env(STLF_ECO_NONE_OK)}]
if {![llength $made] && !$none_ok} {
  error "eco slew: nothing to repair"
}

# only the new cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $made $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
rules_apply_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $made {
  lassign [$inst getLocation] x y
  puts [format "eco slew: %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the nets of the new cells, of the cells that abut them in their row, and of any wire on
# the lower layers over them lose their wires
set touched [dict create]
set boxes {}
foreach inst $made {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {$dbu / 2}]
set neighbours 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [lsearch -exact $made $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach made_box $boxes {
    lassign $made_box x1 y1 x2 y2
    if {[$box yMin] == $y1 && [$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer sx1 sy1 sx2 sy2
    if {$layer ni {M1 V1 M2 V2}} {
      continue
    }
    set hit 0
    foreach made_box $boxes {
      lassign $made_box x1 y1 x2 y2
      if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      incr over
      break
    }
  }
}
puts "eco slew: $neighbours nets of cells beside the new ones and $over nets with wires over them to route again"

# the global router takes a net again only when its pins change
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
reserved_blockages_restore $reserved_lifted
puts "eco slew: [dict size $touched] nets to route again"

# the new nets' slews on their global routes, in the flow's estimate
estimate_parasitics -global_routing
set over {}
dict for {name net} $touched {
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    error "eco slew: net $name not found by the timer"
  }
  set slew [slew_size_worst $sta_net]
  lappend over [list $name $slew]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 29] {
  puts [format "eco slew:   %s %.1f ps at a load on its global route" {*}$entry]
}
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
