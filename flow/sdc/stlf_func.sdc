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

# the descriptor macro has only a typical view, so its delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Functional operation holds scan_en low. Left free, it would be timed into the slices'
# scan_en pins, whose budget (210 ps) is shorter than any external delay plus the wire.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views are written without the driver, which write_timing_model would
# count into every arc.
if {![info exists ::stlf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# store intake and group control
set store_in [get_ports -regexp {st_(valid|age|addr|stride|size|count|last|attr|data|commit|squash|squash_age)(\[.*\])?}]
set_input_delay {*}$core -max 365 $store_in
set_input_delay {*}$core -min 0 $store_in
set store_out [get_ports -regexp {st_(ready|written|written_age|done|squash_done)(\[.*\])?}]
set_output_delay {*}$core -max 365 $store_out
set_output_delay {*}$core -min 0 $store_out

# load return
set load_in [get_ports -regexp {ld[0-3]_(valid|addr|age|tag|data)(\[.*\])?}]
set_input_delay {*}$core -max 500 $load_in
set_input_delay {*}$core -min 0 $load_in
set load_out [get_ports -regexp {ld[0-3]_ready}]
set_output_delay {*}$core -max 500 $load_out
set_output_delay {*}$core -min 0 $load_out

# forwarded sectors
set forward_out [get_ports -regexp {fw[0-3]_.*}]
set_output_delay {*}$core -max 410 $forward_out
set_output_delay {*}$core -min 0 $forward_out

# drain
set drain_in [get_ports {dr_ready dr_ack}]
set_input_delay {*}$core -max 455 $drain_in
set_input_delay {*}$core -min 0 $drain_in
set drain_out [get_ports -regexp {dr_(valid|addr|mask|data|attr|err)(\[.*\])?}]
set_output_delay {*}$core -max 455 $drain_out
set_output_delay {*}$core -min 0 $drain_out

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# scan ports
# The top's own chains come first, the last of them on ring_clk, then 16 chains for each
# slice with chain 15 on ring_clk. The count is read from the ports.
set scan_ports [llength [get_ports {scan_in[*]}]]
set own_chains [expr {$scan_ports - 64}]
set ring_chains [list [expr {$own_chains - 1}]]
for {set slice 0} {$slice < 4} {incr slice} {
  lappend ring_chains [expr {$own_chains + 16 * $slice + 15}]
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  if {$chain in $ring_chains} continue
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 365 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 365 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set ring_scan_in {}
set ring_scan_out {}
foreach chain $ring_chains {
  lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
  lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
# Scan data is taken only while scan_en is high, which this mode excludes. The paths from
# scan_in and to scan_out get two cycles, because the slices' scan pins keep the short
# shares of their functional pins, which no wire across the top could meet in one.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[*]}]

# asynchronous resets
# Each reset enters one stlf_sync in its own domain. The zero input delay gives the port
# its clock, so it keeps a hold check, and one clk period bounds the wire from the notch
# pin to the first stage.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# crossings
# Configuration and status cross between the clocks by toggle handshakes through two-flop
# synchronizers. The data is held for the synchronizer latency, so one clk period bounds
# every bit of a word.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
