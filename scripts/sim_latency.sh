#!/usr/bin/env bash
# usage: scripts/sim_latency.sh TOP_NETLIST LANE_NETLIST
#        scripts/sim_latency.sh --rtl [FILE...], each FILE standing in for the design's file of its name
# LATENCY_BENCH names the folder of the testbench and LATENCY_WORK the folder of the runs
set -euo pipefail
cd "$(dirname "$0")/.."

run=${LATENCY_RUN:-+test=workload}
bench_folder=${LATENCY_BENCH:-tb}
bench=$(printf "$bench_folder/%s " garut_tb_pkg.sv garut_tb_axil_master.sv garut_tb_pass_through.sv garut_ecc_tb.sv)
work_folder=${LATENCY_WORK:-build/sim/latency}
macros="sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_256x32.sv sim/macros/fakeregfile_64x64.sv"

if [ "${1:-}" = "--rtl" ]; then
  shift
  work=$work_folder/rtl
  rm -rf "$work"
  mkdir -p "$work"
  python3 scripts/sim_netlist.py taps --rtl --scope garut_latency_tb.bench.dut > "$work/taps.sv"
  printf '%s\n' $macros sim/cells/ICGx1_ASAP7_75t_R.sv > "$work/files.f"
  python3 - "$@" >> "$work/files.f" <<'EOF'
import json
import os
import sys

replacements = {os.path.basename(path): path for path in sys.argv[1:]}
for path in json.load(open("designs/garut_ecc.json"))["files"]:
    print(replacements.pop(os.path.basename(path), path))
if replacements:
    sys.exit(f"latency: {', '.join(replacements)} is not a file of the design")
EOF
  # the locator hold check binds to an RTL module, which the netlists do not keep
  echo tb/garut_locator_hold_check.sv >> "$work/files.f"
elif [ $# -eq 2 ]; then
  for netlist in "$1" "$2"; do
    if [ ! -s "$netlist" ]; then
      echo "latency: no netlist $netlist" >&2
      exit 1
    fi
  done
  work=$work_folder/netlist
  rm -rf "$work"
  mkdir -p "$work"
  python3 scripts/sim_netlist.py taps --scope garut_latency_tb.bench.dut "$1" "$2" > "$work/taps.sv"
  python3 scripts/sim_netlist.py cells --out build/sim/cells > "$work/files.f"
  printf '%s\n' $macros "$1" "$2" >> "$work/files.f"
else
  echo "usage: $0 TOP_NETLIST LANE_NETLIST | --rtl" >&2
  exit 2
fi
printf '%s\n' $bench "$work/taps.sv" "$bench_folder/garut_latency_tb.sv" "$run" +period_ns=1 >> "$work/files.f"

make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
  SIM_LIST="$work/files.f" SIM_TOP=garut_latency_tb SIM_LOG="$work/latency.log" || true

grep -E "^(station|FIGURE (loop|pass)|LATENCY|BENCH)|layer beats" "$work/latency.log" || true
if ! grep -q "^BENCH PASS" "$work/latency.log" || grep -q "BENCH FAIL" "$work/latency.log"; then
  echo "latency: the testbench's run $run did not pass (see $work/latency.log)"
  exit 1
fi
if [ "$(grep -c '^LATENCY PASS' "$work/latency.log")" != 1 ]; then
  echo "latency: FAIL (see $work/latency.log)"
  exit 1
fi
echo "latency: PASS"
