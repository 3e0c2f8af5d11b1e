{
 "top": "rxeq_lane",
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
  "build/precursor/src/rtl/rxeq_lane.sv"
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
   "build/precursor/src/tb/lane_channel.sv",
   "build/precursor/src/tb/rxeq_lane_tb.sv"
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
   "+test=acquire +acquire_start=80",
   "+test=fastcore",
   "+test=track",
   "+test=acquire +acquire_requirement +acquire_data_shift=2500"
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
