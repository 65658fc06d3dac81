# reserved tracks: the first track of the layer's grid and every fourth after it
set ::rules_track_step 4

# the slice keeps M6 free for the top and M7 free for the chip, the top keeps M7
proc rules_reserved_layers {} {
  if {$::env(STLF_LEVEL) eq "slice"} {
    return {M6 M7}
  }
  return {M7}
}

proc rules_padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc rules_apply_padding {} {
  set names [rules_padded_masters]
  if {![llength $names]} {
    error "product rules: no master with five or more signal pins found"
  }
  set_placement_padding -masters $names -left 1 -right 1
  puts "product rules: one site of padding on each side of [llength $names] masters"
}

# Reserved tracks are the first track of the platform's grid (0.016 um from the die
# origin on M6 and M7) and every fourth after it, so a level placed on a 0.256 um grid
# keeps them in line with the level above.
set ::rules_reserved {
  M6 {y 0.016 0.256}
  M7 {x 0.016 0.256}
}

proc rules_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# coordinates of the reserved tracks of a layer over the die, in database units
proc rules_reserved_tracks {layer_name} {
  lassign [dict get $::rules_reserved $layer_name] axis first pitch
  set die [[ord::get_db_block] getDieArea]
  set limit [expr {$axis eq "y" ? [$die yMax] : [$die xMax]}]
  set tracks {}
  for {set position [rules_dbu $first]} {$position <= $limit} {incr position [rules_dbu $pitch]} {
    lappend tracks $position
  }
  return $tracks
}

# Take the reserved tracks out of the grid and cover each with a routing blockage of
# wire width, so that neither the router nor the power grid's via stacks use them.
proc rules_reserve_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer_name [rules_reserved_layers] {
    lassign [dict get $::rules_reserved $layer_name] axis first pitch
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set along [expr {$axis eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    set cross [expr {$axis eq "y" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    lassign $along origin count step
    if {$origin != [rules_dbu $first] || $step * $::rules_track_step != [rules_dbu $pitch]} {
      error "product rules: the $layer_name grid ($origin, $step) does not match the reserved tracks"
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    set wide [rules_dbu $pitch]
    for {set skip 1} {$skip < $::rules_track_step} {incr skip} {
      set lines [expr {($count - $skip + $::rules_track_step - 1) / $::rules_track_step}]
      if {$axis eq "y"} {
        $grid addGridPatternY [expr {$origin + $skip * $step}] $lines $wide
      } else {
        $grid addGridPatternX [expr {$origin + $skip * $step}] $lines $wide
      }
    }
    if {$axis eq "y"} {
      $grid addGridPatternX {*}$cross
    } else {
      $grid addGridPatternY {*}$cross
    }

    set half [expr {[$layer getWidth] / 2}]
    set tracks [rules_reserved_tracks $layer_name]
    foreach position $tracks {
      if {$axis eq "y"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
    }
    puts "product rules: [llength $tracks] reserved $layer_name tracks taken out of the grid and blocked"
  }
}
