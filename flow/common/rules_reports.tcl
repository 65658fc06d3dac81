source $::env(STLF_ROOT)/flow/common/product_rules.tcl

# Each report returns its misses as a list of lines and raises an error when it cannot
# judge the database, which the runner counts as a failure.

# trunk layers: M5 and M6 in the slice, M6 and M7 at the top
proc rules_trunk_layers {} {
  if {$::env(STLF_LEVEL) eq "slice"} {
    return {M5 M6}
  }
  return {M6 M7}
}

proc layer_order {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# shapes of a block via or tech via placed at a point, as {layer xmin ymin xmax ymax}
proc via_shapes {via x y {origin_x 0} {origin_y 0}} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list [$layer getName] \
      [expr {$x + [$box xMin] - $origin_x}] [expr {$y + [$box yMin] - $origin_y}] \
      [expr {$x + [$box xMax] - $origin_x}] [expr {$y + [$box yMax] - $origin_y}]]
  }
  return $shapes
}

# routed shapes of a signal net, via pads included unless vias is 0
proc wire_shapes {net {vias 1}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        if {!$vias} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        lappend shapes {*}[via_shapes $via [$shape xMin] [$shape yMin] [$bbox xMin] [$bbox yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# special wires of a net, via pads included
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        lappend shapes {*}[via_shapes $via $x $y]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# every shape that the level itself puts on a layer: wires, power grid and pins
proc own_shapes {layer_name} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    foreach shape [concat [special_shapes $net] [wire_shapes $net]] {
      if {[lindex $shape 0] eq $layer_name} {
        lappend found [list [$net getName] {*}[lrange $shape 1 end]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend found [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# Shapes must keep the layer's spacing from a wire on any reserved track, and the
# track grid must no longer offer those tracks.
proc report_reserved_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set misses {}
  foreach layer_name [rules_reserved_layers] {
    lassign [dict get $::rules_reserved $layer_name] axis first pitch
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set first [rules_dbu $first]
    set pitch [rules_dbu $pitch]

    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "reserved tracks: $layer_name has no track grid"
    }
    set horizontal [expr {$axis eq "y"}]
    set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $patterns} {incr index} {
      lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count step
      for {set line 0} {$line < $count} {incr line} {
        set position [expr {$origin + $line * $step}]
        if {($position - $first) % $pitch == 0} {
          lappend misses "$layer_name grid still holds the reserved track at [expr {$position / 1000.0}] um"
          break
        }
      }
    }

    set shapes [own_shapes $layer_name]
    foreach shape $shapes {
      lassign $shape owner x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      set keep [expr {$half + [$layer findV55Spacing [expr {max($width, [$layer getWidth])}] $length]}]
      lassign [expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}] low high
      set track [expr {$first + int(floor(double($low - $first + $keep) / $pitch)) * $pitch}]
      if {$track < $high + $keep && $track > $low - $keep} {
        lappend misses [format "%s shape of %s at (%.3f %.3f) (%.3f %.3f) within %.3f um of the reserved track at %.3f" \
          $layer_name $owner [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] \
          [expr {$keep / 1000.0}] [expr {$track / 1000.0}]]
      }
    }
    puts "reserved tracks: $layer_name, [llength [rules_reserved_tracks $layer_name]] tracks, [llength $shapes] own shapes checked"
  }
  return $misses
}

# A listed cell keeps one empty site on each side in its row. Fill and decap cells,
# which come after routing, do not count as neighbours.
proc report_padding {} {
  set block [ord::get_db_block]
  set listed [rules_padded_masters]
  if {![llength $listed]} {
    error "padding: no master has five or more signal pins"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "padding: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [expr {[$master getName] in $listed}]]
    incr count
  }
  set misses {}
  set checked 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x1 x2 name padded
      if {!$padded} {
        continue
      }
      incr checked
      if {$index > 0 && [lindex $cells $index-1 1] > $x1 - $site} {
        lappend misses "$name has [lindex $cells $index-1 2] within one site on its left"
      }
      if {$index + 1 < [llength $cells] && [lindex $cells $index+1 0] < $x2 + $site} {
        lappend misses "$name has [lindex $cells $index+1 2] within one site on its right"
      }
    }
  }
  puts "padding: [llength $listed] listed masters, $checked of $count placed cells listed"
  return $misses
}

# the clock network from the clock ports, through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach name {clk ring_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set sinks 0
    set stages {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stages [$output getNet]
          }
        }
      } else {
        incr sinks
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      }
    }
    dict set nets [$net getName] [list $net $sinks]
    lappend pending {*}$stages
  }
  return $nets
}

