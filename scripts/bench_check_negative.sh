#!/usr/bin/env bash
# passes when the partition's bench fails on a copy of the RTL in which the re-decode
# locator's syndrome_5 changes in the cycle after a search start
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/bench_checks/locator_hold
run=+test=redecode
message="locator hold: syndrome_5 changed"
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# patched copy of the RTL
cp -r rtl "$work/rtl"
if ! patch -p1 --fuzz=0 --batch --forward -d "$work" -i "$PWD/tests/bench_checks/locator_hold_break.patch" \
    > "$work/patch.log" 2>&1 || grep -q offset "$work/patch.log"; then
  cat "$work/patch.log"
  echo "bench check: the patch does not apply exactly"
  exit 1
fi

# the partition's bench files with the copy in place of rtl/
python3 - "$work" <<'EOF'
import json
import sys

work = sys.argv[1]
design = json.load(open("designs/garut_row_lane.json"))
files = ["sim/macros/fakeram7_64x256.sv", "sim/macros/fakeram7_256x32.sv",
         "sim/macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv"]
for path in design["files"] + design["bench"]["files"] + ["tb/garut_locator_hold_check.sv"]:
    files.append(f"{work}/{path}" if path.startswith("rtl/") else path)
with open(f"{work}/files.f", "w") as listing:
    listing.write("\n".join(files) + "\n")
EOF

status=0
caught() {
  local label=$1
  local log=$2
  local exit_status=$3
  if [ "$exit_status" -ne 0 ] && grep -q "$message" "$log"; then
    echo "$label: the run fails with \"$(grep -m1 -o "$message.*" "$log")\""
  else
    echo "$label: FAIL, the run was not stopped by the hold check (exit $exit_status, see $log)"
    status=1
  fi
}

# four-state simulator
(cat "$work/files.f"; echo "$run"; echo "+period_ns=1") > "$work/simulator.f"
simulator_status=0
make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
  SIM_LIST="$work/simulator.f" SIM_TOP=garut_ecc_tb SIM_LOG="$work/simulator.log" > /dev/null 2>&1 \
  || simulator_status=$?
caught "simulator, $run" "$work/simulator.log" "$simulator_status"

# Verilator, as sign-off builds the bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j "$threads" --top-module garut_ecc_tb -Mdir "$work/obj" -o bench -Itb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" $(cat "$work/files.f") > "$work/verilator_build.log" 2>&1 \
  || { tail -20 "$work/verilator_build.log"; exit 1; }
verilator_status=0
"$work/obj/bench" "$run" +period_ns=1 > "$work/verilator.log" 2>&1 || verilator_status=$?
caught "Verilator, $run" "$work/verilator.log" "$verilator_status"

if [ "$status" -eq 0 ]; then
  echo "bench check: PASS"
else
  echo "bench check: FAIL"
fi
exit $status
