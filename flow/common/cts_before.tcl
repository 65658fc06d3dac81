source $::env(STLF_ROOT)/flow/common/product_rules.tcl
rules_apply_padding

# clock wires are estimated on M5, where the trunks go
set_wire_rc -clock -layer M5

# The bank clock pins leave the clock net while the tree is built, so that the
# builder makes no macro tree for them. They join the register tree afterwards.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
