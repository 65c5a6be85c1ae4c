#!/usr/bin/env bash
# runs every continuous-integration step in four groups side by side, goes on after a failure,
# and ends with a count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results

# The four groups share the machine's cores, so each runs its tools on a quarter of them, rounded
# up. CI_THREADS sets a group's share instead. The layout stages keep their own 8 threads.
groups=4
cores=$(nproc)
threads=${CI_THREADS:-$(((cores + groups - 1) / groups))}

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

# Mutants and coverage run on release 1.0's two levels and on every level whose RTL differs from
# theirs: ECO 1's top, both levels of the low-power revision and release 1.4's top. The 1.1 GHz grade
# has release 1.0's partition RTL and ECO 1's top RTL, so it runs lock, design and bench alone.
function_checks=lock,design,bench,coverage,mutants

# Each group starts with a top-level configuration, whose mutants take longest, and the shorter
# steps follow, so that the four groups end about together.
release_group() {
  step top_function signoff_partial signoff/garut_ecc.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_top_function
  step lane_function signoff_partial signoff/garut_row_lane.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_lane_function
  step grade_top_function signoff_partial signoff/garut_ecc_g1100.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_grade_top_function
  step top_synthesis make NUM_CORES="$threads" synth-top
  step top_early signoff_partial signoff/garut_ecc.toml -j "$threads" --early build/garut_ecc/synth/garut_ecc.v \
    --out build/signoff/ci_top_early
}

eco_group() {
  step eco_function signoff_partial signoff/garut_ecc_eco1.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_eco_function
  step grade_lane_function signoff_partial signoff/garut_row_lane_g1100.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_grade_lane_function
  step lanes make NUM_CORES="$threads" lanes-check
  step unit_benches make NUM_CORES="$threads" unit-benches
}

lp_group() {
  step lp_top_function signoff_partial signoff/garut_ecc_lp.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_lp_top_function
  step lp_lane_function signoff_partial signoff/garut_row_lane_lp.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_lp_lane_function
}

# Both partitions' placements read the release's outline, which the first of them makes, so they
# stay in one group.
r14_flow_group() {
  step r14_function signoff_partial signoff/garut_ecc_r14.toml --only $function_checks \
    -j "$threads" --out build/signoff/ci_r14_function
  step lane_flow make NUM_CORES="$threads" place-lane check-floorplan
  step lane_equivalence make NUM_CORES="$threads" equivalence-lane
  step lane_early signoff_partial signoff/garut_row_lane.toml -j "$threads" \
    --early build/garut_row_lane/results/asap7/garut_row_lane/base/3_place.def --out build/signoff/ci_lane_early
  # the revision's partition, placed in the release's outline with its spare cells and gated memory
  # clocks, with the same checks
  step lp_lane_flow make NUM_CORES="$threads" lp-place-lane
}

step model python3 -m pytest -q tests/model
step cases bash -c "python3 model/generate_cases.py && git diff --exit-code --stat -- tests/cases"
# the patched sources, which the ECO's, the grade's, the revision's and release 1.4's configurations read
step eco_sources make eco-sources
step lp_sources make lp-sources
step r14_sources make r14-sources

release_group &
release_pid=$!
eco_group &
eco_pid=$!
lp_group &
lp_pid=$!
r14_flow_group &
r14_flow_pid=$!
wait $release_pid $eco_pid $lp_pid $r14_flow_pid

echo
while read -r verdict name seconds; do
  printf '%-4s %-19s %5s s   build/ci/%s.log\n' "$verdict" "$name" "$seconds" "$name"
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
