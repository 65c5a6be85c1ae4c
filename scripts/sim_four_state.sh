#!/usr/bin/env bash
# usage: scripts/sim_four_state.sh [FILE...], each FILE standing in for the design's file of its name;
# FOUR_STATE_DESIGN names the design file and FOUR_STATE_WORK the folder of the runs
set -euo pipefail
cd "$(dirname "$0")/.."

design=${FOUR_STATE_DESIGN:-designs/garut_ecc.json}
work=${FOUR_STATE_WORK:-build/sim/four_state}
if [ ! -s "$design" ]; then
  echo "four-state: no design file $design" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "four-state: no file $file" >&2
    exit 1
  fi
done

python3 - "$design" "$work" "$@" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
replacements = {os.path.basename(path): path for path in sys.argv[3:]}
files = ["sim/macros/fakeram7_64x256.sv", "sim/macros/fakeram7_256x32.sv",
         "sim/macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv"]
# the locator hold check binds inside the design, which the sign-off's bench may not do
checks = ["tb/garut_locator_hold_check.sv"]
for path in design["files"] + design["bench"]["files"] + checks:
    files.append(replacements.pop(os.path.basename(path), path))
if replacements:
    sys.exit(f"four-state: {', '.join(replacements)} is not a file of the design")
for number, plusargs in enumerate(design["bench"]["plusargs"]):
    with open(os.path.join(work, f"run{number:02d}.f"), "w") as listing:
        listing.write("\n".join(files + plusargs.split() + ["+period_ns=1"]) + "\n")
EOF

passed=0
failed=0
for listing in "$work"/run*.f; do
  name=$(basename "$listing" .f)
  run=$(grep '^+test=' "$listing" | head -1)
  log="$work/$name.log"
  status=0
  make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
    SIM_LIST="$listing" SIM_TOP=garut_ecc_tb SIM_LOG="$log" > /dev/null 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "$run: pass"
  else
    failed=$((failed + 1))
    echo "$run: FAIL, $(grep -m1 -E 'BENCH FAIL|rror|ERROR' "$log" || echo "no BENCH PASS (exit $status)")"
  fi
done

echo "four-state runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
