# Clock pin slew on the routed slice, read at TT on sign-off's own extraction of it (the
# session loads the typical corner alone; the stage changes no timing that it judges). A clock gate whose registers'
# clock pins read more than STLF_ECO_CLOCK_SLEW ps at TT gets a copy of itself on the
# same clock, enable and scan enable nets: its registers are halved along the longer
# side of their box, the copy takes the second half at its centre and the gate moves to
# the centre of the first. The copy's clock pin hangs on the gate's own clock net, after
# its delay buffers, so both halves keep their arrival. On the fifteenth pass two entry
# mask gates on 16 registers within 30 to 33 um read 63 and 71 ps at TT against
# sign-off's 60 ps, where the registers of other gates of that size read 53 ps or less.
#
# The changed cells are placed among locked ones, and only their nets and those of the
# cells beside them lose their wires; flow/top/eco_route_detail.tcl routes them in a
# session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
set rc $::env(STLF_ECO_RC)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(STLF_ROOT)/flow/common/final_rc.tcl
source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/fastroute.tcl
source $::env(STLF_ROOT)/flow/common/gate_direct_groups.tcl

if {$::env(CORNERS) ne "typical"} {
  error "gate split: the corner must be typical alone, got '$::env(CORNERS)'"
}
foreach file {TT.spef} {
  if {![file exists $rc/$file]} {
    error "gate split: no extraction $rc/$file"
  }
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
proc split_read_rc {rc} {
  read_spef -corner typical $rc/TT.spef
}
split_read_rc $rc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set limit $::env(STLF_ECO_CLOCK_SLEW)
set block [ord::get_db_block]

proc split_worst_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slew [split_worst_slew $inst]
  if {$slew > $limit} {
    lappend gates [list $inst $slew]
  }
}
puts "gate split: [llength $gates] gates with clock pin slew over $limit ps at TT"

set before [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [$inst getLocation]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set reserved_lifted [reserved_blockages_lift]
global_route -start_incremental
rules_apply_padding

# the next drive strength of the same cell, where the library has one that is not barred
proc split_stronger {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?([a-z]*)_ASAP7_75t_([A-Z]+)$} [$master getName] \
      -> stem drive fraction tail flavour]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    set name "${stem}x${next}${tail}_ASAP7_75t_$flavour"
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set other [[ord::get_db] findMaster $name]
    if {$other ne "NULL" && !$barred} {
      return $other
    }
  }
  return ""
}

set sized {}
foreach entry $gates {
  lassign $entry gate slew
  # The gate's enable net reaches one more enable pin and the moved gate: its driver
  # takes the next drive strength. On the fifteenth pass an AO21x1 drove four enable
  # pins of two split mask gates at 160 ps of slew and missed setup by 9.6 ps.
  set enable [[$gate findITerm ENA] getNet]
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[lsearch -exact $sized $driver] < 0} {
        set stronger [split_stronger [$driver getMaster]]
        if {$stronger ne ""} {
          puts "gate split: enable driver [$driver getName] [[$driver getMaster] getName] to [$stronger getName]"
          $driver setPlacementStatus PLACED
          $driver swapMaster $stronger
          lappend sized $driver
        }
      }
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [direct_halves $sinks] first second
  set name "[$gate getName]_half"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set net [odb::dbNet_create $block "[$gated_net getName]_half"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach sink $second {
    $sink disconnect
    $sink connect $net
  }
  lassign [direct_box $second] x0 y0 x1 y1
  $copy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $copy setPlacementStatus PLACED
  lassign [direct_box $first] x0 y0 x1 y1
  $gate setPlacementStatus PLACED
  $gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  puts [format "gate split: %s, %.1f ps at TT, %d registers kept and %d to %s" \
    [$gate getName] $slew [llength $first] [llength $second] $name]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of new and moved cells and of the cells beside them in their row
set touched [dict create]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne [$master getName] ||
      [dict get $before_place $name] ne [$inst getLocation]} {
    lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set own [dict size $touched]
foreach entry $changed {
  lassign $entry y x1 x2
  foreach cell [dict get $rows $y] {
    lassign $cell cx1 cx2 inst
    if {$cx2 < $x1 - $reach || $cx1 > $x2 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "gate split: [llength $changed] new or moved cells, $own nets of theirs and [expr {[dict size $touched] - $own}] of cells beside them to route again"

dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
reserved_blockages_restore $reserved_lifted

orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
