# Forward registers near their west pins. Global placement put port 3's output
# registers beside S3, 157 to 299 um from the core's west edge, and on the seventh pass
# its outputs missed their budget by 15.6 ps at SS while the registers' inputs had 390
# ps to spare. The registers of forwarded sector outputs that stand further east than
# the west column's width are moved west, with the inverters and buffers between each
# and its pin, into a band 40 um wide that ends at the column's east edge. Each keeps
# its height and the order of its distance from the edge, and the band holds the port's
# 1,400 cells at about a sixth of its rows.
#
# Moving every such register to the pins (eighth pass, first try) sent 580 long nets
# through the spine and the hub and left 58 setup misses down to -67 ps there after
# the global route's repair. Moving them onto the column's edge (second try) gave 93
# overflows in the global route, all within 10 um of it.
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
set band [plan_dbu 40.0]
set edge [expr {[$core xMin] + $reach}]
set chains {}
set outputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^fw[0-3]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set chain [forward_chain [$bterm getNet]]
  if {![llength $chain]} {
    error "forward registers: no register drives [$bterm getName]"
  }
  lappend chains $chain
}

set farthest $edge
foreach chain $chains {
  set farthest [expr {max($farthest, [lindex [[lindex $chain end] getLocation] 0])}]
}
set moved 0
set distance 0.0
foreach chain $chains {
  lassign [[lindex $chain end] getLocation] register_x register_y
  if {$register_x <= $edge} {
    continue
  }
  set x [expr {round($edge - $band + double($band) * ($register_x - $edge) / ($farthest - $edge))}]
  foreach inst $chain {
    lassign [$inst getLocation] old_x old_y
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set distance [expr {$distance + abs($old_x - $x)}]
    $inst setLocation $x $register_y
    incr moved
  }
}
puts [format "forward registers: %d outputs traced, %d cells moved west into %.1f to %.1f um, %.1f um on average" \
  $outputs $moved [plan_microns [expr {$edge - $band}]] [plan_microns $edge] \
  [expr {$moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0}]]
