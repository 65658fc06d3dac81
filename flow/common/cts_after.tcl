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
    lappend leaves [list $driver {*}[$driver getLocation] [scan_clock_root $net]]
  }
}

# Each bank gets a copy of the nearest ungated leaf buffer beside its clock pins, fed
# by the same net, so that it is clocked with the registers. Joined to the leaf
# itself, a bank's pins hung a long wire on it (122 ps of wire delay and 277 ps of
# slew at FF at one bank).
set bank_pins {}
foreach entry $::bank_clock_pins {
  lassign $entry iterm root
  dict lappend bank_pins [list [$iterm getInst] $root] $iterm
}
set bank_buffers 0
# start 2 um off the pin edge, past the rows' halo, for legalization to take it in
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
dict for {key iterms} $bank_pins {
  lassign $key bank root
  set pin [[lindex $iterms 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  if {$best eq ""} {
    error "clock: no $root leaf for [$bank getName]"
  }
  set driver [lindex $best 0]
  set feed [[$driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$driver getMaster] "bank_clock_buffer_$bank_buffers"]
  set net [odb::dbNet_create $block "bank_clock_$bank_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # beside the pin edge
  set box [$bank getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set buffer_x [expr {[$box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr bank_buffers
}
global_connect
puts "clock: [llength $::bank_clock_pins] bank clock pins on $bank_buffers leaf buffers of the register tree"

# each bank's copy on the level of its branch that clocks it with its registers
source $::env(STLF_ROOT)/flow/common/bank_clock.tcl

if {[info exists ::env(STLF_SPLIT_CLOCKS)]} {
  source $::env(STLF_ROOT)/flow/common/clock_split.tcl
}

set_propagated_clock [all_clocks]
source $::env(STLF_ROOT)/flow/common/clock_balance.tcl
if {[info exists ::env(STLF_DIRECT_GATES)]} {
  source $::env(STLF_ROOT)/flow/common/gate_direct.tcl
}
if {[info exists ::env(STLF_PAD_CLOCKS)]} {
  source $::env(STLF_ROOT)/flow/common/clock_pad.tcl
}
if {[llength $::trunk_clock_pins]} {
  source $::env(STLF_ROOT)/flow/top/slice_trunk.tcl
}

# chains again, leaf by leaf
set ::scan_by_leaf 1
source $::env(STLF_ROOT)/flow/common/scan_stitch.tcl

# The delay cells are barred with the other weak cells, but they fix a hold miss in
# one cell where a buffer takes two or three.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# The clock gate copies hang their scan enable pins on the leaf of the tree that fed the
# gate they copy, more than 20 of them across a region (1.6 ns of slew at SS). Where both
# modes hold scan_en, no later repair sees those nets, so they are repaired here with
# it freed. The constraints read next hold it again.
if {[info exists ::env(STLF_SCAN_EN_REPAIR)] && $::env(STLF_SCAN_EN_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design -slew_margin 20
}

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
