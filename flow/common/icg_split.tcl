# A clock gate that drives a few hundred registers gets a subtree of three levels
# below it, so its own clock pin is about 190 ps ahead of its registers at SS and
# its enable loses that much of the cycle. Each such gate is copied once for every
# group of up to ::icg_group_size nearby registers before the tree is built, so that
# a copy sits among its registers with at most one buffer level below it.
set ::icg_group_size 32

# halve a list of {x y iterm} along its longer side until each part is small enough
proc icg_groups {sinks} {
  if {[llength $sinks] <= $::icg_group_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [icg_groups [lrange $sorted 0 $half-1]] [icg_groups [lrange $sorted $half end]]]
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

# supplies of the copies
global_connect

# enables that now reach several copies get their buffers before the tree
estimate_parasitics -placement
repair_design
