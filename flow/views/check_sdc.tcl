foreach file $::env(STLF_CHECK_LIBS) {
  read_liberty $file
}
read_verilog $::env(STLF_NETLIST)
link_design $::env(STLF_DESIGN)

puts "views check: reading $::env(STLF_SDC)"
read_sdc $::env(STLF_SDC)
set clocks [llength [all_clocks]]
if {!$clocks} {
  puts "SDC CHECK FAIL: no clock in $::env(STLF_SDC)"
  exit 1
}
puts "SDC CHECK PASS $::env(STLF_SDC): $clocks clocks"
