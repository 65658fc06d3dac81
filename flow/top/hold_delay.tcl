# Hold delay at the endpoints that the resizer's hold repair leaves below its margin.
#
# On the eighth pass the resizer's hold repair on the routed layout stopped at -17.3 ps
# at FF on load port 3's data registers (ld3_data[207] and others), although their setup
# slack at SS was +157.9 ps: the registers are clocked about 80 ps after the mean
# register arrival at FF, against which the inputs' minimum delay of 0 counts, and the
# resizer put no further buffer on these paths unless told to allow setup misses. With
# that allowed, it mended every hold miss but took setup to -44.9 ps elsewhere.
#
# So each endpoint still under the margin gets hold buffers just before its pin: the
# smallest hold buffer whose delay at FF covers what the margin needs, or a chain of
# HB4xp67 where one is not enough, and only where its setup slack at SS keeps the guard
# after the buffers' delay there. Where no choice keeps the guard for the full margin,
# the same choice is made for a hold slack of +1 ps instead. Endpoints that fail both are
# listed and left.
#
# The delays taken for each buffer are the kit's table values at FF for a 1.44 fF load
# and a 20 ps input slew, rounded down (13, 20, 27 and 35 ps for HB1 to HB4), and at SS
# the eighth pass's measured HB4xp67 delay on the ld3_data paths (114.9 to 125.9 ps,
# against a table value of 84.6 ps) scaled to each buffer, rounded up (50, 75, 100 and
# 130 ps). The slacks are measured again after each pass.

# The resizer's insert_buffer stops with a segmentation fault in its naming of the new
# instance on this flat netlist (odb::dbBlock::makeNewInstName), so the buffer is made
# in the database: it takes the load pin from its net and drives it on a new net.
proc hold_delay_insert {iterm master index {prefix hold_delay}} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set name "${prefix}_$index"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    append name "_"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $iterm connect $out
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# the buffers for one endpoint: a list of masters, empty when none keeps the guard
proc hold_delay_choice {hold setup margin guard} {
  set kinds {{HB1xp67_ASAP7_75t_R 13.0 50.0} {HB2xp67_ASAP7_75t_R 20.0 75.0}
    {HB3xp67_ASAP7_75t_R 27.0 100.0} {HB4xp67_ASAP7_75t_R 35.0 130.0}}
  foreach target [list $margin 1.0] {
    set need [expr {$target - $hold}]
    if {$need <= 0} {
      continue
    }
    foreach kind $kinds {
      lassign $kind name ff ss
      if {$ff >= $need && $setup - $ss >= $guard} {
        return [list $name]
      }
    }
    lassign [lindex $kinds end] name ff ss
    set count [expr {int(ceil($need / $ff))}]
    if {$count > 1 && $setup - $count * $ss >= $guard} {
      return [lrepeat $count $name]
    }
  }
  return {}
}

proc hold_delay_repair {margin guard {block_margin ""}} {
  if {$block_margin eq ""} {
    set block_margin $margin
  }
  set reach [expr {max($margin, $block_margin)}]
  set inserted 0
  set refused [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$reach - 0.01}] -sort_by_slack]
    # The path ends go stale once the netlist changes, so every figure is read first.
    set found {}
    foreach path $paths {
      lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
    set ends {}
    foreach entry $found {
      lassign $entry pin hold
      set iterm [sta::sta_to_db_pin $pin]
      set target $margin
      if {$iterm ne "" && $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        set target $block_margin
      }
      if {$hold eq "" || $hold >= $target} {
        continue
      }
      lappend ends [list [get_full_name $pin] $hold [get_property $pin slack_max] $iterm $target]
    }
    set count 0
    foreach end $ends {
      lassign $end name hold setup iterm target
      set choice {}
      if {$setup ne "" && $iterm ne "" && $iterm ne "NULL"} {
        set choice [hold_delay_choice $hold $setup $target $guard]
      }
      if {![llength $choice]} {
        dict set refused $name [list $hold $setup]
        continue
      }
      foreach kind $choice {
        set master [[ord::get_db] findMaster $kind]
        if {$master eq "NULL"} {
          error "hold delay: no $kind in the libraries"
        }
        hold_delay_insert $iterm $master $inserted
        incr inserted
      }
      dict unset refused $name
      incr count
    }
    puts "hold delay: pass $pass, [llength $ends] endpoints under $margin ps ($block_margin ps at slice pins), $count given buffers"
    if {$count == 0} {
      break
    }
  }
  set negative 0
  dict for {name entry} $refused {
    lassign $entry hold setup
    puts [format "hold delay: left %s, hold %.1f ps, setup %s ps" $name $hold $setup]
    if {$hold < 0} {
      incr negative
    }
  }
  puts "hold delay: $inserted buffers inserted, [dict size $refused] endpoints left under the margin ($negative of them negative) for their setup slack or as ports"
  return $inserted
}

# Setup at SS on the estimates of the new nets: endpoints under the guard get the hold
# buffers on their worst path made smaller, the one nearest the endpoint first, as long
# as hold at the endpoint stays met. The stage reads the new nets'
# estimates only after a fresh estimate (flow/top/eco_route.tcl): a net split by a buffer
# in the database keeps its old parasitics until then.
proc hold_delay_setup_settle {guard} {
  set smaller {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [expr {$guard - 0.01}] -sort_by_slack]
  set ends {}
  foreach path $paths {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [string match HB*xp67_* [get_name [get_lib_cells -of_objects $inst]]]} {
        set name [get_full_name $inst]
        if {$name ni $buffers} {
          lappend buffers $name
        }
      }
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] [lreverse $buffers]]
  }
  set changed 0
  set settled 0
  foreach end $ends {
    lassign $end name buffers
    set pin [get_pins $name]
    foreach buffer $buffers {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup >= $guard} {
        break
      }
      set inst [[ord::get_db_block] findInst $buffer]
      if {$inst eq "NULL"} {
        continue
      }
      set own [[$inst getMaster] getName]
      set stop 0
      foreach kind [lrange $smaller [expr {[lsearch $smaller $own] + 1}] end] {
        set previous [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $kind]
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold < 0} {
          $inst swapMaster [[ord::get_db] findMaster $previous]
          set stop 1
          break
        }
        incr changed
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup >= $guard} {
          break
        }
      }
      if {$stop} {
        break
      }
    }
    set setup [get_property $pin slack_max]
    puts [format "hold delay: %s setup %s ps after its hold buffers were settled" $name $setup]
    incr settled
  }
  puts "hold delay: [llength $ends] endpoints under the setup guard, $changed hold buffers made smaller"
  return $changed
}
