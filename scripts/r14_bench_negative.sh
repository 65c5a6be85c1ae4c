#!/usr/bin/env bash
# usage: scripts/r14_bench_negative.sh, after make eco2-sources and with the mended sources in
# build/r14/src; DESIGN names the design file whose list and runs are used. A run may name
# several tests with commas between them, and a copy is caught when the named test fails in the
# run that holds it.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/garut_ecc_r14.json}
delivered=build/eco2/src
mended=build/r14/src
mend_patch=r14/port_faults.patch
bench_patch=r14/port_faults_bench.patch
work=build/r14/bench_negative
threads=${SIM_THREADS:-2}
jobs=${SIM_JOBS:-2}

if [ ! -f "$delivered/.patched" ] || [ ! -d "$mended/rtl" ]; then
  echo "negative: no patched sources in $delivered or $mended, run make eco2-sources" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Copies of the RTL and the runs that must fail on them, with a pattern of the failure message.
# delivered is the design as delivered. Every other name is a patch in tests/port_faults, applied
# to that RTL. The without_ copies are the four mends less one, and reset_delayed takes the core
# reset through a second register instead of holding it, which keeps the partitions a cycle late.
variants=$(cat <<'EOF'
delivered	test=short_reset	m_axis_tvalid is high 4 cycles after a core reset at egress row 10 of frame 2, before the next frame is in
delivered	test=one_beat	0 of the 320 beats of the frame after a one-beat frame from idle were taken within 1000 cycles of it
delivered	test=failed_flags	row flags of frame 0 row 0 after a core reset of 2 edges: 00004949, before it 00204949
delivered	test=group_stop	frame 1 did not leave egress within * cycles of its last beat, with the upstream stopped after beat 1 of frame 2 (inside a 5-beat group)
without_reset_hold	test=short_reset	m_axis_tvalid is high 4 cycles after a core reset at egress row 10 of frame 2, before the next frame is in
without_drop_priority	test=one_beat	0 of the 320 beats of the frame after a one-beat frame from idle were taken within 1000 cycles of it
without_failed_bit_kept	test=failed_flags	row flags of frame 0 row 0 after a core reset of 2 edges: 00004949, before it 00204949
without_group_pause	test=group_stop	frame 1 did not leave egress within * cycles of its last beat, with the upstream stopped after beat 1 of frame 2 (inside a 5-beat group)
reset_delayed	test=core_reset	s_axis_tready is high in a cycle in which the core is in reset
EOF
)

# the file that each without_ copy leaves as delivered
declare -A left_out=(
  [without_reset_hold]=top/garut_core_reset.sv
  [without_drop_priority]=top/garut_scheduler.sv
  [without_failed_bit_kept]=top/garut_row_flags.sv
  [without_group_pause]=top/garut_ingress.sv
)

# applies a patch with no offset and no fuzz: folder, patch
apply_exactly() {
  if ! patch -p1 --forward --no-backup-if-mismatch -F0 -d "$1" < "$2" > "$1/patch.log" 2>&1 \
      || grep -q -E "offset|fuzz" "$1/patch.log"; then
    cat "$1/patch.log"
    echo "negative: $2 does not apply exactly to $delivered"
    exit 1
  fi
  rm "$1/patch.log"
}

# the mended sources are the delivered ones with the mends
mkdir -p "$work/mended_check"
cp -r "$delivered/rtl" "$work/mended_check/rtl"
apply_exactly "$work/mended_check" "$mend_patch"
if ! diff -rq "$work/mended_check/rtl" "$mended/rtl"; then
  echo "negative: $mended/rtl is not $delivered/rtl with $mend_patch"
  exit 1
fi

# the bench with the tests of the four faults
mkdir -p "$work/bench"
cp -r "$delivered/tb" "$work/bench/tb"
apply_exactly "$work/bench" "$bench_patch"

