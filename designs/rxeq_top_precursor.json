{
 "top": "rxeq_top",
 "files": [
  "build/precursor/src/rtl/clk_gate.sv",
  "build/precursor/src/rtl/reset_sync.sv",
  "build/precursor/src/rtl/sync_bit.sv",
  "build/precursor/src/rtl/lane_regs.sv",
  "build/precursor/src/rtl/lane_link.sv",
  "build/precursor/src/rtl/lane_thresholds.sv",
  "build/precursor/src/rtl/dfe_slicer.sv",
  "build/precursor/src/rtl/dfe_resolve.sv",
  "build/precursor/src/rtl/error_slicer.sv",
  "build/precursor/src/rtl/cdr_pd.sv",
  "build/precursor/src/rtl/cdr_loop.sv",
  "build/precursor/src/rtl/lms_adapt.sv",
  "build/precursor/src/rtl/eye_monitor.sv",
  "build/precursor/src/rtl/rxeq_lane.sv",
  "build/precursor/src/rtl/hist_sram.sv",
  "build/precursor/src/rtl/hist_bist.sv",
  "build/precursor/src/rtl/hist_engine.sv",
  "build/precursor/src/rtl/lane_fanout.sv",
  "build/precursor/src/rtl/mgmt_parser.sv",
  "build/precursor/src/rtl/rxeq_top.sv"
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
   "build/precursor/src/tb/lane_channel.sv",
   "build/precursor/src/tb/rxeq_top_tb.sv"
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
   "+test=acquire",
   "+test=powerup",
   "+test=lateresponse",
   "+test=lanestart"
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
