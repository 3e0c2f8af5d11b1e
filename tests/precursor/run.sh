#!/usr/bin/env bash
# Clock recovery on any data (Receive equalizer specification) on the tile
# bench at RTL; exits 3 if a case or tracking run fails, and 1 if the bench
# does not build or a run has no verdict.
#
#   tests/precursor/run.sh OUT [RTL_DIR [DATA_SHIFT ...]]
#
# RTL_DIR defaults to build/precursor/src/rtl and BENCH_DIR, the bench
# folder, to build/precursor/src/tb. TRACK_SHIFT is the data alignment of
# the tracking runs.
set -euo pipefail
[ $# -ge 1 ] || { echo "usage: $0 OUT [RTL_DIR [DATA_SHIFT ...]]"; exit 2; }
out=$1
rtl=${2:-build/precursor/src/rtl}
shift $(($# < 2 ? $# : 2))
shifts=("$@")
[ ${#shifts[@]} -gt 0 ] || shifts=(250 2500 3000 1750 3500 4000 0 1250)
bench=${BENCH_DIR:-build/precursor/src/tb}
track_shift=${TRACK_SHIFT:-250}
late=1100
jobs=6

[ -d "$rtl" ] || { echo "precursor: $rtl missing"; exit 1; }
for file in rxeq_lane_tb.sv lane_channel.sv; do
  [ -f "$bench/$file" ] || { echo "precursor: $bench/$file missing"; exit 1; }
done
grep -q '"track": test_track();' "$bench/rxeq_lane_tb.sv" ||
  { echo "precursor: $bench/rxeq_lane_tb.sv has no +test=track"; exit 1; }
rm -rf "$out"
mkdir -p "$out/runs"

# build
files=$(sed "s#^rtl/#$rtl/#" rtl/files_lane.f)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module rxeq_lane_tb \
  --Mdir "$out/obj" -o bench -j $jobs -I"$rtl" $files tests/startup_late/icg.sv "$bench/lane_channel.sv" \
  "$bench/rxeq_lane_tb.sv" > "$out/build.log" 2>&1 || { echo "precursor: build failed, see $out/build.log"; exit 1; }

# runs, one line each: log, then plusargs
for shift in "${shifts[@]}"; do
  for delay in 0 $late; do
    for ppm in -100 -50 50 100; do
      for start in $(seq 0 8 120); do
        echo "$out/runs/acquire_${shift}_${delay}_${ppm}_${start}.log +test=acquire +acquire_requirement +acquire_ppm=$ppm" \
          "+acquire_start=$start +acquire_data_shift=$shift +acquire_first_delay=$delay +acquire_later_delay=$delay"
      done
    done
  done
done > "$out/runs.txt"
for pulse in study skewed negative; do
  echo "$out/runs/track_${pulse}.log +test=track +acquire_pulse=$pulse +acquire_data_shift=$track_shift"
done >> "$out/runs.txt"
export bench_binary=$out/obj/bench
xargs -P $jobs -L 1 bash -c 'log=$1; shift; "$bench_binary" +verilator+seed+1 +period_ns=0.931 "$@" > "$log" 2>&1 || true' _ \
  < "$out/runs.txt"

# verdicts; a run counts only if its log shows the data and timing asked for
verdict() {
  if ! grep -q "^note: PRBS31 from state [0-9a-f]* moved on by $2 lane cycles, writes $3 and $3 cycles late$" "$1"; then
    echo none
  elif grep -q '^BENCH PASS' "$1"; then
    echo pass
  elif grep -q '^BENCH FAIL' "$1"; then
    echo fail
  else
    echo none
  fi
}

cases=0 acquired=0 silent=0
: > "$out/failing.txt"
for shift in "${shifts[@]}"; do
  for delay in 0 $late; do
    pass=0 total=0 latest=0
    for ppm in -100 -50 50 100; do
      for start in $(seq 0 8 120); do
        log=$out/runs/acquire_${shift}_${delay}_${ppm}_${start}.log
        result=$(verdict "$log" "$shift" "$delay")
        total=$((total + 1))
        case $result in
          pass) pass=$((pass + 1))
                settled=$(sed -n 's/^note: phase within 6 codes and decisions right from lane cycle \([0-9]*\) .*/\1/p' "$log")
                if [ "${settled:-0}" -gt "$latest" ]; then latest=$settled; fi ;;
          fail) echo "data moved $shift, writes $delay late, $ppm ppm, start $start: $(grep -m 1 '^BENCH FAIL' "$log")" \
                  >> "$out/failing.txt" ;;
          *) silent=$((silent + 1)); echo "precursor: no verdict in $log" ;;
        esac
      done
    done
    cases=$((cases + total)) acquired=$((acquired + pass))
    [ "$delay" = 0 ] && timing="writes on time" || timing="writes $delay cycles late"
    echo "precursor: data moved $shift cycles, $timing: $pass of $total cases acquire, the latest by lane cycle $latest"
  done
done

tracked=0
for pulse in study skewed negative; do
  log=$out/runs/track_${pulse}.log
  result=$(verdict "$log" "$track_shift" 0)
  case $result in
    pass) tracked=$((tracked + 1)) ;;
    fail) echo "track, $pulse pulse: $(grep -m 1 '^BENCH FAIL' "$log")" >> "$out/failing.txt" ;;
    *) silent=$((silent + 1)); echo "precursor: no verdict in $log" ;;
  esac
  echo "precursor: track, $pulse pulse, data moved $track_shift cycles: $result," \
    "$(grep -o 'phase within [0-9]* codes from lane cycle [0-9-]*, worst from cycle [0-9]* to [0-9]* [0-9.]* codes' "$log" || true)"
done

echo "precursor: $rtl: $acquired of $cases acquisition cases acquire, $tracked of 3 tracking runs pass, $silent runs without verdict"
[ $silent = 0 ] || { echo "precursor: FAIL, $silent runs without verdict"; exit 1; }
# exit 3 for a miss of the requirement, so that a run that must fail is told apart from a broken one
[ $acquired = $cases ] && [ $tracked = 3 ] || { echo "precursor: FAIL, see $out/failing.txt"; exit 3; }
echo "precursor: PASS"
