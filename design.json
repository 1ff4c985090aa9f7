{
 "top": "bellbird",
 "files": [
  "rtl/bellbird_pkg.sv",
  "rtl/bearer_state.sv",
  "rtl/bellbird.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_switch.sv",
  "rtl/descriptor_pool.sv",
  "rtl/grant_scheduler.sv",
  "rtl/ingress_packer.sv",
  "rtl/jtag_tap.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/output_stage.sv",
  "rtl/payload_store.sv",
  "rtl/pdu_builder.sv",
  "rtl/ram_256x128.sv",
  "rtl/ram_256x32.sv",
  "rtl/ram_256x64.sv",
  "rtl/regfile_64x64.sv",
  "rtl/release_engine.sv",
  "rtl/reset_sync.sv",
  "rtl/retx_list.sv",
  "rtl/status_fifo.sv",
  "rtl/status_ingress.sv",
  "rtl/status_parser.sv",
  "rtl/sync_bit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ul_clk",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "tck",
   "period_ns": 20,
   "target_ns": 20
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ul_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bellbird_tb",
  "files": [
   "tb/bellbird_ref.sv",
   "tb/bellbird_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=small",
   "+test=backpressure",
   "+test=backpressure +seed=2",
   "+test=retx",
   "+test=status",
   "+test=ingress",
   "+test=grants",
   "+test=resets",
   "+test=mbist +fault_macro=all +fault_kind=stuck1 +fault_row=45 +fault_bit=19 +fault_from_ns=50000",
   "+test=config",
   "+test=wrap"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/bellbird_ref.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
