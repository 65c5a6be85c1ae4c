#!/usr/bin/env bash
# usage: scripts/interface_probe.sh [RTL_FOLDER]
#        scripts/interface_probe.sh --expect-fail RUN[,RUN...] [RTL_FOLDER]
# With --expect-fail the named runs must pass on the mended RTL and end with errors on the given
# folder, build/eco2/src/rtl by default. Without it every run must pass, on build/r14/src/rtl by
# default.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/garut_ecc_r14.json}
mended=build/r14/src/rtl
probe=tests/interface_probe
work=${PROBE_WORK:-build/r14/interface_probe}
threads=${SIM_THREADS:-1}
jobs=${PROBE_JOBS:-2}
[ "$jobs" -le 3 ] || jobs=3
time_limit=${PROBE_TIME_LIMIT:-600}

expect_fail=""
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=${2:?--expect-fail needs a run name}
  shift 2
  rtl=${1:-build/eco2/src/rtl}
else
  rtl=${1:-$mended}
fi

# run name, scenario and lane count; without a lane count the package's own is used
runs=$(cat <<'EOF'
reset_ready	reset_ready
slverr	slverr
frame_end	frame_end
frame_end_16_lanes	frame_end	16
frame_end_64_lanes	frame_end	64
frame_end_random	frame_end_random
drop_lengths	drop_lengths
pause	pause
registers	registers
failed_frames	failed_frames
flag_latency	flag_latency
write_pattern	write_pattern
write_pattern_16_lanes	write_pattern	16
write_pattern_64_lanes	write_pattern	64
read_with_write	read_with_write
EOF
)

# one file list a run: folder, RTL folder, run names
write_lists() {
  python3 - "$1" "$2" "$design" "$probe" "$runs" "$3" <<'PYTHON'
import json
import os
import sys

folder, rtl, design_file, probe, runs, selected = sys.argv[1:]
design = json.load(open(design_file))
files = ["sim/macros/fakeram7_64x256.sv", "sim/macros/fakeram7_256x32.sv",
         "sim/macros/fakeregfile_64x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv"]
for path in design["files"]:
    if "/rtl/" not in path:
        sys.exit(f"interface probe: {path} is not in an rtl folder")
    mapped = os.path.join(rtl, path.split("/rtl/", 1)[1])
    if not os.path.isfile(mapped):
        sys.exit(f"interface probe: {mapped} is missing")
    files.append(mapped)
table = {}
for line in runs.splitlines():
    fields = line.split("\t")
    table[fields[0]] = fields[1:]
names = selected.split(",") if selected else list(table)
for name in names:
    if name not in table:
        sys.exit(f"interface probe: no run {name}")
    scenario, *lanes = table[name]
    defines = [f"+define+GARUT_LANES={lanes[0]}"] if lanes and lanes[0] else []
    with open(os.path.join(folder, f"{name}.f"), "w") as listing:
        listing.write("\n".join(files + defines + [f"+incdir+{probe}", f"{probe}/probe_tb.sv",
                                                   f"+scenario={scenario}"]) + "\n")
PYTHON
}

