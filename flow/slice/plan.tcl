# The eight banks stand in two columns of four between the west and east core edges.
# Banks 0 to 3 fill the west column from the bottom, placed MY, and banks 4 to 7 the
# east column, placed R0, so that the pin edges face the logic between the columns.
set ::bank_master fakeregfile_32x46
set ::bank_count 8
set ::bank_rows 4

# a setting of the slice flow, as config.mk exports it
proc plan_setting {name} {
  set file [open $::env(STLF_ROOT)/flow/slice/config.mk]
  set text [read $file]
  close $file
  if {![regexp "\nexport $name \\??= (\[^\n\]+)" $text -> value]} {
    error "plan: flow/slice/config.mk sets no $name"
  }
  return [string trim $value]
}

proc plan_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_bank_height {} {
  return [plan_microns [[[ord::get_db] findMaster $::bank_master] getHeight]]
}

proc plan_bank_width {} {
  return [plan_microns [[[ord::get_db] findMaster $::bank_master] getWidth]]
}

# Lower edge of the bank stack, on the row grid near the centre of the core. The bank
# pins stand 0.096 um apart, so the edge must also sit on the M4 track grid, or no
# track passes through a pin and every pin is reached by a via from M5, which the
# detailed router could not clear at the pin edges.
proc plan_stack_bottom {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set spare [expr {[$core dy] - $::bank_rows * [plan_dbu [plan_bank_height]]}]
  set centre [expr {[$core yMin] + $spare / 2}]

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  if {$grid eq "NULL"} {
    error "floorplan: no M4 track grid"
  }
  lassign [$grid getGridPatternY 0] origin count step
  set pin_offset [plan_bank_pin_offset]

  set best ""
  for {set y [$core yMin]} {$y <= [$core yMin] + $spare} {incr y $row_height} {
    if {($y + $pin_offset - $origin) % $step != 0} {
      continue
    }
    if {$best eq "" || abs($y - $centre) < abs($best - $centre)} {
      set best $y
    }
  }
  if {$best eq ""} {
    error "floorplan: no row edge puts the bank pins on M4 tracks"
  }
  return [plan_microns $best]
}

# height of the first signal pin's centre above the bank's lower edge, in dbu
proc plan_bank_pin_offset {} {
  set master [[ord::get_db] findMaster $::bank_master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  error "floorplan: $::bank_master has no signal pin"
}

# bank instances in bank order, found by master and numbered by their generate index
proc plan_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} {
      continue
    }
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> number]} {
      error "floorplan: no bank number in [$inst getName]"
    }
    lappend banks [list $number $inst]
  }
  if {[llength $banks] != $::bank_count} {
    error "floorplan: found [llength $banks] banks, expected $::bank_count"
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}
