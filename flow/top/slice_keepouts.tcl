# M5 and M6 keep-outs of each slice as routing blockages, from the file that the
# slice's abstract comes with
set path [file rootname $::env(STLF_SLICE_LEF)].keepout
if {![file exists $path]} {
  error "slice keep-outs: $path not found"
}
set stream [open $path]
set keepouts [split [string trim [read $stream]] "\n"]
close $stream

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set created 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "stlf_slice"} {
    continue
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "slice keep-outs: [$inst getName] is placed $orient"
  }
  foreach keepout $keepouts {
    lassign $keepout layer_name x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    incr created
  }
}
if {!$created} {
  error "slice keep-outs: no stlf_slice instance"
}
puts "slice keep-outs: $created routing blockages from [file tail $path]"
