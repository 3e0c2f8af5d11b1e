#!/usr/bin/env bash
set -euo pipefail

[ $# = 2 ] || { echo "usage: $0 OUT RTL_DIR"; exit 1; }
out=$1 rtl=${2%/}
jobs=${SWEEP_JOBS:-3}
src=build/linkfix/src
bench=$src/tb/rxeq_lane_tb.sv

# inputs
[ -f "$bench" ] || { echo "fastcore-sweep: $bench missing (make linkfix-src)"; exit 1; }
[ -d "$rtl" ] || { echo "fastcore-sweep: no RTL directory $rtl"; exit 1; }
for arg in core_shift_ns core_period_ns lane_release_ns core_release_ns; do
  grep -q "\$value\$plusargs(\"$arg=%f\"" "$bench" ||
    { echo "fastcore-sweep: the bench does not read +$arg"; exit 1; }
done
files=()
while read -r file; do
  [ -n "$file" ] || continue
  files+=("$rtl/$(basename "$file")")
  [ -f "${files[-1]}" ] || { echo "fastcore-sweep: ${files[-1]} missing"; exit 1; }
done < "$src/files_lane.f"

# build
rm -rf "$out"
mkdir -p "$out/logs"
nice -n 10 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module rxeq_lane_tb --Mdir "$out/obj" -o bench -j 3 -I"$rtl" -I"$src/tb" \
  tests/startup_late/icg.sv "${files[@]}" "$src/tb/lane_channel.sv" "$bench" \
  > "$out/build.log" 2>&1 || { echo "fastcore-sweep: build failed, see $out/build.log"; exit 1; }

# cases: sweep, core start shift, core period, lane and core release
# The bench starts the core clock at 0.537 ns plus the shift. The record of
# the first sweeps gives their counts but not their grid of releases and
# periods, so this grid only matches the counts.
awk 'BEGIN {
  for (sweep = 1; sweep <= 2; sweep++) {
    period = sweep == 1 ? 0.931 : 1.862
    n = 0
    for (k = 0; k <= 120; k++) shift[n++] = 0.05 * k
    for (edge = 2; edge <= 8; edge++) shift[n++] = 0.2 + (edge - 1) * 0.931 - 0.537
    for (i = 0; i < n; i++)
      for (lane = 0.1; lane <= 6.0001; lane += 0.6)
        for (core = 0.1; core <= 6.0001; core += 1.0)
          printf "%d %.3f %.3f %.1f %.1f\n", sweep, shift[i], period, lane, core
  }
  for (p = 0; p <= 6; p++)
    for (k = 0; k <= 60; k++)
      for (l = 0; l < 2; l++)
        printf "3 %.3f %.3f %.1f 0.1\n", 0.05 * k, 0.8 + 0.2 * p / 6, l ? 1.0 : 0.1
}' > "$out/cases.txt"

# A case without a verdict stops the sweep: xargs gives up on status 255.
run_case() {
  local log="$out/logs/$1_$2_$3_$4_$5.log" verdict
  timeout 120 nice -n 10 "$out/obj/bench" +verilator+seed+1 +test=fastcore +core_shift_ns="$2" \
    +core_period_ns="$3" +lane_release_ns="$4" +core_release_ns="$5" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS$|FAIL: [0-9]+ failures in test fastcore$)' "$log" | tail -1)
  case $verdict in
    "BENCH PASS") echo "$*" pass ;;
    "BENCH FAIL"*) echo "$*" fail "$(grep -m1 '^BENCH FAIL' "$log")" ;;
    *) echo "fastcore-sweep: no verdict in $log" >&2; exit 255 ;;
  esac
}
export out
export -f run_case
xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' case < "$out/cases.txt" > "$out/results.txt" ||
  { echo "fastcore-sweep: not every case gave a verdict"; exit 1; }
[ "$(wc -l < "$out/results.txt")" = "$(wc -l < "$out/cases.txt")" ] ||
  { echo "fastcore-sweep: $(wc -l < "$out/results.txt") results for $(wc -l < "$out/cases.txt") cases"; exit 1; }

# counts
sort -n -k1,1 -k3,3 -k2,2 -k4,4 -k5,5 "$out/results.txt" | awk '$6 == "fail"' > "$out/failing.txt"
for sweep in 1 2 3; do
  case $sweep in
    1) name="core 0.931 ns" ;;
    2) name="core 1.862 ns" ;;
    3) name="core 0.80 to 1.00 ns" ;;
  esac
  total=$(awk -v s=$sweep '$1 == s' "$out/results.txt" | wc -l)
  failing=$(awk -v s=$sweep '$1 == s' "$out/failing.txt" | wc -l)
  echo "fastcore-sweep: $name on $rtl: $failing of $total cases fail"
done
