read_db $::env(STLF_DB)

# A root buffer takes every load of clk, so clk becomes a trunk net, and clk gets a
# routed segment from its pin to the buffer on the layer named by STLF_FAULT_LAYER.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set clock [[$block findBTerm clk] getNet]
set loads [lmap iterm [$clock getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] fault_clock_root]
set bpin [lindex [[$block findBTerm clk] getBPins] 0]
set pin [lindex [$bpin getBoxes] 0]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
$buffer setLocation [expr {$x - $x % 54}] [expr {1080 + 270}]
$buffer setPlacementStatus PLACED
set tree [odb::dbNet_create $block fault_clock_tree]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tree
}
[$buffer findITerm A] connect $clock
[$buffer findITerm Y] connect $tree

set layer [$tech findLayer $::env(STLF_FAULT_LAYER)]
set wire [odb::dbWire_create $clock]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set y [expr {[$pin yMax] + 100}]
$encoder addPoint $x [expr {$y}]
$encoder addPoint $x [expr {$y + 1800}]
$encoder end
puts "fault: clk drives [llength $loads] loads through fault_clock_root and runs on $::env(STLF_FAULT_LAYER)"
write_db $::env(STLF_FAULTS)/trunks_$::env(STLF_FAULT_LAYER).odb
