# Chains are stitched by location once the cells have places. Chains 0 up to the ring
# chain take the clk flops in vertical strips of equal count, each walked row band by
# row band in alternate directions. The last chain takes every ring_clk flop.
#
# Once the clock tree stands, the chains are stitched again leaf by leaf
# (::scan_by_leaf), so that a scan input takes its data from a flop on the same leaf
# net almost everywhere. Between leaves the gated and free branches can differ by 60
# ps or more, which took one hold buffer for nearly every flop.
set block [ord::get_db_block]
if {![info exists ::scan_by_leaf]} {
  set ::scan_by_leaf 0
}
# The level's own chains are the scan ports that are not passed on to hardened blocks,
# counted from the ports so that the stitch follows a change of the port width.
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr ports
  }
}
set chains [expr {$ports - $::env(STLF_BLOCK_CHAINS)}]
if {$chains < 2} {
  error "scan: $ports scan_in ports leave $chains chains for this level"
}
set ring_chain [expr {$chains - 1}]
set limit $::env(STLF_SCAN_LIMIT)
set ::scan_port_buffer BUFx2_ASAP7_75t_L
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getMTerm] getName]
        if {$source eq "" || $name eq "CLK" || $name eq "A"} {
          set source [$iterm getNet]
        }
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
  return ""
}

proc is_first_sync_stage {inst} {
  return [regexp {u_sync[^.]*\.stage1} [$inst getName]]
}

# flops by domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] has no place yet"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch -- $root {
    clk { lappend core_flops [list $x $y $inst] }
    ring_clk { lappend ring_flops [list $x $y $inst] }
    default { error "scan: [$inst getName] is clocked from '$root'" }
  }
}

# order a set of flops bottom to top in bands, alternating the direction in x
proc walk_bands {flops band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 2}]
    set forward [expr {!$forward}]
  }
  return $order
}

# leaves in bands of four flop bands by their centre, the flops of each leaf in bands
proc walk_leaves {flops band} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 2] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $leaves {
    set x [tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]]
    set y [tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]]
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set order {}
  foreach net [walk_bands $centres [expr {4 * $band}]] {
    lappend order {*}[walk_bands [dict get $leaves $net] $band]
  }
  return $order
}

set strips $ring_chain
set per_strip [expr {([llength $core_flops] + $strips - 1) / $strips}]
set order {}
if {$::scan_by_leaf} {
  set walk [walk_leaves $core_flops $band]
  for {set chain 0} {$chain < $strips} {incr chain} {
    lappend order [lrange $walk [expr {$chain * $per_strip}] [expr {($chain + 1) * $per_strip - 1}]]
  }
  lappend order [walk_leaves $ring_flops $band]
} else {
  set core_flops [lsort -integer -index 0 $core_flops]
  for {set chain 0} {$chain < $strips} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_strip}] [expr {($chain + 1) * $per_strip - 1}]]
    lappend order [walk_bands $strip $band]
  }
  lappend order [walk_bands $ring_flops $band]
}
if {[llength $order] != $chains} {
  error "scan: built [llength $order] chains for $chains scan ports"
}

# A chain must not end on the first stage of a synchronizer, whose output may be
# metastable in capture. Such a flop moves one place back in its chain.
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set last [expr {[llength $flops] - 1}]
  if {[llength $flops] > $limit} {
    error "scan: chain $chain holds [llength $flops] flops, more than $limit"
  }
  if {$last > 0 && [is_first_sync_stage [lindex $flops $last]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    lset order $chain $flops
  }
}

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a net with no load goes, with the buffer or tie cell that drove it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

set old_nets {}
# With STLF_SCAN_IN_BUFFER each chain starts behind a port buffer of its own, which a
# later stitch keeps. Without it the second stitch takes the flop straight to the port
# and drops the buffer that the flow put there.
proc scan_in_net {block chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  if {![info exists ::env(STLF_SCAN_IN_BUFFER)] || !$::env(STLF_SCAN_IN_BUFFER)} {
    return $net
  }
  set buffer [$block findInst "scan_in_buffer_$chain"]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "scan_in_port_$chain"]
  [$buffer findITerm Y] connect $output
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [scan_in_net $block $chain]
  foreach flop [lindex $order $chain] {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL" && [$scan_input getNet] ne $previous} {
      lappend old_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The tied scan output leaves its tie cell and buffer, which go, and gets a port
  # buffer of its own. A later stitch keeps that buffer and moves its input.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set tie_net [$bterm getNet]
    $bterm disconnect
    if {$tie_net ne "NULL"} {
      remove_unloaded $tie_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] ne "NULL" && [$buffer_input getNet] ne $previous} {
    lappend old_nets [[$buffer_input getNet] getName]
    $buffer_input disconnect
  }
  $buffer_input connect $previous
  puts "scan: chain $chain, [llength [lindex $order $chain]] flops"
}

# buffers left without a load by a second stitch go
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
source $::env(STLF_ROOT)/flow/common/stale_nets.tcl

# supplies of the port buffers
global_connect