# one run: its result file holds the verdict, the error count and the seconds taken
run_one() {
  local listing=$1
  local log="${listing%.f}.log"
  local scenario
  local status=0
  local start=$SECONDS
  local errors
  scenario=$(grep '^+scenario=' "$listing" | cut -d= -f2)
  timeout "$time_limit" make --no-print-directory -s -f tools/tools.mk -f scripts/sim.mk simulation \
    SIM_THREADS="$threads" SIM_LIST="$listing" SIM_TOP=probe_tb SIM_LOG="$log" > /dev/null 2>&1 || status=$?
  errors=$(sed -n "s/^PROBE END $scenario errors \([0-9]*\) .*/\1/p" "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL	${errors:--}	$((SECONDS - start))	no end within $time_limit s" > "${listing%.f}.result"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL	${errors:--}	$((SECONDS - start))	simulation failed (exit $status)" > "${listing%.f}.result"
  elif [ -z "$errors" ]; then
    echo "FAIL	-	$((SECONDS - start))	no PROBE END line" > "${listing%.f}.result"
  elif [ "$errors" -ne 0 ]; then
    echo "FAIL	$errors	$((SECONDS - start))	errors" > "${listing%.f}.result"
  else
    echo "PASS	0	$((SECONDS - start))	" > "${listing%.f}.result"
  fi
}

# the lines of a log that give its scenario's figures
figures() {
  local log=$1
  local scenario=$2
  grep -E '^(PROBE END|ERROR)' "$log"
  case $scenario in
    reset_ready)
      grep '^reset_ready:' "$log" | sed 's/phase [0-9]* //' | sort -u ;;
    slverr)
      grep -E '^slverr: .*(ok|MISMATCH)$' "$log" | awk '
        { trials++; if ($NF == "MISMATCH") { mismatches++; print } else if ($(NF - 1) == "2") slverr++ }
        END { printf "slverr: %d trials, %d answered SLVERR as expected, %d mismatches\n", trials, slverr, mismatches }' ;;
    frame_end | frame_end_random | drop_lengths)
      grep -E ': (whole frames|dropped frames|beats taken later|FRAMES_DROPPED)' "$log" ;;
    pause)
      grep -E '^pause: (gaps|rule)' "$log"
      grep -E '^pause: stop after' "$log" | sed -E 's/stop after [0-9]+ beats/stop after n beats/' | sort | uniq -c |
        sed -E 's/^ *([0-9]+) (.*)/\2 (\1 trials)/' ;;
    registers)
      grep -E '^registers: after all-ones write' "$log" |
        awk '{ words = words " " $5 "=" $7 } END { print "registers: after all-ones writes," words }'
      grep -E '^(status|one-beat frame|counts|clear|reg reset write [0-9])' "$log" ;;
    failed_frames)
      grep -E '^flags: after' "$log" | awk '{ count[$NF]++ } END { for (word in count) printf "flags: %d reads after a core reset %s\n", count[word], word }'
      grep -E '^egress reset' "$log" ;;
    flag_latency)
      grep '^flag_latency:' "$log" ;;
    write_pattern)
      grep -E '^write_pattern: (busy|free) run [0-9]+: ' "$log" ;;
    read_with_write)
      grep '^read_with_write:' "$log" | sed -E 's/.*\((\+[0-9]+) after the response\)/\1/' | sort | uniq -c |
        awk '{ printf "read_with_write: rvalid %s edges after the write response in %d trials\n", $2, $1 }' ;;
  esac
}

# every listed run of a folder, $jobs at a time, then a report of each
run_folder() {
  local folder=$1
  local listing
  local name
  for listing in "$folder"/*.f; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_one "$listing" &
  done
  wait
  for listing in "$folder"/*.f; do
    name=$(basename "$listing" .f)
    IFS=$'\t' read -r verdict errors seconds reason < "$folder/$name.result"
    echo "$name: $verdict in $seconds s${reason:+, $reason}"
    { figures "$folder/$name.log" "$(grep '^+scenario=' "$listing" | cut -d= -f2)" || true; } | sed 's/^/  /'
  done
}

# a clean folder with the lists of the given runs: folder, RTL folder, run names
prepare() {
  mkdir -p "$1"
  rm -f "$1"/*.f "$1"/*.log "$1"/*.result
  write_lists "$1" "$2" "$3"
}

if [ -z "$expect_fail" ]; then
  prepare "$work" "$rtl" ""
  echo "interface probe on $rtl"
  run_folder "$work"
  failed=$({ grep -l '^FAIL' "$work"/*.result || true; } | xargs -r -n1 basename | sed 's/\.result$//' | paste -sd' ' -)
  total=$(ls "$work"/*.result | wc -l)
  if [ -n "$failed" ]; then
    echo "interface probe: $(wc -w <<< "$failed") of $total runs failed: $failed"
    exit 1
  fi
  echo "interface probe: every run of $total passes"
  exit 0
fi

prepare "$work/expect_fail/mended" "$mended" "$expect_fail"
prepare "$work/expect_fail/failing" "$rtl" "$expect_fail"
echo "interface probe on $mended, where $expect_fail must pass"
run_folder "$work/expect_fail/mended"
echo "interface probe on $rtl, where $expect_fail must end with errors"
run_folder "$work/expect_fail/failing"

problems=0
for name in ${expect_fail//,/ }; do
  IFS=$'\t' read -r verdict errors seconds reason < "$work/expect_fail/mended/$name.result"
  if [ "$verdict" != PASS ]; then
    echo "expect fail: $name fails on the mended RTL"
    problems=$((problems + 1))
  fi
  IFS=$'\t' read -r verdict errors seconds reason < "$work/expect_fail/failing/$name.result"
  if [ "$errors" = - ] || [ "$errors" -eq 0 ] || [ "$reason" != errors ]; then
    echo "expect fail: $name is not caught on $rtl ($verdict${reason:+, $reason})"
    problems=$((problems + 1))
  else
    echo "expect fail: $name caught on $rtl with $errors errors, passes on the mended RTL"
  fi
done
[ "$problems" -eq 0 ]
