#!/usr/bin/env bash
# Start-up sequence of the Integration notes (section Clock recovery start-up)
# at RTL with its writes of cycle 1000 (LMS_STEP 0x88, then CONTROL 0x3, which
# starts LMS) issued late, for finding 33 of the design review. The tile bench
# of the register link ECO is copied with those two writes moved to cycle
# LMS_CYCLE (and the three writes of cycle 0 to FIRST_CYCLE, 0 unless given),
# built with Verilator against the RTL of RTL_DIR, and its
# +test=acquire is run at +/-50 and +/-100 ppm from start phases 0 to 120 in
# steps of 8. Prints one line per case and the count of cases that acquire;
# exits 1 if a case does not run. DATA_SHIFT moves the channel's PRBS31 on by
# that many lane cycles (24 symbols each), so that other data follows the
# writes.
#
#   tests/startup_late/run.sh OUT RTL_DIR LMS_CYCLE [FIRST_CYCLE [DATA_SHIFT]]
#
# RTL_DIR is build/linkfix/src/rtl (patched) or rtl (released). The bench is
# the patched one (make linkfix-src), whose acquisition run is the same on
# both RTLs.
set -euo pipefail
out=$1 rtl=$2 cycle=$3 first=${4:-0} shift=${5:-0}
bench=build/linkfix/src/tb/rxeq_lane_tb.sv
[ -f "$bench" ] || { echo "startup-late: $bench missing (make linkfix-src)"; exit 1; }
grep -q 'write_at(1000, "LMS_STEP"' "$bench" && grep -q 'write_at(1000, "CONTROL"' "$bench" &&
  [ "$(grep -c 'write_at(0, "\(CONTROL\|LEVEL\|CDR_GAIN\)"' "$bench")" = 3 ] ||
  { echo "startup-late: the writes of cycle 1000 are not where this script moves them"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
sed "s/write_at(1000, \"LMS_STEP\"/write_at($cycle, \"LMS_STEP\"/; s/write_at(1000, \"CONTROL\"/write_at($cycle, \"CONTROL\"/;
     s/write_at(0, \"\(CONTROL\|LEVEL\|CDR_GAIN\)\"/write_at($first, \"\1\"/" \
  "$bench" > "$out/rxeq_lane_tb.sv"
channel=build/linkfix/src/tb/lane_channel.sv
grep -q '^  bit \[30:0\] prbs_state = 31.h7fff_ffff;$' "$channel" ||
  { echo "startup-late: the channel's PRBS31 state is not where this script expects it"; exit 1; }
sed "/^  bit \[30:0\] prbs_state = 31.h7fff_ffff;$/a\\
  initial repeat ($shift * 24) prbs_state = {prbs_state[29:0], prbs_state[30] ^ prbs_state[27]};" \
  "$channel" > "$out/lane_channel.sv"
files=$(sed "s#^.*/rtl/#$rtl/#; s#^rtl/#$rtl/#" build/linkfix/src/files_lane.f)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module rxeq_lane_tb \
  --Mdir "$out/obj" -o bench -j 4 -I"$rtl" $files tests/startup_late/icg.sv "$out/lane_channel.sv" "$out/rxeq_lane_tb.sv" \
  > "$out/build.log" 2>&1 || { echo "startup-late: build failed, see $out/build.log"; exit 1; }
pass=0 total=0
for ppm in -100 -50 50 100; do
  for start in $(seq 0 8 120); do
    log="$out/run_${ppm}_${start}.log"
    "$out/obj/bench" +verilator+seed+1 +test=acquire +period_ns=0.931 +acquire_ppm=$ppm +acquire_start=$start \
      > "$log" 2>&1 || true
    if grep -q '^BENCH PASS' "$log"; then result=acquires; pass=$((pass + 1))
    elif grep -q '^BENCH FAIL' "$log"; then result=fails
    else echo "startup-late: no verdict in $log"; exit 1; fi
    total=$((total + 1))
    echo "$ppm ppm, start $start: $result, $(grep -o 'CONTROL 0x03 for lane cycle [0-9]*, presented at [0-9]*, answered at [0-9]*' "$log" | head -1)"
  done
done
echo "startup-late: first writes at cycle $first, LMS writes at cycle $cycle, data moved $shift cycles on $rtl: $pass of $total cases acquire"
