#!/usr/bin/env bash
# runs every continuous-integration step in five parallel groups, goes on after a failure,
# and ends with a count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results
threads=${CI_THREADS:-7}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> build/ci/results
  else
    echo "FAIL $name $((SECONDS - start))" >> build/ci/results
  fi
}

# a run cut short by --only or --early ends SIGNOFF PARTIAL when its checks pass, and SIGNOFF
# OPEN when all that failed stands in signoff/pending; both exit 0
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -qE "^SIGNOFF (PARTIAL|OPEN)" "$log" && [ "$status" -eq 0 ]
}

function_group() {
  step lane_function signoff_partial signoff/garut_row_lane.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci_lane_function
  step top_function signoff_partial signoff/garut_ecc.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci_top_function
}

# the ECO's configuration: the release's RTL and bench with the patches of eco/ applied
eco_group() {
  step eco_function signoff_partial signoff/garut_ecc_eco1.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci_eco_function
  step unit_benches make NUM_CORES="$threads" unit-benches
}

# the 1.1 GHz grade of both levels, on the same patched RTL and bench
grade_group() {
  step grade_lane_function signoff_partial signoff/garut_row_lane_g1100.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_grade_lane_function
  step grade_top_function signoff_partial signoff/garut_ecc_g1100.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_grade_top_function
}

# the low-power revision of both levels on its patched RTL and the same bench
lp_group() {
  step lp_lane_function signoff_partial signoff/garut_row_lane_lp.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_lp_lane_function
  step lp_top_function signoff_partial signoff/garut_ecc_lp.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_lp_top_function
}

flow_group() {
  step lane_flow make NUM_CORES="$threads" place-lane check-floorplan
  # the revision's partition, placed in the release's outline with its spare cells and gated memory
  # clocks, with the same checks
  step lp_lane_flow make NUM_CORES="$threads" lp-place-lane
  step lane_equivalence make NUM_CORES="$threads" equivalence-lane
  step lane_early signoff_partial signoff/garut_row_lane.toml \
    --early build/garut_row_lane/results/asap7/garut_row_lane/base/3_place.def --out build/signoff/ci_lane_early
  step top_synthesis make NUM_CORES="$threads" synth-top
  step top_early signoff_partial signoff/garut_ecc.toml --early build/garut_ecc/synth/garut_ecc.v \
    --out build/signoff/ci_top_early
  step lanes make NUM_CORES="$threads" lanes-check
}

step model python3 -m pytest -q tests/model
step cases bash -c "python3 model/generate_cases.py && git diff --exit-code --stat -- tests/cases"
# the patched sources, which the ECO's, the grade's and the revision's groups read
step eco_sources make eco-sources
step lp_sources make lp-sources

function_group &
function_pid=$!
flow_group &
flow_pid=$!
eco_group &
eco_pid=$!
grade_group &
grade_pid=$!
lp_group &
lp_pid=$!
wait $function_pid $flow_pid $eco_pid $grade_pid $lp_pid

echo
while read -r verdict name seconds; do
  printf '%-4s %-18s %5s s   build/ci/%s.log\n' "$verdict" "$name" "$seconds" "$name"
done < build/ci/results
for name in $(awk '$1 == "FAIL" {print $2}' build/ci/results); do
  echo
  echo "last lines of build/ci/$name.log:"
  tail -25 "build/ci/$name.log" | sed 's/^/  | /'
done
passed=$(grep -c '^pass' build/ci/results)
failed=$(grep -c '^FAIL' build/ci/results)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
