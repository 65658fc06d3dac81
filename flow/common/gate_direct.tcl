# Sourced by flow/common/cts_after.tcl once the tree stands, for the clock gates whose
# names match a pattern in STLF_DIRECT_GATES.
#
# A gate's enable is captured at the gate's own clock pin, which the tree builder puts
# as far ahead of the gate's registers as the gated branch is deep. Below each copy of
# the slice's skid head gate (about 21 registers each) the builder put an ICGx1, a
# BUFx24 and one more buffer level: the gate was clocked 113 ps before its registers at
# SS, and its enable, reached from the skid head word through the fragment's address
# compare, missed setup by up to 101 ps at global route (thirteenth pass). Here each
# such gate drives its registers itself: the branch's buffers go, the gate takes a
# stronger master, and delay buffers ahead of its clock pin bring its registers back
# to their mean arrival before the change. The gate's clock pin then comes later by
# what the branch lost, and its enable gains as much.
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl

set ::direct_master [[ord::get_db] findMaster $::env(STLF_DIRECT_MASTER)]
set ::direct_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# the gate's branch: buffers and inverters below its output, and the pins they clock
proc direct_branch {gate} {
  set buffers {}
  set sinks {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
          # the builder's dummy loads (clkload*) drive nothing
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return [list $buffers $sinks]
}

source $::env(STLF_ROOT)/flow/common/gate_direct_groups.tcl

proc direct_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(STLF_DIRECT_GATES) {
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
      break
    }
  }
}
if {![llength $gates]} {
  error "direct gates: no clock gate matches $::env(STLF_DIRECT_GATES)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::direct_targets {}
set removed 0
set clones 0
foreach gate $gates {
  lassign [direct_branch $gate] buffers sinks
  set clock_pin [get_pins "[$gate getName]/CLK"]
  set before [get_property $clock_pin arrival_max_rise]
  # each group's mean arrival before the change, which its gate's delay buffers restore
  set groups [direct_groups $sinks]
  set group_names {}
  set group_targets {}
  foreach group $groups {
    set names [lmap iterm $group {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    lappend group_names $names
    lappend group_targets [direct_mean [lmap name $names {get_pins $name}]]
  }
  foreach sink $sinks {
    set inverted 0
    set net [$sink getNet]
    while {$net ne [[$gate findITerm GCLK] getNet]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$inverted} {
      error "direct gates: [$gate getName] reaches [[$sink getInst] getName] through an odd number of inverters"
    }
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated_net
  }
  # The builder gave the gate's output net, a trunk until now, its double-spacing rule.
  # A net with that rule into the registers' clock pins left 40 spacing and short
  # markers on M2 beside the registers that the detailed router never cleared
  # (fourteenth pass); the builder's own leaf nets carry no rule.
  $gated_net setNonDefaultRule NULL
  # groups after the first: a gate of their own on the same clock, enable and scan
  # enable nets, at the group's centre, which detailed placement legalizes
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set name "[$gate getName]_split_$index"
    set clone [odb::dbInst_create $block $::direct_master $name]
    foreach term {CLK ENA SE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    lassign [direct_box $group] x0 y0 x1 y1
    $clone setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $clone setPlacementStatus PLACED
    dict set ::direct_targets $name [dict create target [lindex $group_targets $index] \
      pins [lindex $group_names $index] pads 0 before $before]
    incr clones
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  $gate swapMaster $::direct_master
  dict set ::direct_targets [$gate getName] [dict create target [lindex $group_targets 0] \
    pins [lindex $group_names 0] pads 0 before $before]
}
puts "direct gates: [llength $gates] gates and $clones gates for their further groups drive their [tcl::mathop::+ {*}[lmap {g e} $::direct_targets {llength [dict get $e pins]}]] registers directly, $removed branch buffers removed"

# delay buffers in series ahead of the gate's clock pin: add (count > 0) or remove
proc direct_pad {gate_name count} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set input [$gate findITerm CLK]
  for {set index 0} {$index < $count} {incr index} {
    set pads [dict get $::direct_targets $gate_name pads]
    set name "${gate_name}_pad_$pads"
    set pad [odb::dbInst_create $block $::direct_pad_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation {*}[$gate getLocation]
    $pad setPlacementStatus PLACED
    dict set ::direct_targets $gate_name pads [expr {$pads + 1}]
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set pads [dict get $::direct_targets $gate_name pads]
    set pad [$block findInst "${gate_name}_pad_[expr {$pads - 1}]"]
    set output [[$pad findITerm Y] getNet]
    $input connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    dict set ::direct_targets $gate_name pads [expr {$pads - 1}]
  }
}

proc direct_offsets {} {
  estimate_parasitics -placement
  set offsets {}
  dict for {name entry} $::direct_targets {
    set pins [lmap pin [dict get $entry pins] {get_pins $pin}]
    dict set offsets $name [expr {[direct_mean $pins] - [dict get $entry target]}]
  }
  return $offsets
}

# one BUFx4 into a gate's clock pin, SS, as first guess; learnt from each round
set delay 27.0
set offsets [direct_offsets]
set values [dict values $offsets]
puts [format "direct gates: registers %.1f to %.1f ps off their arrival before, unpadded" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
for {set round 0} {$round < 6} {incr round} {
  set counts {}
  dict for {name offset} $offsets {
    set count [expr {round(-$offset / $delay)}]
    set count [expr {max($count, -[dict get $::direct_targets $name pads])}]
    if {$count != 0} {
      direct_pad $name $count
      dict set counts $name $count
    }
  }
  if {![dict size $counts]} {
    break
  }
  set before $offsets
  set offsets [direct_offsets]
  set moved 0.0
  set added 0
  dict for {name count} $counts {
    set moved [expr {$moved + [dict get $offsets $name] - [dict get $before $name]}]
    incr added $count
  }
  if {$added != 0 && $moved / $added > 5.0} {
    set delay [expr {$moved / $added}]
  }
}
set values [dict values $offsets]
set pads [tcl::mathop::+ {*}[lmap {name entry} $::direct_targets {dict get $entry pads}]]
set later {}
dict for {name entry} $::direct_targets {
  lappend later [expr {[get_property [get_pins "$name/CLK"] arrival_max_rise] - [dict get $entry before]}]
}
puts [format "direct gates: registers %.1f to %.1f ps off their arrival before, on %d delay buffers; gate clock pins %.1f to %.1f ps later" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pads \
  [tcl::mathfunc::min {*}$later] [tcl::mathfunc::max {*}$later]]
global_connect
