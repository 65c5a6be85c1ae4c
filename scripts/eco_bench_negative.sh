#!/usr/bin/env bash
# usage: scripts/eco_bench_negative.sh, after make eco-sources
set -euo pipefail
cd "$(dirname "$0")/.."

source=build/garut_ecc_eco1/src
work=build/garut_ecc_eco1/negative
if [ ! -f "$source/.patched" ]; then
  echo "negative: no patched sources in $source, run make eco-sources" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# wrong copies of the FRAME_FLIPS logic: name, file under the sources, sed edit. The partial
# sum variant compares in four states, so that the reset at power-up still clears it and only a
# later core reset in mid-egress leaves the partial sum behind. The last two move the update a
# core cycle late or early, which only a read whose value is taken at the last beat's edge sees.
variants=$(cat <<'EOF'
sum_without_last	rtl/top/garut_frame_flips.sv	s/flips_sum <= beat_sum;/flips_sum <= running_sum;/
kept_in_core_reset	rtl/top/garut_frame_flips.sv	/flips_\(sum\|max\|valid\) <= [0-9]*'[bd]0;/d
max_stuck	rtl/top/garut_frame_flips.sv	s/flips_max <= beat_max;/flips_max <= flips_max;/
max_of_last_beat	rtl/top/garut_frame_flips.sv	s/flips_max <= beat_max;/flips_max <= m_axis_tuser;/
partial_kept_after_first_frame	rtl/top/garut_frame_flips.sv	s/^  logic        flips_valid;$/&\n  logic        seen_frame;\n\n  always_ff @(posedge clk) begin\n    if (accepted \&\& m_axis_tlast) begin\n      seen_frame <= 1'b1;\n    end\n  end/; 0,/if (!core_reset_n) begin/s//if (!core_reset_n \&\& seen_frame !== 1'b1) begin/
valid_never_set	rtl/top/garut_frame_flips.sv	s/flips_valid <= 1'b1;/flips_valid <= 1'b0;/
tready_ignored	rtl/top/garut_frame_flips.sv	s/assign accepted = m_axis_tvalid && m_axis_tready;/assign accepted = m_axis_tvalid;/
cleared_by_register_reset	rtl/top/garut_ecc.sv	s/\.core_reset_n  (core_reset_n),/.core_reset_n  (core_reset_n \&\& register_active),/
cleared_by_counter_clear	rtl/top/garut_ecc.sv	s/\.core_reset_n  (core_reset_n),/.core_reset_n  (core_reset_n \&\& !counter_clear),/
read_as_rows_failed	rtl/top/garut_registers.sv	s/ADDRESS_FRAME_FLIPS:    read_value = frame_flips;/ADDRESS_FRAME_FLIPS:    read_value = rows_failed;/
updated_a_cycle_late	rtl/top/garut_frame_flips.sv	s/^  assign frame_flips = \(.*\);$/  always_ff @(posedge clk) begin\n    frame_flips <= \1;\n  end/
updated_before_tready	rtl/top/garut_frame_flips.sv	s/end else if (accepted \&\& m_axis_tlast) begin/end else if (m_axis_tvalid \&\& m_axis_tlast) begin/
EOF
)

# one file list a run, with FILE standing in for the design's file of its name
write_lists() {
  python3 - "$1" "${2:-}" <<'PYTHON'
import json
import os
import sys

folder, replacement = sys.argv[1], sys.argv[2]
design = json.load(open("designs/garut_ecc_eco1.json"))
files = ["sim/macros/fakeram7_64x256.sv", "sim/macros/fakeram7_256x32.sv",
         "sim/macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv"]
replaced = False
for path in design["files"] + design["bench"]["files"]:
    if replacement and os.path.basename(path) == os.path.basename(replacement):
        path = replacement
        replaced = True
    files.append(path)
if replacement and not replaced:
    sys.exit(f"negative: {replacement} is not a file of the design")
for number, plusargs in enumerate(design["bench"]["plusargs"]):
    with open(os.path.join(folder, f"run{number:02d}.f"), "w") as listing:
        listing.write("\n".join(files + plusargs.split() + ["+period_ns=1"]) + "\n")
PYTHON
}

# runs of a folder's lists; prints the failing runs, one a line
failing_runs() {
  local folder=$1
  local listing
  for listing in "$folder"/run*.f; do
    local run
    local log="${listing%.f}.log"
    local status=0
    run=$(grep '^+test=' "$listing" | head -1)
    make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
      SIM_LIST="$listing" SIM_TOP=garut_ecc_tb SIM_LOG="$log" > /dev/null 2>&1 || status=$?
    if ! { [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; }; then
      echo "$run: $(grep -m1 -E 'BENCH FAIL|rror' "$log" || echo "no BENCH PASS (exit $status)")"
    fi
  done
}

# the unchanged ECO sources pass every run
mkdir -p "$work/control"
write_lists "$work/control"
control=$(failing_runs "$work/control")
if [ -n "$control" ]; then
  echo "control: the unchanged sources fail"
  echo "$control"
  exit 1
fi
echo "control: every run passes"

caught=0
missed=0
while IFS=$'\t' read -r name file edit; do
  folder="$work/$name"
  mkdir -p "$folder"
  sed "$edit" "$source/$file" > "$folder/$(basename "$file")"
  if cmp -s "$source/$file" "$folder/$(basename "$file")"; then
    echo "$name: the edit changes nothing in $file"
    exit 1
  fi
  write_lists "$folder" "$folder/$(basename "$file")"
  failures=$(failing_runs "$folder")
  if [ -n "$failures" ]; then
    caught=$((caught + 1))
    echo "$name: caught by $(echo "$failures" | cut -d: -f1 | paste -sd, -)"
    echo "$failures" | sed 's/^/  /'
  else
    missed=$((missed + 1))
    echo "$name: NOT caught"
  fi
done <<< "$variants"

echo "negative checks: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