# Trunk nets drive only tree buffers. Their routed segments, or their global-route
# guides before detailed routing, must lie on the trunk layers. Vias down to pins
# are not segments, and neither is a guide of a single routing cell, which holds
# only the via stack to a pin. A routed wire below the trunk layers that lies
# within the access reach of one of the net's cell pins joins that pin to its via
# stack and is not counted either.
set ::rules_pin_reach 0.5

proc report_trunks {} {
  set lowest [tcl::mathfunc::min {*}[lmap name [rules_trunk_layers] {layer_order $name}]]
  set reach [rules_dbu $::rules_pin_reach]
  set trunks 0
  set access 0
  set misses {}
  dict for {name entry} [clock_nets] {
    lassign $entry net sinks
    if {$sinks > 0} {
      continue
    }
    incr trunks
    if {[$net getWire] ne "NULL"} {
      set pins {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
      foreach shape [wire_shapes $net 0] {
        lassign $shape layer x1 y1 x2 y2
        if {[layer_order $layer] >= $lowest} {
          continue
        }
        set near 0
        foreach pin $pins {
          lassign $pin px1 py1 px2 py2
          if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
            set near 1
            break
          }
        }
        if {$near} {
          incr access
        } else {
          lappend misses [format "%s segment of %s on %s from (%.3f %.3f) to (%.3f %.3f)" \
            trunk $name $layer [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
        }
      }
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "trunks: $name is neither routed nor globally routed"
    }
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set span [expr {max([$box dx], [$box dy]) > min([$box dx], [$box dy])}]
      if {[layer_order $layer] < $lowest && $span && ![$guide isJumper]} {
        lappend misses "trunk guide of $name on $layer at ([expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}])"
      }
    }
  }
  if {!$trunks} {
    error "trunks: no clock net drives only tree buffers, so no tree has been built"
  }
  puts "trunks: $trunks trunk nets on [join [rules_trunk_layers] { and }], $access pin access wires below them"
  return $misses
}

# Threshold-voltage mix and utilization of the final layout. Tap, fill and decap
# cells are not counted. SLVT may be at most 28% of the cells.
proc report_cells {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set micron [$block getDbUnitsPerMicron]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {!$cells} {
    error "cells: no standard cell in the layout"
  }
  set core 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core [expr {$core + double([$box dx]) * [$box dy] / $micron / $micron}]
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "cells: %d standard cells, %d SLVT (%.1f%%, at most 28%%)" $cells $slvt $share]
  puts [format "cells: utilization %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" [expr {100.0 * $area / $core}] $area $core]
  set misses {}
  if {$share > 28.0} {
    lappend misses [format "SLVT share %.1f%% over 28%%" $share]
  }
  return $misses
}

# Blockages of the reserved tracks, lifted for a global route: the router counts them
# against the tracks left beside them (a third of M7 at the top). Returns them as
# {layer xmin ymin xmax ymax} for reserved_blockages_restore.
proc reserved_blockages_lift {} {
  set lifted {}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name [rules_reserved_layers] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[lindex [dict get $::rules_reserved $layer_name] 0] eq "y"}]
    set tracks [dict create]
    foreach position [rules_reserved_tracks $layer_name] {
      dict set tracks $position 1
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {$horizontal} {
        set along [list [$box xMin] [$box xMax]]
        set span [list [$die xMin] [$die xMax]]
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set along [list [$box yMin] [$box yMax]]
        set span [list [$die yMin] [$die yMax]]
        set low [$box xMin]
        set high [$box xMax]
      }
      if {$along eq $span && $high - $low == 2 * $half && [dict exists $tracks [expr {$low + $half}]]} {
        lappend lifted [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  return $lifted
}

proc reserved_blockages_restore {lifted} {
  set block [ord::get_db_block]
  foreach entry $lifted {
    odb::dbObstruction_create $block {*}$entry
  }
}
