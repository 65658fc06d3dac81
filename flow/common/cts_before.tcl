source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
source $::env(STLF_ROOT)/flow/common/scan_trace.tcl
rules_apply_padding

# clock wires are estimated on the lower trunk layer
set_wire_rc -clock -layer [lindex [rules_trunk_layers] 0]

# The bank clock pins leave the clock net while the tree is built, so that the
# builder makes no macro tree for them. They join the register tree afterwards.
set ::bank_clock_pins {}
# A hardened block either stays on the tree, which reads the block's own insertion
# delay from the clock tree path arcs of its timing view, or gets a trunk of its own
# after the tree (STLF_TRUNK_BLOCKS).
set ::trunk_clock_pins {}
set tree_blocks [expr {[info exists ::env(STLF_TREE_BLOCKS)] ? $::env(STLF_TREE_BLOCKS) : {}}]
set trunk_blocks [expr {[info exists ::env(STLF_TRUNK_BLOCKS)] ? $::env(STLF_TRUNK_BLOCKS) : {}}]
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master_name in $tree_blocks} {
    continue
  }
  foreach port [get_lib_pins -filter "is_clock == 1" $master_name/*] {
    set iterm [$inst findITerm [get_name $port]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set root [scan_clock_root [$iterm getNet]]
    if {$master_name in $trunk_blocks} {
      lappend ::trunk_clock_pins [list $iterm $root]
    } else {
      lappend ::bank_clock_pins [list $iterm [[$iterm getNet] getName]]
    }
    $iterm disconnect
  }
}
puts "clock: [llength $::bank_clock_pins] bank clock pins and [llength $::trunk_clock_pins] block clock pins held off the tree"

source $::env(STLF_ROOT)/flow/common/icg_split.tcl
