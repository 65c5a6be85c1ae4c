#!/usr/bin/env bash
# builds the bench at 16, 32 and 64 lanes with a probe of the frame scheduler and the locator
# hold check, runs the redecode, workload and random_load runs at each, and prints the figures
# and the probe's durations
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
files=$(python3 -c "import json; d = json.load(open('designs/garut_ecc.json')); print(' '.join(d['files'] + d['bench']['files']))")
models="sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_256x32.sv sim/macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv"

passed() {
  grep -v '^- ' "$1" | grep -v '^$' | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$1"
}

span() {
  grep "^schedule: $2 " "$1" | awk -v what="$2" '
    { if (NR == 1 || $(NF - 1) < low) low = $(NF - 1); if ($(NF - 1) > high) high = $(NF - 1) }
    END { if (NR == 0) print what ": none"; else print what " " low " to " high " cycles over " NR " frames" }'
}

# the compiler's optimization is off, which builds in a quarter of the time and runs the few
# thousand cycles here in seconds
run_width() {
  local lanes=$1
  local folder=build/lanes/$lanes
  local status=0
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DGARUT_LANES="$lanes" -j "$threads" --top-module garut_ecc_tb -Mdir "$folder/obj" -o bench -Itb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" $models $files \
    tb/garut_schedule_probe.sv tb/garut_locator_hold_check.sv \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 1; }
  for run in redecode workload random_load; do
    "$folder/obj/bench" +test=$run +period_ns=1 > "$folder/$run.log" 2>&1 || true
    if passed "$folder/$run.log"; then
      echo "lanes $lanes, $run: BENCH PASS"
    else
      echo "lanes $lanes, $run: FAIL, $(grep -m1 -E 'BENCH FAIL|rror' "$folder/$run.log" || echo 'no BENCH PASS')"
      status=1
    fi
  done
  grep '^FIGURE' "$folder/workload.log" | sed "s/^/lanes $lanes, workload: /"
  for what in ingest layers "check passes" "outer decode" "re-decode" egress; do
    echo "lanes $lanes, workload: $(span "$folder/workload.log" "$what")"
  done
  grep '^frame period' "$folder/random_load.log" | sed "s/^/lanes $lanes, random_load: /"
  echo "lanes $lanes, random_load: $(span "$folder/random_load.log" re-decode)"
  return $status
}

status=0
for lanes in 16 32 64; do
  run_width "$lanes" || status=1
done
exit $status
