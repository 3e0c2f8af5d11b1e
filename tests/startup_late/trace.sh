#!/usr/bin/env bash
# One case of tests/startup_late/run.sh with the lane's state written to
# OUT/trace.txt on every lane edge, for finding 33 of the design review.
#
#   tests/startup_late/trace.sh OUT RTL_DIR PPM START LMS_CYCLE [FIRST_CYCLE]
#
# Fields are taken 0.1 ns after an edge, so the registers hold what that edge
# wrote and phy_data and phy_mon the words it captured.
set -euo pipefail
[ $# -ge 5 ] || { echo "usage: $0 OUT RTL_DIR PPM START LMS_CYCLE [FIRST_CYCLE]"; exit 2; }
out=$1 rtl=$2 ppm=$3 start=$4 cycle=$5 first=${6:-0}
bench=build/linkfix/src/tb/rxeq_lane_tb.sv
[ -f "$bench" ] || { echo "startup-trace: $bench missing (make linkfix-src)"; exit 1; }
[ -d "$rtl" ] || { echo "startup-trace: $rtl missing"; exit 1; }
grep -q 'write_at(1000, "LMS_STEP"' "$bench" && grep -q 'write_at(1000, "CONTROL"' "$bench" &&
  [ "$(grep -c 'write_at(0, "\(CONTROL\|LEVEL\|CDR_GAIN\)"' "$bench")" = 3 ] &&
  [ "$(tail -1 "$bench")" = endmodule ] ||
  { echo "startup-trace: the bench is not laid out as this script expects"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# bench with the writes moved and the trace before its last line
sed "s/write_at(1000, \"LMS_STEP\"/write_at($cycle, \"LMS_STEP\"/; s/write_at(1000, \"CONTROL\"/write_at($cycle, \"CONTROL\"/;
     s/write_at(0, \"\(CONTROL\|LEVEL\|CDR_GAIN\)\"/write_at($first, \"\1\"/; \$d" \
  "$bench" > "$out/rxeq_lane_tb.sv"
cat >> "$out/rxeq_lane_tb.sv" <<'EOF'

  // per-edge trace
  int trace_file = 0;
  string trace_name;

  initial
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      $fwrite(trace_file, "cycle edge reset code residue proportional freq phase_sum tap1 tap2 level");
      $fwrite(trace_file, " tap1_acc tap2_acc level_acc cdr_run lms_run kp ki tap_step level_step");
      $fwrite(trace_file, " access access_write access_addr access_wdata dec_valid dec_data position data mon\n");
    end

  always @(posedge clk_lane)
    if (trace_file != 0 && acquire_origin >= 0 && lane_edge >= acquire_origin - 1
        && lane_edge < acquire_origin + ACQUIRE_CYCLES) begin
      #0.1;
      $fwrite(trace_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              lane_edge - acquire_origin, lane_edge, dut.lane_reset, dut.u_loop.code, dut.u_loop.residue,
              dut.u_loop.proportional, $signed(dut.u_loop.freq), dut.phase_sum,
              $signed(dut.taps[5:0]), $signed(dut.taps[11:6]), $signed(dut.level),
              dut.u_lms.g_coefficient[1].accumulator, dut.u_lms.g_coefficient[2].accumulator,
              dut.u_lms.g_coefficient[0].accumulator,
              dut.cdr_run, dut.lms_run, dut.kp, dut.ki, dut.tap_step, dut.level_step);
      $fwrite(trace_file, " %0d %0d %0d %0d %0d %06h %0.4f %036h %036h\n",
              dut.access_valid, dut.access_write, dut.access_addr, dut.access_wdata,
              dut.dec_valid, dut.dec_data, channel.record_phase[int'(lane_edge % RECORDS)],
              phy_data, phy_mon);
    end

  final
    if (trace_file != 0)
      $fclose(trace_file);

endmodule
EOF

files=$(sed "s#^.*/rtl/#$rtl/#; s#^rtl/#$rtl/#" build/linkfix/src/files_lane.f)
nice -n 10 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module rxeq_lane_tb \
  --Mdir "$out/obj" -o bench -j 3 -I"$rtl" $files tests/startup_late/icg.sv build/linkfix/src/tb/lane_channel.sv \
  "$out/rxeq_lane_tb.sv" > "$out/build.log" 2>&1 || { echo "startup-trace: build failed, see $out/build.log"; exit 1; }

nice -n 10 "$out/obj/bench" +verilator+seed+1 +test=acquire +period_ns=0.931 +acquire_ppm="$ppm" \
  +acquire_start="$start" +trace="$out/trace.txt" > "$out/run.log" 2>&1 || true
grep '^note: \|^BENCH' "$out/run.log"
grep -q '^BENCH \(PASS\|FAIL\)' "$out/run.log" || { echo "startup-trace: no verdict in $out/run.log"; exit 1; }
lines=$(wc -l < "$out/trace.txt")
[ "$lines" -ge 4000 ] || { echo "startup-trace: $out/trace.txt has $lines lines"; exit 1; }
