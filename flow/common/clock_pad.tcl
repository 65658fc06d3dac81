# Leaves of the tree builder's trees for the clocks in STLF_PAD_CLOCKS get delay buffers
# ahead of their driver until the mean arrival at each leaf's registers meets that of
# the latest leaf. On the twelfth pass the builder's tree of ring_clk over the top's
# 348 ring registers (the hub in the south-west corner, the ring links and reset
# pipelines beside each slice) spread them from 335.5 to 545.7 ps at SS on the M5
# estimate, and flat timing of the routed block read a ring_clk skew of 182.9 ps
# against the limit of 100 ps. The builder does not balance leaves that far apart, and
# a delay buffer can only make a leaf later, so the latest leaf sets the target.
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl

set block [ord::get_db_block]
set pad_clocks $::env(STLF_PAD_CLOCKS)
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# leaf nets: driven by a buffer, loaded by registers of a padded clock
set ::pad_leaves {}
foreach net [$block getNets] {
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $pins]} {
    continue
  }
  set root [lindex [balance_trace $net] 2]
  if {$root ni $pad_clocks} {
    continue
  }
  dict set ::pad_leaves [$driver getName] [dict create root $root pins $pins pads {}]
}

proc pad_means {} {
  estimate_parasitics -placement
  set means {}
  dict for {leaf entry} $::pad_leaves {
    set sum 0.0
    if {![info exists ::pad_pins($leaf)]} {
      set ::pad_pins($leaf) [lmap name [dict get $entry pins] {get_pins $name}]
    }
    set pins $::pad_pins($leaf)
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $leaf [expr {$sum / [llength $pins]}]
  }
  return $means
}

# delay buffers in series ahead of a leaf's driver: add (count > 0) or remove
proc pad_leaf {leaf count} {
  set block [ord::get_db_block]
  set driver [$block findInst $leaf]
  set input [$driver findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set pads [dict get $::pad_leaves $leaf pads]
    set name "${leaf}_pad_[llength $pads]"
    set pad [odb::dbInst_create $block $::pad_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input connect $net
    $pad setLocation {*}[$driver getLocation]
    $pad setPlacementStatus PLACED
    dict set ::pad_leaves $leaf pads [concat $pads [list $name]]
  }
  for {set index 0} {$index > $count && [llength [dict get $::pad_leaves $leaf pads]]} {incr index -1} {
    set pads [dict get $::pad_leaves $leaf pads]
    set pad [$block findInst [lindex $pads end]]
    set output [[$pad findITerm Y] getNet]
    $input connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    dict set ::pad_leaves $leaf pads [lrange $pads 0 end-1]
  }
}

set ::pad_master $pad_master
foreach clock $pad_clocks {
  set means [pad_means]
  set leaves [dict keys [dict filter $::pad_leaves script {leaf entry} {expr {[dict get $entry root] eq $clock}}]]
  if {![llength $leaves]} {
    error "clock pads: no leaf of $clock"
  }
  set values [lmap leaf $leaves {dict get $means $leaf}]
  set target [tcl::mathfunc::max {*}$values]
  puts [format "clock pads: %s, %d leaves from %.1f to %.1f ps" $clock [llength $leaves] \
    [tcl::mathfunc::min {*}$values] $target]
  set delay 20.0
  for {set round 0} {$round < 6} {incr round} {
    set counts {}
    foreach leaf $leaves {
      set count [expr {round(([dict get $means $leaf] - $target) / -$delay)}]
      set count [expr {max($count, -[llength [dict get $::pad_leaves $leaf pads]])}]
      if {$count != 0} {
        pad_leaf $leaf $count
        dict set counts $leaf $count
      }
    }
    if {![dict size $counts]} {
      break
    }
    set before $means
    set means [pad_means]
    set moved 0.0
    set added 0
    dict for {leaf count} $counts {
      set moved [expr {$moved + [dict get $means $leaf] - [dict get $before $leaf]}]
      incr added $count
    }
    if {$added != 0 && $moved / $added > 5.0} {
      set delay [expr {$moved / $added}]
    }
  }
  set values [lmap leaf $leaves {dict get $means $leaf}]
  set pads [tcl::mathop::+ {*}[lmap leaf $leaves {llength [dict get $::pad_leaves $leaf pads]}]]
  puts [format "clock pads: %s, %d leaves from %.1f to %.1f ps on %d delay buffers (%.1f ps each)" $clock \
    [llength $leaves] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pads $delay]
}
global_connect
