include = "signoff/stlf.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/top/results/asap7/stlf/base/1_synth.v"
odb = "build/top/results/asap7/stlf/base/6_final.odb"
gds = "build/top/results/asap7/stlf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/stlf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stlf_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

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
