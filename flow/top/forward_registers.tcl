# Forward registers near their west pins. Global placement put port 3's output
# registers beside S3, 157 to 299 um from the core's west edge, and on the seventh pass
# its outputs missed their budget by 15.6 ps at SS while the registers' inputs had 390
# ps to spare. A register of a forwarded sector output that stands further east than
# the west column's width is moved, with the inverters and buffers between it and its
# pin, to the column's east edge at its own height. Moving every such register to the
# pins (eighth pass, first try) sent 580 long nets through the spine and the hub and
# left 58 setup misses down to -67 ps there after the global route's repair.
set block [ord::get_db_block]
set core [$block getCoreArea]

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

source $::env(STLF_ROOT)/flow/top/plan.tcl
set reach [plan_dbu $::plan_arm]
set moved 0
set outputs 0
set distance 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^fw[0-3]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set chain [forward_chain [$bterm getNet]]
  if {![llength $chain]} {
    error "forward registers: no register drives [$bterm getName]"
  }
  set register [lindex $chain end]
  lassign [$register getLocation] register_x register_y
  if {$register_x <= [$core xMin] + $reach} {
    continue
  }
  foreach inst $chain {
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + abs($old_x - [$core xMin] - $reach)}]
    $inst setLocation [expr {[$core xMin] + $reach}] $register_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts [format "forward registers: %d outputs traced, %d cells moved west to %.1f um, %.1f um on average" \
  $outputs $moved [plan_microns [expr {[$core xMin] + $reach}]] \
  [expr {$moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0}]]
