{
 "top": "rob_top",
 "files": [
  "rtl/rob_sync.sv",
  "rtl/rob_clock_gate.sv",
  "rtl/rob_reset_sync.sv",
  "rtl/rob_sram_64x64.sv",
  "rtl/rob_sram_32x46.sv",
  "rtl/rob_bist.sv",
  "rtl/rob_slot_alloc.sv",
  "rtl/rob_scoreboard.sv",
  "rtl/rob_slot_state.sv",
  "rtl/rob_dn_queue.sv",
  "rtl/rob_rtn_write.sv",
  "rtl/rob_retire.sv",
  "rtl/rob_bank.sv",
  "rtl/rob_req_steer.sv",
  "rtl/rob_tail_table.sv",
  "rtl/rob_retire_arb.sv",
  "rtl/rob_rsp_merge.sv",
  "rtl/rob_dn_merge.sv",
  "rtl/rob_rtn_dist.sv",
  "rtl/rob_cfg_port.sv",
  "rtl/rob_csr.sv",
  "rtl/rob_sib_net.sv",
  "rtl/rob_sync_bus.sv",
  "rtl/rob_tap.sv",
  "rtl/rob_bist_seq.sv",
  "rtl/rob_perf.sv",
  "rtl/rob_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "tap_tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tap_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rob_tb",
  "files": [
   "tb/rob_ref_pkg.sv",
   "tb/rob_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=same_id",
   "+test=same_line",
   "+test=mixed",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_tap",
   "+test=regs",
   "+test=tap",
   "+test=bist",
   "+test=bist_fault",
   "+test=perf"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/rob_ref_pkg.sv",
 "macros": [
  {
   "name": "fakeregfile_64x64",
   "model": [
    "macros/rob_macro_fault_pkg.sv",
    "macros/fakeregfile_64x64.sv"
   ]
  },
  {
   "name": "fakeregfile_32x46",
   "model": [
    "macros/rob_macro_fault_pkg.sv",
    "macros/fakeregfile_32x46.sv"
   ]
  },
  {
   "name": "rob_bank",
   "hardened": "signoff/rob_bank.toml"
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rob_top/config.mk",
  "sdc": [
   "flow/sdc/rob_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
