name,figure,value
rxeq_lane,bench_cdr_latency_cycles,9
rxeq_lane,bench_symbols_per_cycle,24
rxeq_lane,cell_area_um2,2784.31
rxeq_lane,core_area_um2,4879.28
rxeq_lane,die_area_um2,5036.52
rxeq_lane,excepted_endpoints,640
rxeq_lane,exceptions,10
rxeq_lane,hold_slack_ns,0.006683
rxeq_lane,max_delays_ns,2.793
rxeq_lane,period_ns,0.931
rxeq_lane,power_mw,12.1449
rxeq_lane,setup_slack_ns,0.017825
rxeq_lane,synth_cells,19122
rxeq_lane,timed_endpoints,11996
rxeq_lane,wire_length_um,108344
rxeq_lane_linkfix,bench_cdr_latency_cycles,9
rxeq_lane_linkfix,bench_symbols_per_cycle,24
rxeq_lane_linkfix,cell_area_um2,2794.48
rxeq_lane_linkfix,core_area_um2,4879.28
rxeq_lane_linkfix,die_area_um2,5036.52
rxeq_lane_linkfix,excepted_endpoints,652
rxeq_lane_linkfix,exceptions,10
rxeq_lane_linkfix,hold_slack_ns,0.006692
rxeq_lane_linkfix,max_delays_ns,2.793
rxeq_lane_linkfix,period_ns,0.931
rxeq_lane_linkfix,power_mw,12.1621
rxeq_lane_linkfix,setup_slack_ns,0.017125
rxeq_lane_linkfix,synth_cells,19360
rxeq_lane_linkfix,timed_endpoints,12056
rxeq_lane_linkfix,wire_length_um,108761
rxeq_lane_precursor,bench_cdr_latency_cycles,9
rxeq_lane_precursor,bench_symbols_per_cycle,24
rxeq_lane_precursor,cell_area_um2,2838.38
rxeq_lane_precursor,core_area_um2,4879.28
rxeq_lane_precursor,die_area_um2,5036.52
rxeq_lane_precursor,excepted_endpoints,652
rxeq_lane_precursor,exceptions,10
rxeq_lane_precursor,hold_slack_ns,0.010007
rxeq_lane_precursor,max_delays_ns,2.793
rxeq_lane_precursor,period_ns,0.931
rxeq_lane_precursor,power_mw,12.5085
rxeq_lane_precursor,setup_slack_ns,0.007797
rxeq_lane_precursor,synth_cells,18803
rxeq_lane_precursor,timed_endpoints,12060
rxeq_lane_precursor,wire_length_um,118143
rxeq_top,bench_cdr_latency_cycles,9
rxeq_top,bench_symbols_per_cycle,24
rxeq_top,cell_area_um2,1042.83
rxeq_top,core_area_um2,74744.8
rxeq_top,die_area_um2,76273.2
rxeq_top,excepted_endpoints,72
rxeq_top,exceptions,6
rxeq_top,hold_slack_ns,0.017309
rxeq_top,max_delays_ns,12.793
rxeq_top,period_ns,0.931
rxeq_top,power_mw,111.466
rxeq_top,setup_slack_ns,0.049739
rxeq_top,synth_cells,5051
rxeq_top,timed_endpoints,9746
rxeq_top,wire_length_um,222122
rxeq_top_linkfix,bench_cdr_latency_cycles,9
rxeq_top_linkfix,bench_symbols_per_cycle,24
rxeq_top_linkfix,cell_area_um2,1042.83
rxeq_top_linkfix,core_area_um2,74744.8
rxeq_top_linkfix,die_area_um2,76273.2
rxeq_top_linkfix,excepted_endpoints,72
rxeq_top_linkfix,exceptions,6
rxeq_top_linkfix,hold_slack_ns,0.017315
rxeq_top_linkfix,max_delays_ns,12.793
rxeq_top_linkfix,period_ns,0.931
rxeq_top_linkfix,power_mw,111.603
rxeq_top_linkfix,setup_slack_ns,0.049028
rxeq_top_linkfix,synth_cells,5051
rxeq_top_linkfix,timed_endpoints,9746
rxeq_top_linkfix,wire_length_um,222122
rxeq_top_precursor,bench_cdr_latency_cycles,9
rxeq_top_precursor,bench_symbols_per_cycle,24
rxeq_top_precursor,cell_area_um2,1042.83
rxeq_top_precursor,core_area_um2,74744.8
rxeq_top_precursor,die_area_um2,76273.2
rxeq_top_precursor,excepted_endpoints,72
rxeq_top_precursor,exceptions,6
rxeq_top_precursor,hold_slack_ns,0.017311
rxeq_top_precursor,max_delays_ns,12.793
rxeq_top_precursor,period_ns,0.931
rxeq_top_precursor,power_mw,114.375
rxeq_top_precursor,setup_slack_ns,0.025324
rxeq_top_precursor,synth_cells,5051
rxeq_top_precursor,timed_endpoints,9746
rxeq_top_precursor,wire_length_um,222122
