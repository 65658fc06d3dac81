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

# lower edge of the bank stack, centred in the core on the row grid
proc plan_stack_bottom {} {
  set core [[ord::get_db_block] getCoreArea]
  set row 0.27
  set core_bottom [plan_microns [$core yMin]]
  set spare [expr {[plan_microns [$core dy]] - $::bank_rows * [plan_bank_height]}]
  return [expr {$core_bottom + floor($spare / 2 / $row) * $row}]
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
