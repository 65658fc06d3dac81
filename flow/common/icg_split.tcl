# A clock gate that drives a few hundred registers gets a subtree of three levels
# below it, so its own clock pin is about 190 ps ahead of its registers at SS and
# its enable loses that much of the cycle. Each such gate is copied once for every
# group of up to ::icg_group_size nearby registers before the tree is built, so that
# a copy sits among its registers with at most one buffer level below it.
set ::icg_group_size 32

# halve a list of {x y iterm} along its longer side until each part is small enough
proc icg_groups {sinks {size 0}} {
  if {!$size} {
    set size $::icg_group_size
  }
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [icg_groups [lrange $sorted 0 $half-1] $size] [icg_groups [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= $::icg_group_size} {
    continue
  }

  # the first group stays on the original gate, each other group gets a copy
  set groups [icg_groups $sinks]
  set number 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
}
puts "clock gates: [llength $gates] gates, $copies copies added for groups of at most $::icg_group_size registers"

# Scan enable of the gates by region. The copies stand among their registers, far from
# the branch of the scan enable tree that fed the gate they copy, and once scan_en is
# held by case analysis no later repair sees those nets (540 ps of routed slew at SS).
# Every gate's SE pin is moved onto a buffer among its nearest STLF_SCAN_EN_GROUP
# gates, fed from the port's net, and the tree above those buffers is repaired with
# scan_en free.
if {[info exists ::env(STLF_SCAN_EN_GROUP)]} {
  set feed [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # past the port buffer, if the flow put one there
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set feed [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  set enable_pins {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      lassign [$inst getLocation] x y
      lappend enable_pins [list $x $y $iterm]
      dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }

  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set number 0
  foreach group [icg_groups $enable_pins $::env(STLF_SCAN_EN_GROUP)] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_gates_$number"]
    set net [odb::dbNet_create $block "scan_en_gates_${number}_pins"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr number
  }

  # buffers of the old tree that now drive nothing
  set removed 0
  set pending [dict values $old_nets]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set used 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set used 1
      }
    }
    if {$used || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lappend pending [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan enable: [llength $enable_pins] clock gate pins on $number buffers, $removed idle buffers removed"
}

# supplies of the copies
global_connect

# enables that now reach several copies get their buffers before the tree
estimate_parasitics -placement
if {[info exists ::env(STLF_SCAN_EN_GROUP)]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair_design
}
