include = "signoff/stlf_slice.limits.toml"
design = "designs/stlf_slice.json"
patience = 4

[files]
synth = "build/slice/results/asap7/stlf_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/stlf_slice/eco/6_final.odb"
gds = "build/slice/results/asap7/stlf_slice/eco/6_final.gds"

# Every slice port meets a register of the top, so each gets the share of the cycle that
# the top's register and wire take; the floor below covers the tightest of them.
[[timing.port]]
name = "*"
input_ns = [0.015, 0.21]
output_ns = [0.0, 0.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["flow/sdc/stlf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stlf_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]
lib = { typical = "build/macros/fakeregfile_32x46.lib" }

# the top's descriptor memory, simulated only, since the slice is tested where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
lib = { typical = "build/macros/fakeram7_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# configuration and status cross between clk and ring_clk by toggle handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_answer", "u_ring_node.config_request", "u_ring_node.status_answer", "u_ring_node.status_request"]
reason = "request and answer toggles of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold"]
to = ["u_ring_node.status_copy"]
reason = "the status words stand still in status_hold from the request toggle to its answer, and status_copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold[0]"]
to = ["u_ring_node.config_out"]
reason = "the configuration word stands still in config_hold while its toggle crosses, and config_out loads on the synchronized toggle"
