source $::env(STLF_ROOT)/flow/slice/plan.tcl
read_db $::env(STLF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# settings of the flow
foreach {name allowed} {MIN_ROUTING_LAYER {M1 M2 M3 M4 M5 M6} MAX_ROUTING_LAYER {M1 M2 M3 M4 M5 M6}
                        MIN_CLK_ROUTING_LAYER {M5 M6}} {
  if {[catch {plan_setting $name} value]} {
    miss $value
  } elseif {$value ni $allowed} {
    miss "$name is $value, allowed $allowed"
  }
}

# utilization at the start of placement, banks included
set area 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    break
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 50 || $utilization > 55} {
  miss [format "utilization %.1f%% lies outside 50%% to 55%%" $utilization]
}

# banks: columns, orientations, halos
set halo_x [plan_dbu [plan_setting MACRO_ROWS_HALO_X]]
set halo_y [plan_dbu [plan_setting MACRO_ROWS_HALO_Y]]
set banks [plan_banks]
for {set bank 0} {$bank < $::bank_count} {incr bank} {
  set inst [lindex $banks $bank]
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set wanted [expr {$bank < $::bank_rows ? "MY" : "R0"}]
  if {$orient ne $wanted} {
    miss "bank $bank ($name) is $orient, the plan wants $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "bank $bank is [$inst getPlacementStatus], not fixed"
  }
  set edge [expr {$bank < $::bank_rows ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  if {!$edge} {
    miss "bank $bank stands off its core edge at x [microns [$box xMin]]"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x &&
        [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      miss "row [$row getName] enters the halo of bank $bank"
    }
  }
}

# Global placement still lets cells overlap the halos, so only cells that are already
# fixed (taps and end caps) are held to them, and the rows show the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    if {[$box xMax] > [$bank_box xMin] - $halo_x && [$box xMin] < [$bank_box xMax] + $halo_x &&
        [$box yMax] > [$bank_box yMin] - $halo_y && [$box yMin] < [$bank_box yMax] + $halo_y} {
      miss "[$inst getName] stands in the halo of [$bank getName]"
    }
  }
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M8"} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side [expr {[string match fw_* $name] ? "west" : "south"}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box yMin] == [$die yMin]}]
      if {!$on_side} {
        miss "$name is not on the $side edge"
      }
      if {$layer ni {M4 M5}} {
        miss "$name is on $layer"
      }
    }
  }
}

# scan chains: traced from each scan input through SI and QN to its scan output
set chains [expr {[llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[[0-9]+\]$}]] - [plan_setting STLF_BLOCK_CHAINS]}]
set ring_chain [expr {$chains - 1}]
set limit [plan_setting STLF_SCAN_LIMIT]
source $::env(STLF_ROOT)/flow/common/scan_trace.tcl
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    miss "[$inst getName] is a $master outside every chain"
  }
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {scan_trace $block $chain} trace]} {
    miss "chain $chain: $trace"
    continue
  }
  lassign $trace flops domains last
  incr stitched [llength $flops]
  set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts "chain $chain: [llength $flops] flops, clocked by [join $domains {, }]"
  if {[llength $flops] > $limit} {
    miss "chain $chain holds [llength $flops] flops, more than $limit"
  }
  if {$domains ne [list $domain]} {
    miss "chain $chain is clocked by [join $domains {, }], not by $domain alone"
  }
  if {[regexp {u_sync[^.]*\.stage1} $last]} {
    miss "chain $chain ends on the first synchronizer stage $last"
  }
}
if {$stitched != $scan_flops} {
  miss "$stitched of $scan_flops scan flops are in a chain"
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: clean"
exit 0