# one file list a run, with the RTL of the given folder and the patched bench
write_lists() {
  python3 - "$1" "$2" "$design" "$work/bench/tb" <<'PYTHON'
import json
import os
import sys

folder, rtl, design_file, bench = sys.argv[1:]
design = json.load(open(design_file))
files = ["sim/macros/fakeram7_64x256.sv", "sim/macros/fakeram7_256x32.sv",
         "sim/macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv"]
for path in design["files"]:
    if "/rtl/" not in path:
        sys.exit(f"negative: {path} is not in an rtl folder")
    files.append(os.path.join(rtl, path.split("/rtl/", 1)[1]))
for path in design["bench"]["files"]:
    if "/tb/" not in path:
        sys.exit(f"negative: {path} is not in a tb folder")
    files.append(os.path.join(bench, path.split("/tb/", 1)[1]))
for number, arguments in enumerate(design["bench"]["plusargs"]):
    with open(os.path.join(folder, f"run{number:02d}.f"), "w") as listing:
        listing.write("\n".join(files + arguments.split() + ["+period_ns=1"]) + "\n")
PYTHON
}

# one run: its name, then PASS or its first failure, in the result file beside its list
run_one() {
  local listing=$1
  local log="${listing%.f}.log"
  local run
  local status=0
  run=$(grep '^+test=' "$listing" | head -1 | cut -c2-)
  make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation SIM_THREADS="$threads" \
    SIM_LIST="$listing" SIM_TOP=garut_ecc_tb SIM_LOG="$log" > /dev/null 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "$run	PASS" > "${listing%.f}.result"
  else
    echo "$run	$(grep -m1 -E 'BENCH FAIL|rror' "$log" || echo "no BENCH PASS (exit $status)")" > "${listing%.f}.result"
  fi
}

# every run of a folder's lists, $jobs at a time; prints one line a run
run_all() {
  local folder=$1
  local listing
  for listing in "$folder"/run*.f; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_one "$listing" &
  done
  wait
  cat "$folder"/run*.result
}

# the mends pass every run
mkdir -p "$work/control"
write_lists "$work/control" "$mended/rtl"
run_all "$work/control" > "$work/control/results.txt"
if grep -qv "	PASS$" "$work/control/results.txt"; then
  echo "control: the mended sources fail"
  grep -v "	PASS$" "$work/control/results.txt"
  exit 1
fi
echo "control: every run passes on the mended RTL ($(wc -l < "$work/control/results.txt") runs)"

caught=0
missed=0
while IFS=$'\t' read -r name expected_run message; do
  folder="$work/$name"
  if [ ! -f "$folder/results.txt" ]; then
    mkdir -p "$folder"
    cp -r "$delivered/rtl" "$folder/rtl"
    if [ "$name" != delivered ]; then
      patch_file="tests/port_faults/$name.patch"
      apply_exactly "$folder" "$patch_file"
      if diff -rq "$mended/rtl" "$folder/rtl" > /dev/null || diff -rq "$delivered/rtl" "$folder/rtl" > /dev/null; then
        echo "negative: $patch_file gives the mended or the delivered RTL"
        exit 1
      fi
      if [ -n "${left_out[$name]:-}" ]; then
        mkdir -p "$folder/expected"
        cp -r "$mended/rtl" "$folder/expected/rtl"
        cp "$delivered/rtl/${left_out[$name]}" "$folder/expected/rtl/${left_out[$name]}"
        if ! diff -rq "$folder/expected/rtl" "$folder/rtl" > /dev/null; then
          echo "negative: $patch_file is not the mended RTL with ${left_out[$name]} as delivered"
          exit 1
        fi
        rm -rf "$folder/expected"
      fi
    fi
    write_lists "$folder" "$folder/rtl"
    run_all "$folder" > "$folder/results.txt"
  fi
  failing=$({ grep -v "	PASS$" "$folder/results.txt" || true; } | cut -f1 | sed 's/^test=//' | paste -sd' ' -)
  line=$({ grep -E "^test=([a-z_]+,)*${expected_run#test=}(,[a-z_]+)*	" "$folder/results.txt" || echo "	no such run"; } | cut -f2-)
  # shellcheck disable=SC2053
  if [[ "$line" == "BENCH FAIL test ${expected_run#test=} cycle "*$message* ]]; then
    caught=$((caught + 1))
    echo "$name: ${expected_run#test=} caught it, failing runs $failing"
    echo "  $line"
  elif [ -n "$failing" ]; then
    missed=$((missed + 1))
    echo "$name: NOT caught as expected, $expected_run gives: $line (failing: $failing)"
  else
    missed=$((missed + 1))
    echo "$name: NOT caught, every run passes"
  fi
done <<< "$variants"

echo "negative checks: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
