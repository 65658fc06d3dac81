source $::env(STLF_ROOT)/flow/common/product_rules.tcl
source $::env(STLF_ROOT)/flow/slice/plan.tcl
read_db $::env(STLF_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set area_unit [expr {double($micron) * $micron}]

# cell area as placed: flops become scan flops, listed cells carry their padding
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set padded [rules_padded_masters]
set site_width [[$scan getSite] getWidth]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $area_unit}]
    incr macros
    continue
  }
  incr cells
  if {[string match DFFHQN* [$master getName]]} {
    set master $scan
    incr flops
  }
  set width [$master getWidth]
  if {[$master getName] in $padded} {
    incr width [expr {2 * $site_width}]
  }
  set cell_area [expr {$cell_area + $width * [$master getHeight] / $area_unit}]
}

set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The core is about 128 um wide, so the slices' L at the top stays small, and its
# height follows from the area. It must still hold the bank stack with a row halo at
# each end, and the south edge its 1,126 pins at two M5 tracks each (108 um).
set row 0.27
set margin 1.08
set bank_height 16.8
set halo_y [plan_setting MACRO_ROWS_HALO_Y]
set core_width 128.0
set core_height [expr {ceil($core_area / $core_width / $row) * $row}]
set stack_height [expr {4 * $bank_height + 2 * $halo_y}]
if {$core_height < $stack_height} {
  error "outline: core height $core_height um is below the bank stack ($stack_height um)"
}

# die sides 0.032 um over a multiple of 0.256 um, core on the site and row grid
proc on_track_grid {length} {
  return [expr {ceil(($length - 0.032) / 0.256) * 0.256 + 0.032}]
}
set die_width [on_track_grid [expr {$core_width + 2 * $margin}]]
set die_height [on_track_grid [expr {$core_height + 2 * $margin}]]
set core_x1 [expr {floor(($die_width - $margin) / 0.054) * 0.054}]
set core_y1 [expr {$margin + floor(($die_height - 2 * $margin) / $row) * $row}]

puts [format "cells %d, flops %d, macros %d" $cells $flops $macros]
puts [format "cell area with scan flops and padding %.0f um2, banks %.0f um2" $cell_area $macro_area]
puts [format "core at 52%%: %.0f um2, height %.2f um, width %.2f um" $core_area $core_height $core_width]
puts [format "export DIE_AREA ?= 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA ?= %.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
puts [format "utilization of that core %.1f%%" [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $margin) * ($core_y1 - $margin))}]]
