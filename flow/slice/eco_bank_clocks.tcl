# ECO on the filled layout: bank clock pins that the tree step joined to a leaf
# behind a clock gate move to the nearest ungated leaf, and only their nets are
# routed again. A clean rebuild no longer needs it, since flow/common/cts_after.tcl
# now takes ungated leaves only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl
set block [ord::get_db_block]

# ungated leaves: driven by a tree buffer, loaded by scan flops
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lassign [balance_trace $net] gated delays root
    if {!$gated} {
      lappend leaves [list $net {*}[$driver getLocation] $root]
    }
  }
}

set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [balance_trace [$iterm getNet]] gated delays root
    if {!$gated} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "eco: no ungated $root leaf for [$inst getName]/$pin"
    }
    lappend moves [list $iterm [$iterm getNet] [lindex $best 0]]
  }
}
puts "eco: [llength $moves] bank clock pins move to ungated leaves"

global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move iterm old new
  $iterm disconnect
  $iterm connect $new
  lappend touched $old $new
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 0 -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
