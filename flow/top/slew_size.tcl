# Slew repair on the routed layout.
#
# On the eighth pass the ECO's slew repair (repair_design on the extracted wires) put 294
# buffers on 358 nets, and setup went from -72.6 to -134.6 ps and the slew misses from
# 80 to 162 pins. The new nets had been routed on M2 to M5 only, because the ECO's global
# route ran with the reserved M7 track blockages in place (runs/ninth_pass.rst). The ECO
# now lifts them for that route, so buffers along a long wire are taken again, but only
# on the nets whose loads are over their limit.
#
# Every other driver of a pin over its limit is swapped for the strongest cell of the
# same function and threshold-voltage flavour that the flow may use, and the swap stays
# only where the worst slew on the net's loads falls. The net keeps its route apart from
# the access to the driver's pin.

# pins over their slew limit at any corner, from the report
proc slew_size_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the worst slew, in the libraries' unit, on the loads of an STA net at any corner
proc slew_size_worst {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach kind {slew_max_rise slew_max_fall} {
      set value [get_property $pin $kind]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc slew_size_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The stronger cells of a driver's family (the name before its drive strength) and
# flavour, strongest first, by the width of the cell. The resizer's table of equivalent
# cells is not read here: sta::find_equiv_cells stopped the session with a segmentation
# fault on this database.
proc slew_size_candidates {lib_cell} {
  set name [get_name $lib_cell]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+[pf0-9]*)_ASAP7_75t_(R|L|SL)$} $name -> family strength flavour]} {
    return {}
  }
  set own [[ord::get_db] findMaster $name]
  if {$own eq "NULL"} {
    return {}
  }
  set candidates [dict create]
  foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_$flavour"] {
    set other [get_name $cell]
    if {$other eq $name || [dict exists $candidates $other] || [slew_size_dont_use $other] ||
        ![regexp "^${family}x\[0-9\]+\[pf0-9\]*_ASAP7_75t_$flavour\$" $other]} {
      continue
    }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL" || [$master getWidth] <= [$own getWidth]} {
      continue
    }
    dict set candidates $other [list $cell [$master getWidth]]
  }
  set result {}
  foreach entry [lsort -integer -decreasing -index 1 [dict values $candidates]] {
    lappend result [lindex $entry 0]
  }
  return $result
}

# The swap is made in the database, whose callbacks update the timing graph, and the
# net keeps its extracted parasitics for the slews read here.
proc slew_size_swap {db_inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "slew size: no master $name"
  }
  if {![$db_inst swapMaster $master]} {
    error "slew size: [$db_inst getName] could not take $name"
  }
}

# The worst setup slack of the paths through an instance: at the drivers of its input
# nets, which a larger input load slows for every path through those nets.
proc slew_size_setup {inst} {
  set worst ""
  foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc slew_size_repair {{guard ""}} {
  set before [slew_size_violators]
  puts "slew size: [llength $before] pins over their limit"
  set drivers [dict create]
  foreach name $before {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew size: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [list $inst $net]
    }
  }
  set swapped 0
  set kept {}
  dict for {inst_name entry} $drivers {
    lassign $entry inst net
    set lib_cell [get_lib_cells -of_objects $inst]
    set original [get_name $lib_cell]
    set db_inst [sta::sta_to_db_inst $inst]
    set original_master [$db_inst getMaster]
    set worst [slew_size_worst $net]
    set setup_before [slew_size_setup $inst]
    set best ""
    foreach cell [slew_size_candidates $lib_cell] {
      slew_size_swap $db_inst [get_name $cell]
      set slew [slew_size_worst $net]
      # A stronger cell loads the stage before it, so it is taken only where setup through
      # it stays above the guard, or gets no worse.
      if {$guard ne "" && $setup_before ne ""} {
        set setup [slew_size_setup $inst]
        if {$setup ne "" && $setup < $guard && $setup < $setup_before} {
          continue
        }
      }
      if {$slew < $worst} {
        set worst $slew
        set best $cell
      }
    }
    if {$best eq ""} {
      $db_inst swapMaster $original_master
      lappend kept $inst_name
      continue
    }
    slew_size_swap $db_inst [get_name $best]
    incr swapped
    puts [format "slew size: %s %s -> %s, worst load slew %.1f ps" $inst_name $original [get_name $best] $worst]
  }
  set after [slew_size_violators]
  puts "slew size: [llength $before] pins over their limit on [dict size $drivers] drivers, $swapped drivers swapped, [llength $kept] without a stronger cell that helps; [llength $after] pins over their limit after"
  return $swapped
}

# The resizer's repair_design on the nets over their limit only: every other signal net
# is held by dont_touch while it runs.
proc slew_size_wires {} {
  set pins [slew_size_violators]
  set targets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set targets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [dict exists $targets [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "slew size: [llength $pins] pins over their limit on [dict size $targets] nets, the resizer repairs these nets only"
  repair_design -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "slew size: [llength [slew_size_violators]] pins over their limit after the resizer"
}

# Slice inputs are held to 60 ps, which the slice was closed at, against 320 ps on the
# top's own pins. A slice input still over it gets a buffer beside the pin, so that the
# long wire ends on the buffer's input, where setup at the pin keeps the guard and the
# buffer's delay (30 ps at SS taken).
proc slew_size_block_pins {guard} {
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    error "slew size: no BUFx6f_ASAP7_75t_SL in the libraries"
  }
  set count 0
  foreach name [slew_size_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup - 30.0 < $guard} {
      puts "slew size: left slice input $name, setup $setup ps"
      continue
    }
    hold_delay_insert $iterm $master $count slew_buffer
    incr count
    puts "slew size: buffer beside slice input $name, setup $setup ps before it"
  }
  return $count
}
