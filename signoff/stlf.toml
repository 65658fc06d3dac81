include = "signoff/stlf.limits.toml"
design = "design.json"
patience = 6

# the final layout is the timing ECO's (flow variant eco); -D variant=base reads the routed one before it
[vars]
variant = "eco"

[files]
synth = "build/top/results/asap7/stlf/base/1_2_yosys.v"
odb = "build/top/results/asap7/stlf/$variant/6_final.odb"
gds = "build/top/results/asap7/stlf/$variant/6_final.gds"

# the integration assumption of every port: driven by BUFx4_ASAP7_75t_R, loaded with 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in func, timed like the store intake beside them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# in shift the functional ports keep their func budgets, which bound the scan ports too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[mode]]
name = "func"
sdc = ["flow/sdc/stlf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stlf_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]
lib = { typical = "build/macros/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]
lib = { typical = "build/macros/fakeregfile_32x46.lib" }

# the top is placed and routed against the slice abstract that keeps M5 and M6 out
[[macro]]
name = "stlf_slice"
lef = "build/slice/views/stlf_slice_route.lef"
gds = "build/slice/views/stlf_slice.gds"
lib = { slow = "build/slice/views/stlf_slice_slow.lib", fast = "build/slice/views/stlf_slice_fast.lib", typical = "build/slice/views/stlf_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# bits [6:5] of a load address name the load port, so the ports do not carry them
[[allow]]
what = "unread_input"
names = ["ld*_addr[5]", "ld*_addr[6]"]
reason = "address bits [6:5] of a load sector select its port and slice, which the port already implies"

# resets enter through two-flop reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.u_sync.stage1"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ring.u_sync.stage1"]
reason = "ring_rst_n is asserted asynchronously and released through the ring_clk reset synchronizer"

# configuration and status cross between clk and ring_clk by toggle handshakes in the hub's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_hub.u_node.config_answer", "u_ring_hub.u_node.config_request", "u_ring_hub.u_node.status_answer", "u_ring_hub.u_node.status_request"]
reason = "request and answer toggles of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.u_node.status_hold"]
to = ["u_ring_hub.u_node.status_copy"]
reason = "the status words stand still in status_hold from the request toggle to its answer, and status_copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_hub.u_node.config_hold"]
to = ["u_ring_hub.u_node.config_out"]
reason = "the configuration word stands still in config_hold while its toggle crosses, and config_out loads on the synchronized toggle"
