source $::env(STLF_ROOT)/flow/common/product_rules.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set vias [lmap name {VIA56 VIA67 VIA78} {$tech findVia $name}]
lassign [dict get $::rules_reserved M6] axis first_m6 group_m6
lassign [dict get $::rules_reserved M7] axis first_m7 group_m7
set first_m6 [rules_dbu $first_m6]
set first_m7 [rules_dbu $first_m7]
set track_m6 [expr {[rules_dbu $group_m6] / $::rules_track_step}]
set track_m7 [expr {[rules_dbu $group_m7] / $::rules_track_step}]
set half [expr {[$m7 getWidth] / 2}]
set pad [rules_dbu 0.020]

# M8 straps, the supply pins of the slice: pairs 0.768 um apart on a 10.752 um pitch.
# At 5.376 um their stacks took a fifth of the M6 tracks that the forward wires use to
# cross the west bank column.
set m8 [$tech findLayer M8]
set core [$block getCoreArea]
set width [rules_dbu 0.6]
set pitch [rules_dbu 10.752]
set offset [rules_dbu 2.0]
foreach net_name {VDD VSS} shift [list 0 [rules_dbu 0.768]] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set swire [lindex [$net getSWires] 0]
  for {set y [expr {[$core yMin] + $offset + $shift}]} {$y + $width <= [$core yMax]} {incr y $pitch} {
    odb::dbSBox_create $swire $m8 [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m8 [$core xMin] $y [$core xMax] [expr {$y + $width}]
    $bpin setPlacementStatus FIRM
  }
}

# Each bank gets one more M5 strap pair between the grid's own, 2.56 um from them over
# the M4 supply bars and joined to every bar of its net, so that its current has two
# straps of each net to the M8 stacks. It stays on free M7 tracks, since 2.56 um is
# ten groups of reserved tracks. Three pairs took too many of the M5 tracks that the
# forward wires jog on over the bank column.
set strap_width [rules_dbu 0.12]
set strap_gap [rules_dbu 0.256]
set bank_pitch [rules_dbu 2.56]
set m5 [$tech findLayer M5]
set bank_via ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M4"} {
      set bank_via [$sbox getBlockVia]
    }
  }
}
if {$bank_via eq ""} {
  error "power straps: the grid joins no bank bar from M5"
}

set centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDX] == $strap_width} {
        lappend centres [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      }
    }
  }
}

set bank_straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set bars {VDD {} VSS {}}
  set bar_low ""
  set bar_high ""
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$mirrored} {
          set low [expr {[$box xMin] + [$master getWidth] - [$shape xMax]}]
          set high [expr {[$box xMin] + [$master getWidth] - [$shape xMin]}]
        } else {
          set low [expr {[$box xMin] + [$shape xMin]}]
          set high [expr {[$box xMin] + [$shape xMax]}]
        }
        set bar_low [expr {$bar_low eq "" ? $low : max($bar_low, $low)}]
        set bar_high [expr {$bar_high eq "" ? $high : min($bar_high, $high)}]
        dict lappend bars $net_name [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
  if {$bar_low eq ""} {
    continue
  }

  # each net steps from its last grid strap near the bank's west edge, so pairs stay pairs
  set local $centres
  foreach net_name {VDD VSS} {
    set base ""
    foreach entry $centres {
      lassign $entry strap_net centre
      if {$strap_net eq $net_name && $centre < $bar_low + $bank_pitch && ($base eq "" || $centre > $base)} {
        set base $centre
      }
    }
    if {$base eq ""} {
      error "power straps: no $net_name strap near the west edge of [$inst getName]"
    }
    for {set x [expr {$base + $bank_pitch}]} {$x + $strap_width / 2 <= $bar_high} {incr x $bank_pitch} {
      if {$x - $strap_width / 2 < $bar_low} {
        continue
      }
      set clear 1
      foreach other $local {
        if {abs([lindex $other 1] - $x) < $strap_gap} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      odb::dbSBox_create $swire $m5 [expr {$x - $strap_width / 2}] [$box yMin] \
        [expr {$x + $strap_width / 2}] [$box yMax] STRIPE
      foreach y [dict get $bars $net_name] {
        odb::dbSBox_create $swire $bank_via $x $y STRIPE
      }
      lappend local [list $net_name $x]
      incr bank_straps
    }
  }
}
if {!$bank_straps} {
  error "power straps: no bank took an M5 strap"
}
puts "power straps: $bank_straps M5 straps over the banks"

# Each crossing of an M5 strap and an M8 strap gets stacked single-cut vias on the
# M7 track at the strap centre, at the first and third free M6 track of every group
# of four. The reserved tracks stay clear, and cuts stand 0.128 um apart, well over
# the V5, V6 and V7 spacing rules. An M6 bar across the M5 strap gives each stack
# the M6 area that the single via pads lack, and an M7 bar joins a crossing's stacks.
# Pieces of M5 that the grid trims at a bank edge take no stack.
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals {}
  set horizontals {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M5" && [$sbox getDX] == $strap_width} {
        lappend verticals [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {$layer eq "M8"} {
        lappend horizontals [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {![llength $verticals] || ![llength $horizontals]} {
    error "power straps: $net_name has no M5 or no M8 straps"
  }
  set swire [lindex [$net getSWires] 0]

  foreach strap $verticals {
    lassign $strap x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    set column [expr {$centre - $first_m7}]
    if {$column % $track_m7 != 0 || ($column / $track_m7) % $::rules_track_step == 0} {
      error "power straps: $net_name M5 strap at [expr {$centre / 1000.0}] um is not centred on a free M7 track"
    }
    foreach cross $horizontals {
      lassign $cross u1 v1 u2 v2
      if {$u1 > $x1 || $u2 < $x2 || $v1 < $y1 || $v2 > $y2} {
        continue
      }
      set used 0
      set line [expr {($v1 + $pad - $first_m6 + $track_m6 - 1) / $track_m6}]
      for {set y [expr {$first_m6 + $line * $track_m6}]} {$y <= $v2 - $pad} {incr y $track_m6} {
        if {(($y - $first_m6) / $track_m6) % 2 == 0} {
          continue
        }
        odb::dbSBox_create $swire $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        foreach via $vias {
          odb::dbSBox_create $swire $via $centre $y STRIPE
        }
        incr used
        incr stacks
      }
      if {!$used} {
        error "power straps: no free M6 track where $net_name straps cross at [expr {$centre / 1000.0}] um"
      }
      odb::dbSBox_create $swire $m7 [expr {$centre - $half}] $v1 [expr {$centre + $half}] $v2 STRIPE
    }
  }
}
puts "power straps: $stacks stacks from M5 to M8"
