#!/usr/bin/env bash
# usage: scripts/sim_scan_shift.sh TOP NETLIST [NETLIST...], the partition's netlist after the top's;
# SCAN_SHIFT_WORK names the folder of the runs, SCAN_SHIFT_SPARES the pattern of spare flops' names,
# which must lie on no chain, and SCAN_SHIFT_MEMORY_CLOCKS=1 also checks that every memory clock pin
# sees every shift edge
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP NETLIST [NETLIST...]" >&2
  exit 2
fi
top=$1
shift
netlists=("$@")
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "scan shift: no netlist $netlist" >&2
    exit 1
  fi
done

work=${SCAN_SHIFT_WORK:-build/sim/scan_shift}/$top
rm -rf "$work"
mkdir -p "$work"

# chain lengths and polarities from the netlist itself
spares=()
if [ -n "${SCAN_SHIFT_SPARES:-}" ]; then
  spares=(--spare "$SCAN_SHIFT_SPARES")
fi
python3 scripts/sim_netlist.py chains --top "$top" "${spares[@]}" "${netlists[@]}" > "$work/chains.txt"
cat "$work/chains.txt"
lengths=$(awk '$1 == "chain" {printf "%s%s", separator, $4; separator = ", "}' "$work/chains.txt")
inverted=$(awk '$1 == "chain" {bits = $6 bits} END {print bits}' "$work/chains.txt")
if [ "$(grep -c '^chain' "$work/chains.txt")" != 8 ]; then
  echo "scan shift: $top does not have 8 chains" >&2
  exit 1
fi
{
  echo "\`define GARUT_SCAN_TOP $top"
  echo "\`define GARUT_SCAN_LENGTHS '{$lengths}"
  echo "\`define GARUT_SCAN_INVERTED 8'b$inverted"
} > "$work/chains.svh"

# kit cells read in place, with copies for the flavours that the kit models for RVT alone
python3 scripts/sim_netlist.py cells --out build/sim/cells > "$work/files.f"
{
  echo sim/macros/fakeram7_64x256.sv
  echo sim/macros/fakeram7_256x32.sv
  echo sim/macros/fakeregfile_64x64.sv
  printf '%s\n' "${netlists[@]}"
  echo "$work/chains.svh"
  echo tb/garut_scan_shift_tb.sv
} >> "$work/files.f"

# the memory clock gates are forced on in shift
memory_clocks=${SCAN_SHIFT_MEMORY_CLOCKS:-0}
if [ "$memory_clocks" = 1 ]; then
  python3 scripts/sim_netlist.py memory-clocks --top "$top" --bench garut_scan_shift_tb --scope garut_scan_shift_tb.dut \
    --clock garut_scan_shift_tb.clk --enable garut_scan_shift_tb.scan_en "${netlists[@]}" > "$work/memory_clocks.sv"
  echo "$work/memory_clocks.sv" >> "$work/files.f"
fi

make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
  SIM_LIST="$work/files.f" SIM_TOP=garut_scan_shift_tb SIM_LOG="$work/shift.log" || true

grep -E "^(chain|SCAN|MEMORY CLOCK)" "$work/shift.log" || true
if [ "$(grep -c '^SCAN PASS' "$work/shift.log")" != 1 ] || grep -q "SCAN FAIL" "$work/shift.log"; then
  echo "scan shift of $top: FAIL (see $work/shift.log)"
  exit 1
fi
if [ "$memory_clocks" = 1 ] && { [ "$(grep -c '^MEMORY CLOCK PASS' "$work/shift.log")" != 1 ] \
    || grep -q "MEMORY CLOCK FAIL" "$work/shift.log"; }; then
  echo "scan shift of $top: FAIL, a memory clock pin missed shift edges (see $work/shift.log)"
  exit 1
fi
echo "scan shift of $top: PASS"
