{
 "top": "rxeq_lane",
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
  "rtl/rxeq_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_lane",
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
  "port": "rst_lane_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_core_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rxeq_lane_tb",
  "files": [
   "tb/lane_channel.sv",
   "tb/rxeq_lane_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=lock",
   "+test=resets",
   "+test=registers",
   "+test=eye",
   "+test=link",
   "+test=acquire",
   "+test=acquire +acquire_start=80"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lane.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/rxeq_lane/config.mk",
  "sdc": [
   "constraints/rxeq_lane.sdc"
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