{
 "top": "rob_bank",
 "files": [
  "rtl/rob_sync.sv",
  "rtl/rob_clock_gate.sv",
  "rtl/rob_sram_64x64.sv",
  "rtl/rob_sram_32x46.sv",
  "rtl/rob_bist.sv",
  "rtl/rob_slot_alloc.sv",
  "rtl/rob_scoreboard.sv",
  "rtl/rob_slot_state.sv",
  "rtl/rob_dn_queue.sv",
  "rtl/rob_rtn_write.sv",
  "rtl/rob_retire.sv",
  "rtl/rob_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [],
 "bench": {
  "top": "rob_tb",
  "files": [
   "rtl/rob_reset_sync.sv",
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
   "rtl/rob_top.sv",
   "tb/rob_ref_pkg.sv",
   "tb/rob_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_bank0",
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
   "+test=bist_fault"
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
  }
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rob_bank/config.mk",
  "sdc": [
   "flow/sdc/rob_bank.sdc"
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
