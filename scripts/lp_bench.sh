#!/usr/bin/env bash
# usage: scripts/lp_bench.sh RELEASE_SOURCES PATCHED_SOURCES WORK, after make eco-sources and lp-sources
set -euo pipefail
cd "$(dirname "$0")/.."

release=$1
patched=$2
work=$3
design=designs/garut_ecc_eco1.json
for source in "$release" "$patched"; do
  if [ ! -f "$source/.patched" ]; then
    echo "lp-bench: no patched sources in $source" >&2
    exit 1
  fi
done

# the bench is release 1.1's, and the revision must not change it
if ! diff -r "$release/tb" "$patched/tb"; then
  echo "lp-bench: the revision's bench differs from release 1.1's"
  exit 1
fi

# every run on the patched RTL, its files standing in for the release's by name
FOUR_STATE_DESIGN=$design FOUR_STATE_WORK=$work scripts/sim_four_state.sh $(find "$patched/rtl" -name '*.sv' | sort)
if grep -l "$release/rtl/" "$work"/run*.f; then
  echo "lp-bench: these runs read release RTL"
  exit 1
fi

# The same runs on release 1.1's RTL must print the same lines, since the gates only stop
# clock edges on which a memory does nothing. The simulator's warnings name files and lines,
# which the patch moves.
FOUR_STATE_DESIGN=$design FOUR_STATE_WORK=$work/release scripts/sim_four_state.sh > "$work/release.log" \
  || { cat "$work/release.log"; exit 1; }
differing=0
for listing in "$work"/run*.f; do
  log=${listing%.f}.log
  grep -v ': warning: ' "$log" > "$log.lines" || true
  grep -v ': warning: ' "$work/release/$(basename "$log")" > "$work/release/$(basename "$log").lines" || true
  if ! cmp -s "$log.lines" "$work/release/$(basename "$log").lines"; then
    echo "$(grep '^+test=' "$listing"): output differs from release 1.1's"
    differing=$((differing + 1))
  fi
done
echo "runs whose output differs from release 1.1's: $differing"

# figures as the bench prints them
for listing in "$work"/run*.f; do
  figures=$(sed -n 's/^FIGURE //p' "${listing%.f}.log" | paste -sd, - | sed 's/,/, /g')
  if [ -n "$figures" ]; then
    echo "$(grep '^+test=' "$listing"): $figures"
  fi
done
[ "$differing" -eq 0 ]
