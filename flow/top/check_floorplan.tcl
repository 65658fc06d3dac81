source $::env(STLF_ROOT)/flow/common/product_rules.tcl

if {![file exists $::env(STLF_DB)]} {
  error "check: no database $::env(STLF_DB)"
}
read_db $::env(STLF_DB)
source $::env(STLF_ROOT)/flow/top/plan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set checked 0

proc fail {message} {
  lappend ::failures $message
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# L outline
# Tcl cannot read the points of the die polygon from odb, so they are taken from a DEF.
set def_file [file join $::env(STLF_REPORTS) check_floorplan_top.def]
write_def $def_file
set def [open $def_file]
set die_line ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> die_line]} {
    break
  }
}
close $def
file delete $def_file
set micron [$block getDbUnitsPerMicron]
set corners [lmap {x y} [regsub -all {[()]} $die_line " "] {list [expr {double($x) / $micron}] [expr {double($y) / $micron}]}]
set width $::plan_box_width
set height $::plan_box_height
set arm $::plan_arm
set wanted [list {0.0 0.0} [list $width 0.0] [list $width $arm] [list $arm $arm] [list $arm $height] [list 0.0 $height]]
set matched [expr {[llength $corners] == 6}]
foreach corner $wanted {
  set hit 0
  foreach point $corners {
    if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} {
      set hit 1
    }
  }
  set matched [expr {$matched && $hit}]
}
if {!$matched} {
  fail "outline: die corners are $corners, expected the L $wanted"
}
if {![near [expr {2 * $width}] [expr {3 * $height}]]} {
  fail "outline: the box is $width by $height um, not 3:2"
}
lassign [plan_master_size $::plan_slice_master] slice_width slice_height
if {$::plan_west_strip + $slice_width > $arm - $::plan_margin} {
  fail "outline: a slice and its west strip ([expr {$::plan_west_strip + $slice_width}] um) do not fit the column ($arm um)"
}
proc in_notch {box} {
  lassign [plan_notch] x0 y0 x1 y1
  return [expr {[plan_microns [$box xMax]] > $x0 + 0.001 && [plan_microns [$box yMax]] > $y0 + 0.001}]
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "outline: row [$row getName] reaches into the notch"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    fail "outline: [$inst getName] is placed in the notch"
  }
}
incr checked

# macros: R0 or mirrored, on their planned places
set origins [plan_slice_origins]
dict for {number inst} [plan_slices] {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY}} {
    fail "macros: slice $number ([$inst getName]) is placed $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: slice $number is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  lassign [dict get $origins $number] planned_x planned_y
  if {![near [plan_microns $x] $planned_x] || ![near [plan_microns $y] $planned_y]} {
    fail "macros: slice $number at ([plan_microns $x], [plan_microns $y]), planned ($planned_x, $planned_y)"
  }
}
set descriptors 0
lassign [plan_hub] hub_x0 hub_y0 hub_x1 hub_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::plan_descriptor_master} {
    continue
  }
  incr descriptors
  if {[$inst getOrient] ni {R0 MX MY}} {
    fail "macros: [$inst getName] is placed [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[plan_microns [$box xMin]] < $hub_x0 || [plan_microns [$box xMax]] > $hub_x1 ||
      [plan_microns [$box yMin]] < $hub_y0 || [plan_microns [$box yMax]] > $hub_y1} {
    fail "macros: [$inst getName] lies outside the hub"
  }
}
if {$descriptors != 2} {
  fail "macros: $descriptors descriptor macros, expected 2"
}
incr checked

# Slices on the track grid. A slice's own tracks are the platform's, counted from its
# die origin, so each must land on a track of the top, and each reserved track on a
# reserved track of the top.
proc first_track {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set origin ""
  set step ""
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] start count pattern_step
    if {$origin eq "" || $start < $origin} {
      set origin $start
    }
    if {$step eq "" || $pattern_step < $step} {
      set step $pattern_step
    }
  }
  return [list [plan_microns $origin] [plan_microns $step] $horizontal]
}

set platform_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
dict for {number inst} [plan_slices] {
  lassign [$inst getLocation] x y
  set x [plan_microns $x]
  set y [plan_microns $y]
  set orientation [$inst getOrient]
  dict for {layer_name local} $platform_tracks {
    lassign $local offset pitch
    lassign [first_track $layer_name] top_origin top_step horizontal
    set reserved [dict exists $::rules_reserved $layer_name]
    if {$reserved} {
      lassign [dict get $::rules_reserved $layer_name] axis top_origin reserved_pitch
      set top_step $pitch
    }
    set flipped [expr {($horizontal && $orientation eq "MX") || (!$horizontal && $orientation eq "MY")}]
    set base [expr {$horizontal ? $y : $x}]
    set size [expr {$horizontal ? $slice_height : $slice_width}]
    set track [expr {$flipped ? $base + $size - $offset : $base + $offset}]
    set steps [expr {($track - $top_origin) / $top_step}]
    if {abs($steps - round($steps)) > 0.001} {
      fail "tracks: slice $number $layer_name track at $track um is off the top's $layer_name grid"
      continue
    }
    if {$reserved} {
      set groups [expr {($track - $top_origin) / $reserved_pitch}]
      if {abs($groups - round($groups)) > 0.001} {
        fail "tracks: slice $number reserved $layer_name track at $track um is not a reserved track of the top"
      }
    }
  }
}
incr checked

