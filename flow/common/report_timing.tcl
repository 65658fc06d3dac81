source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STLF_DB)
set mode $::env(STLF_MODE)
read_sdc $::env(STLF_ROOT)/flow/sdc/$::env(DESIGN_NAME)_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are estimated on M5, where the trunks go
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# path groups by interface
set banks [get_cells -filter "ref_name == fakeregfile_32x46" *]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk ring_clk}]]
group_path -name input -from $data_inputs
group_path -name output -to [all_outputs]
group_path -name bank_read -from $banks
group_path -name bank_write -to $banks

set corner $::env(CORNERS)
puts "mode $mode, corner $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 1 -format end

# threshold voltage mix
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "threshold voltages: LVT %d, RVT %d, SLVT %d of %d cells, SLVT share %.1f%%" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
report_design_area
