# Forward registers beside their west pins. Global placement put port 2's and port 3's
# output registers near their slices in the south arm, 140 um and 280 um from the
# pins, and on the seventh pass the outputs of port 3 missed their budget by 15.6 ps
# at SS while the registers' inputs had 390 ps to spare. Each register of a forwarded
# sector output, with the inverters and buffers between it and its pin, is moved to
# the core edge at its pin's height, and the legalizer spreads them there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc forward_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    lappend chain $driver
    if {[regexp {^(SDF|DFF)} $master]} {
      return $chain
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set moved 0
set distance 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^fw[0-3]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set chain [forward_chain [$bterm getNet]]
  if {![llength $chain]} {
    error "forward registers: no register drives [$bterm getName]"
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach inst $chain {
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($old_x - [$core xMin]) + abs($old_y - $y)}]
    $inst setLocation [$core xMin] $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {!$moved} {
  error "forward registers: no forwarded sector output found"
}
puts [format "forward registers: %d cells moved to the west core edge, %.1f um on average" \
  $moved [expr {$distance / $moved / [$block getDbUnitsPerMicron]}]]
