{
 "top": "rob_top",
 "files": [
  "build/rob_top_eco1/src/rtl/rob_sync.sv",
  "build/rob_top_eco1/src/rtl/rob_clock_gate.sv",
  "build/rob_top_eco1/src/rtl/rob_reset_sync.sv",
  "build/rob_top_eco1/src/rtl/rob_sram_64x64.sv",
  "build/rob_top_eco1/src/rtl/rob_sram_32x46.sv",
  "build/rob_top_eco1/src/rtl/rob_bist.sv",
  "build/rob_top_eco1/src/rtl/rob_slot_alloc.sv",
  "build/rob_top_eco1/src/rtl/rob_scoreboard.sv",
  "build/rob_top_eco1/src/rtl/rob_slot_state.sv",
  "build/rob_top_eco1/src/rtl/rob_dn_queue.sv",
  "build/rob_top_eco1/src/rtl/rob_rtn_write.sv",
  "build/rob_top_eco1/src/rtl/rob_retire.sv",
  "build/rob_top_eco1/src/rtl/rob_bank.sv",
  "build/rob_top_eco1/src/rtl/rob_req_steer.sv",
  "build/rob_top_eco1/src/rtl/rob_tail_table.sv",
  "build/rob_top_eco1/src/rtl/rob_retire_arb.sv",
  "build/rob_top_eco1/src/rtl/rob_rsp_merge.sv",
  "build/rob_top_eco1/src/rtl/rob_dn_merge.sv",
  "build/rob_top_eco1/src/rtl/rob_rtn_dist.sv",
  "build/rob_top_eco1/src/rtl/rob_cfg_port.sv",
  "build/rob_top_eco1/src/rtl/rob_csr.sv",
  "build/rob_top_eco1/src/rtl/rob_sib_net.sv",
  "build/rob_top_eco1/src/rtl/rob_tap.sv",
  "build/rob_top_eco1/src/rtl/rob_bist_seq.sv",
  "build/rob_top_eco1/src/rtl/rob_perf.sv",
  "build/rob_top_eco1/src/rtl/rob_top.sv"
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
   "build/rob_top_eco1/src/tb/rob_ref_pkg.sv",
   "build/rob_top_eco1/src/tb/rob_tb.sv"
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
 "model": "build/rob_top_eco1/src/tb/rob_ref_pkg.sv",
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
