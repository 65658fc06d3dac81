source $::env(STLF_ROOT)/flow/common/rules_reports.tcl
rules_apply_padding

# clock wires are estimated on the lower trunk layer
set_wire_rc -clock -layer [lindex [rules_trunk_layers] 0]

# The bank clock pins leave the clock net while the tree is built, so that the
# builder makes no macro tree for them. They join the register tree afterwards.
set ::bank_clock_pins {}
# A hardened block stays on the tree, which reads the block's own insertion delay
# from the clock tree path arcs of its timing view.
set tree_blocks [expr {[info exists ::env(STLF_TREE_BLOCKS)] ? $::env(STLF_TREE_BLOCKS) : {}}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $tree_blocks} {
    continue
  }
  foreach port [get_lib_pins -filter "is_clock == 1" [[$inst getMaster] getName]/*] {
    set iterm [$inst findITerm [get_name $port]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::bank_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::bank_clock_pins] bank clock pins held off the tree"

source $::env(STLF_ROOT)/flow/common/icg_split.tcl
