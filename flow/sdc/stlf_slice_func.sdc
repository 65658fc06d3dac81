# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank macro has only a typical view, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads
# The timing views are written without the driver, which write_timing_model would
# count into every arc.
if {![info exists ::stlf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The top drives the data inputs within 60 ps, the limit that the timing views carry,
# so the slice is closed at that slew rather than at the stronger driver's.
set fixed_in [get_ports {clk ring_clk node_id[*]}]
set data_in {}
foreach port [all_inputs] {
  if {[lsearch -exact $fixed_in $port] < 0} {
    lappend data_in $port
  }
}
set_input_transition 60 $data_in
set_load 4 [all_outputs]

# Every slice port is registered at the top. The top's share of a path is a register
# (55 ps clock-to-output at SS, 25 ps setup) and a buffered wire at about 0.6 ps/um.
# The minimum input delay is the clock-to-output of that register at FF.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan chains 0 to 14 run on clk, chain 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# load sectors and acknowledges come from the top's load registers at the south pins of
# the block, about 250 um away for S0: 55 + 150 = 205 ps, leaving 672 ps in the slice
set load_in [get_ports {ld_valid ld_addr[*] ld_age[*] ld_tag[*] ld_data[*] ld_ack}]
set_input_delay {*}$core -max 210 $load_in
set_input_delay {*}$core -min 15 $load_in

# fragments come from the intake queues in the hub (S0, S1) or the spine builder (S2, S3),
# at most 250 um away, and drain requests from the drain in the hub
set fragment_in [get_ports {frag_valid frag_kind[*] frag_addr[*] frag_age[*] frag_mask[*] frag_data[*] drd_req}]
set_input_delay {*}$core -max 210 $fragment_in
set_input_delay {*}$core -min 15 $fragment_in

# the slice reset register at the top stands beside the slice, and scan_en is given the
# same share although it only changes between modes
set control_in [get_ports [concat rst_n scan_en $core_scan_in]]
set_input_delay {*}$core -max 210 $control_in
set_input_delay {*}$core -min 15 $control_in

# forwarded sectors go to the top's forward registers at the west pins, about 350 um from
# S3 through the spine: 210 ps of wire and 25 ps of setup, leaving 642 ps in the slice
set forward_out [get_ports {fw_valid fw_tag[*] fw_data[*] fw_hit[*] fw_err}]
set_output_delay {*}$core -max 240 $forward_out
set_output_delay {*}$core -min 0 $forward_out

# drain data, written reports and readies go to the hub or the spine, at most 250 um away
set drain_out [get_ports [concat {drd_valid drd_addr[*] drd_mask[*] drd_data[*] drd_err rep_*} {frag_ready ld_ready} $core_scan_out]]
set_output_delay {*}$core -max 180 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# The ring hops between node registers once a ring_clk cycle, and S0 drives S1 with only
# a wire between them, so the two budgets and the wire must fit one period together. The
# sending side gets 4 ns to its pin (output delay 6 ns), the wire 0.5 ns and the receiving
# side 5.5 ns from its pin (input delay 4.5 ns). node_id is tied at the top and ring_rst_n
# comes from the top's ring reset register.
set ring_in [get_ports {ring_in[*] ring_rst_n node_id[*] scan_in[15]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 15 $ring_in
set ring_out [get_ports {ring_out[*] scan_out[15]}]
set_output_delay {*}$ring -max 6000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# crossings
# Configuration and status cross by toggle handshakes through two-flop synchronizers. The
# data is held for the synchronizer latency, so one clk period bounds every bit of a word.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
