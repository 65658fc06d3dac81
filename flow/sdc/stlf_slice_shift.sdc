# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank macro has only a typical view, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Functional ports keep the wire shares of mode func, which do not scale with the period.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan chains 0 to 14 run on clk, chain 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_in [get_ports {ld_valid ld_addr[*] ld_age[*] ld_tag[*] ld_data[*] ld_ack frag_valid frag_kind[*] frag_addr[*]
  frag_age[*] frag_mask[*] frag_data[*] drd_req rst_n}]
set_input_delay {*}$core -max 210 $core_in
set_input_delay {*}$core -min 15 $core_in
set core_out [get_ports {fw_* drd_valid drd_addr[*] drd_mask[*] drd_data[*] drd_err rep_* frag_ready ld_ready}]
set_output_delay {*}$core -max 240 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring budgets as in the functional mode, where S0 drives S1 with only a wire between them
set ring_in [get_ports {ring_in[*] ring_rst_n node_id[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 15 $ring_in
set ring_out [get_ports {ring_out[*]}]
set_output_delay {*}$ring -max 6000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports are wired straight to the block's scan pins at the notch, up to about 600 um of
# buffered wire at the top, so 3 ns of the 10 ns shift cycle go to the top on each side
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 15 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 15 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# crossings
# The functional handshakes between the clocks still run in shift mode. Their data is held
# for the two-flop synchronizer latency, so one period of the destination clock bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
