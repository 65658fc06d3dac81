# Timing of one mode at the slow corner on the placed database, with placement
# parasitics and ideal clocks, then cell counts, region utilization and the signals
# that cross the cut between the hub and S2.
set mode $::env(STLF_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $::env(STLF_SLICE_LIB)
read_db $::env(STLF_DB)
source $::env(STLF_ROOT)/flow/top/plan.tcl
read_sdc $::env(STLF_ROOT)/flow/sdc/stlf_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [file join $::env(STLF_REPORTS) place_$mode.txt]
set out [open $report w]
proc line {text} {
  puts $::out $text
  puts $text
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
line "mode $mode, corner SS, placement parasitics, ideal clocks"
line [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
line [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set out [open $report a]

# cells
set block [ord::get_db_block]
set counts {}
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master isSequential] && [string match ICG* $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind ni {macro tap}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
line "cells: [dict get $counts]"
line [format "standard cell area %.0f um2" $area]

# utilization of the regions: cell area over row area, by cell centre
proc region_utilization {name region} {
  lassign [lmap value $region {plan_dbu $value}] x0 y0 x1 y1
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [format "%s: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $name \
    [expr {$cell_area / $micron2}] [expr {$row_area / $micron2}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]]
}
line [region_utilization hub [plan_hub]]
line [region_utilization spine [plan_spine]]
set origins [plan_slice_origins]
lassign [plan_master_size $::plan_slice_master] slice_width slice_height
line [region_utilization "west strip" [list $::plan_margin [lindex [dict get $origins 1] 1] $::plan_west_strip [expr {$::plan_box_height - $::plan_margin}]]]

# Signals across the hub-to-S2 cut, the line x = u below the notch, split at the
# lower edge of S2, against the free M4 and M6 tracks that cross the line.
set cut [plan_dbu $::plan_arm]
set s2_bottom [plan_dbu [lindex [dict get $origins 2] 1]]
set crossing {spine 0 beside 0}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set west 0
  set east 0
  set low_east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$x < $cut} {
      incr west
    } elseif {$y < [plan_dbu $::plan_arm]} {
      incr east
      if {$y < $s2_bottom} {
        incr low_east
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x < $cut} {
      incr west
    } elseif {$y < [plan_dbu $::plan_arm]} {
      incr east
      if {$y < $s2_bottom} {
        incr low_east
      }
    }
  }
  if {$west && $east} {
    dict incr crossing [expr {$low_east == $east ? "spine" : "beside"}]
  }
}
proc free_tracks {layer_name y0 y1} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    for {set track 0} {$track < $count} {incr track} {
      set y [expr {$origin + $track * $step}]
      if {$y >= $y0 && $y < $y1} {
        incr tracks
      }
    }
  }
  set covered 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$wire xMin] <= $::cut && [$wire xMax] >= $::cut && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          set covered [expr {$covered + int(ceil(double([$wire yMax] - [$wire yMin]) / $step)) + 1}]
        }
      }
    }
  }
  return [expr {$tracks - $covered}]
}
set arm_top [plan_dbu [expr {$::plan_arm - $::plan_margin}]]
set margin [plan_dbu $::plan_margin]
foreach layer_name {M4 M6} {
  dict set tracks $layer_name [list [free_tracks $layer_name $margin $s2_bottom] [free_tracks $layer_name $s2_bottom $arm_top]]
}
line "hub-to-S2 cut at x = $::plan_arm um: [dict get $crossing spine] nets below S2, [dict get $crossing beside] nets reaching beside S2"
line "free tracks below S2: M4 [lindex [dict get $tracks M4] 0], M6 [lindex [dict get $tracks M6] 0]; beside S2: M4 [lindex [dict get $tracks M4] 1], M6 [lindex [dict get $tracks M6] 1]"
close $out