# gaps between neighbouring slices, and between S1 and S2 if they face each other
proc slice_box {number} {
  set box [[dict get [plan_slices] $number] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {plan_microns $value}]
}
lassign [slice_box 0] s0_x0 s0_y0 s0_x1 s0_y1
lassign [slice_box 1] s1_x0 s1_y0 s1_x1 s1_y1
lassign [slice_box 2] s2_x0 s2_y0 s2_x1 s2_y1
lassign [slice_box 3] s3_x0 s3_y0 s3_x1 s3_y1
set gaps [list S0-S1 [expr {$s0_y0 - $s1_y1}] S2-S3 [expr {$s3_x0 - $s2_x1}]]
if {$s1_y0 < $s2_y1} {
  lappend gaps S1-S2 [expr {$s2_x0 - $s1_x1}]
}
foreach {name gap} $gaps {
  if {$gap < 0 || $gap > 12.0} {
    fail "gaps: $name gap is $gap um, allowed 0 to 12"
  }
}
incr checked

# pins by interface and edge: {pattern face low high}, face west is x = 0, south is
# y = 0, notch_west is x = u above the notch corner, notch_south is y = u east of it
set corner_span 25.0
set pin_rules [list \
  {^st_} west $hub_y0 $hub_y1 \
  {^fw[23]_} west $hub_y0 $hub_y1 \
  {^fw1_} west $s1_y0 $s1_y1 \
  {^fw0_} west $s0_y0 $s0_y1 \
  {^(ld[01]_|dr_)} south $hub_x0 $hub_x1 \
  {^ld2_} south $s2_x0 $s2_x1 \
  {^ld3_} south $s3_x0 $s3_x1 \
  {^ring_in} notch_west $s0_y0 $s0_y1 \
  {^ring_out} notch_south $s3_x1 $::plan_box_width \
  {^(clk|rst_n|ring_clk|ring_rst_n|scan_)} corner $::plan_arm [expr {$::plan_arm + $corner_span}]]
set pins 0
set spots [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern face low high} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule [list $face $low $high]
      break
    }
  }
  if {$rule eq ""} {
    fail "pins: $name belongs to no interface"
    continue
  }
  lassign $rule face low high
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pins: $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer_name [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set spot [list $layer_name [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
  if {[dict exists $spots $spot]} {
    fail "pins: $name and [dict get $spots $spot] stand on one spot of $layer_name"
  }
  dict set spots $spot $name
  set x0 [plan_microns [$box xMin]]
  set y0 [plan_microns [$box yMin]]
  set x1 [plan_microns [$box xMax]]
  set y1 [plan_microns [$box yMax]]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set on_west_column_face [expr {[near $x1 $::plan_arm] && $y > $::plan_arm}]
  set on_arm_face [expr {[near $y1 $::plan_arm] && $x > $::plan_arm}]
  switch -- $face {
    west {set ok [expr {[near $x0 0] && $y >= $low && $y <= $high}]}
    south {set ok [expr {[near $y0 0] && $x >= $low && $x <= $high}]}
    notch_west {set ok [expr {$on_west_column_face && $y >= $low && $y <= $high}]}
    notch_south {set ok [expr {$on_arm_face && $x >= $low && $x <= $high}]}
    corner {
      set ok [expr {($on_west_column_face && $y <= $high) || ($on_arm_face && $x <= $high)}]
    }
  }
  if {!$ok} {
    fail "pins: $name at ($x, $y) is not on its $face span $low to $high"
  }
  incr pins
}
incr checked

set report [file join $::env(STLF_REPORTS) check_floorplan_top.txt]
set out [open $report w]
puts $out "database $::env(STLF_DB)"
puts $out "$checked check groups, $pins pins, [llength $failures] failures"
foreach message $failures {
  puts $out $message
}
close $out
foreach message [lrange $failures 0 40] {
  puts "check: $message"
}
if {[llength $failures]} {
  error "check: [llength $failures] floorplan failures, see $report"
}
puts "check: floorplan of the top holds ($checked groups, $pins pins)"
