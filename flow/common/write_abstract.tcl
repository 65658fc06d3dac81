source $::env(STLF_ROOT)/flow/common/rules_reports.tcl

# the database given, or the most advanced of the level, final, placed or floorplanned
foreach stage {6_final 3_6_place_repair_timing 3_place 2_floorplan} {
  set source $::env(STLF_RESULTS)/$stage.odb
  if {[file exists $source]} {
    break
  }
}
if {[info exists ::env(STLF_ABSTRACT_DB)]} {
  set source $::env(STLF_ABSTRACT_DB)
}
if {![file exists $source]} {
  error "abstract: no floorplanned database in $::env(STLF_RESULTS)"
}
read_db $source
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::micron}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

set path $::env(STLF_ABSTRACT)
file mkdir [file dirname $path]
set lef [open $path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

# pins as placed, supplies with their M8 straps
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string map {POWER POWER GROUND GROUND CLOCK CLOCK} [$bterm getSigType]]
  if {$name in {clk ring_clk}} {
    set use CLOCK
  }
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  if {$use in {POWER GROUND}} {
    puts $lef "    SHAPE ABUTMENT ;"
  }
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# The layers below the reserved one are the slice's own. On M6 only the reserved
# tracks stay open, and M7 is blocked only where the supply stacks stand. The
# obstructions count as wires of minimum width, so a wire on a reserved track may
# pass at minimum spacing.
#
# The top's own flow reads a second abstract, whose M5 and M6 go to a keep-out file
# that the top turns into routing blockages. The global router widens macro
# obstructions by the wide-metal spacing, copies those of M6 onto its top layer M7
# and halves M6 over those of M5, so as OBS they left the top no M6 or M7 over a
# slice. The detailed router takes no design rule width from a blockage, hence one
# wire-wide strip on each M6 track that is not reserved. The hand-off abstract keeps
# every obstruction.
set keepout_layers {}
if {[info exists ::env(STLF_ABSTRACT_KEEPOUT)] && $::env(STLF_ABSTRACT_KEEPOUT)} {
  set keepout_layers {M5 M6}
  set keepout_path [file rootname $path].keepout
  set keepout [open $keepout_path w]
}

puts $lef "  OBS"
# M4 and M5 stop short of the west and south edges, where the signal pins stand
set full [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clear [expr {round(0.24 * $micron)}]
foreach layer_name {M1 M2 M3 M4 M5} {
  set box $full
  if {$layer_name eq "M4"} {
    lset box 0 [expr {[$die xMin] + $clear}]
  } elseif {$layer_name eq "M5"} {
    lset box 1 [expr {[$die yMin] + $clear}]
  }
  if {$layer_name in $keepout_layers} {
    puts $keepout "$layer_name [lrange [rect $box] 1 4]"
  } else {
    puts $lef "    LAYER $layer_name ;\n      [rect $box]"
  }
}
foreach layer_name [rules_reserved_layers] {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  if {$layer_name eq "M6" && "M6" in $keepout_layers} {
    set pitch [$layer getPitch]
    foreach track [rules_reserved_tracks M6] {
      for {set step 1} {$step < $::rules_track_step} {incr step} {
        set center [expr {$track + $step * $pitch}]
        if {$center + $width / 2 <= [$die yMax]} {
          set box [list [$die xMin] [expr {$center - $width / 2}] [$die xMax] [expr {$center + $width / 2}]]
          puts $keepout "M6 [lrange [rect $box] 1 4]"
        }
      }
    }
  } elseif {$layer_name eq "M6"} {
    puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [um $width] ;"
    set keep [expr {$width / 2 + [$layer getSpacing]}]
    set low [$die yMin]
    foreach track [rules_reserved_tracks M6] {
      if {$track - $keep > $low} {
        puts $lef "      [rect [list [$die xMin] $low [$die xMax] [expr {$track - $keep}]]]"
      }
      set low [expr {$track + $keep}]
    }
    if {$low < [$die yMax]} {
      puts $lef "      [rect [list [$die xMin] $low [$die xMax] [$die yMax]]]"
    }
  } else {
    puts $lef "    LAYER $layer_name DESIGNRULEWIDTH [um $width] ;"
    foreach shape [own_shapes $layer_name] {
      puts $lef "      [rect [lrange $shape 1 end]]"
    }
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "abstract: $path from [file tail $source]"
if {[llength $keepout_layers]} {
  close $keepout
  puts "abstract: keep-outs of [join $keepout_layers " and "] in $keepout_path"
}
