{
 "top": "stlf",
 "files": [
  "rtl/stlf_sync.sv",
  "rtl/stlf_icg.sv",
  "rtl/stlf_ring_node.sv",
  "rtl/stlf_bank.sv",
  "rtl/stlf_slice_banks.sv",
  "rtl/stlf_slice_counter.sv",
  "rtl/stlf_slice_drain.sv",
  "rtl/stlf_slice_entries.sv",
  "rtl/stlf_slice_lookup.sv",
  "rtl/stlf_slice_merge.sv",
  "rtl/stlf_slice_pick.sv",
  "rtl/stlf_slice_queue.sv",
  "rtl/stlf_slice_select.sv",
  "rtl/stlf_slice_skid.sv",
  "rtl/stlf_slice_status.sv",
  "rtl/stlf_slice.sv",
  "rtl/stlf_desc_mem.sv",
  "rtl/stlf_desc_ram.sv",
  "rtl/stlf_drain.sv",
  "rtl/stlf_frag_builder.sv",
  "rtl/stlf_frag_queue.sv",
  "rtl/stlf_fw_port.sv",
  "rtl/stlf_group_table.sv",
  "rtl/stlf_intake.sv",
  "rtl/stlf_load_port.sv",
  "rtl/stlf_reset_sync.sv",
  "rtl/stlf_ring_hub.sv",
  "rtl/stlf_spine_fifo.sv",
  "rtl/stlf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "stlf_tb",
  "files": [
   "tb/stlf_tb_pkg.sv",
   "tb/stlf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=multipass",
   "+test=reset_clk",
   "+test=reset_ring",
   "+test=protocol",
   "+test=parity",
   "+test=capacity",
   "+test=squash",
   "+test=onebeat",
   "+test=order",
   "+test=ring"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/stlf_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeregfile_32x46",
  "stlf_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/sdc/stlf_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_load_sectors_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}