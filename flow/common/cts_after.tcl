source $::env(STLF_ROOT)/flow/common/scan_trace.tcl
source $::env(STLF_ROOT)/flow/common/clock_trace.tcl
set block [ord::get_db_block]

# leaf nets of the register tree: driven by a tree buffer, loaded by scan flops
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
  # a leaf behind a clock gate would gate the bank's clock too
  if {$driver ne "" && $flops > 0 && ![lindex [balance_trace $net] 0]} {
    lappend leaves [list $net {*}[$driver getLocation] [scan_clock_root $net]]
  }
}

# each bank clock pin joins the nearest leaf of its own clock
foreach entry $::bank_clock_pins {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] x y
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
    error "clock: no $root leaf for [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
}
puts "clock: [llength $::bank_clock_pins] bank clock pins on the register tree"

set_propagated_clock [all_clocks]
source $::env(STLF_ROOT)/flow/common/clock_balance.tcl

# chains again, leaf by leaf
set ::scan_by_leaf 1
source $::env(STLF_ROOT)/flow/common/scan_stitch.tcl

# The delay cells are barred with the other weak cells, but they fix a hold miss in
# one cell where a buffer takes two or three.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Port budgets count from the mean clock arrival once the tree stands, so the SDC
# is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
