{
 "top": "rxeq_top",
 "files": [
  "rtl/clk_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_bit.sv",
  "rtl/lane_regs.sv",
  "rtl/lane_link.sv",
  "rtl/lane_thresholds.sv",
  "rtl/dfe_slicer.sv",
  "rtl/dfe_resolve.sv",
  "rtl/error_slicer.sv",
  "rtl/cdr_pd.sv",
  "rtl/cdr_loop.sv",
  "rtl/lms_adapt.sv",
  "rtl/eye_monitor.sv",
  "rtl/rxeq_lane.sv",
  "rtl/hist_sram.sv",
  "rtl/hist_bist.sv",
  "rtl/hist_engine.sv",
  "rtl/lane_fanout.sv",
  "rtl/mgmt_parser.sv",
  "rtl/rxeq_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_lane0",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane1",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane2",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane3",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane4",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane5",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane6",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_lane7",
   "period_ns": 0.931,
   "target_ns": 0.931
  },
  {
   "port": "clk_core",
   "period_ns": 1.862,
   "target_ns": 1.862
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_lane0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane4_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane5_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane6_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane7_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rxeq_top_tb",
  "files": [
   "tb/lane_channel.sv",
   "tb/rxeq_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=packets",
   "+test=lanedown",
   "+test=hist",
   "+test=backpressure",
   "+test=resets",
   "+test=registers",
   "+test=datapath",
   "+test=acquire"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/top.py",
 "macros": [
  "rxeq_lane",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rxeq_top/config.mk",
  "sdc": [
   "constraints/rxeq_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}