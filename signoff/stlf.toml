include = "signoff/stlf.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/top/results/asap7/stlf/base/1_2_yosys.v"
odb = "build/top/results/asap7/stlf/base/6_final.odb"
gds = "build/top/results/asap7/stlf/base/6_final.gds"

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

[[macro]]
name = "stlf_slice"
lef = "build/slice/views/stlf_slice.lef"
gds = "build/slice/views/stlf_slice.gds"
lib = { slow = "build/slice/views/stlf_slice_slow.lib", fast = "build/slice/views/stlf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"
