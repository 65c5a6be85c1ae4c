#!/usr/bin/env bash
# passes when the spare-cell check fails on broken copies of a final DEF that it passes: a group
# removed from the middle or from the end, an input of a spare gate left open, and a spare flop
# on a scan chain
# usage: scripts/check_spares_negative.sh DEF LEF... (the partition's, at its 25 um limit)
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: $0 DEF LEF..." >&2
  exit 2
fi
source_def=$1
shift
work=${SPARE_CHECKS_WORK:-build/spare_checks}
rm -rf "$work"
mkdir -p "$work"

extra=()
check() {
  local def=$1
  shift
  python3 scripts/check_spares.py --def "$def" --lef "$@" --max-distance 25 "${extra[@]}"
}

# the DEF as it stands must pass, or a failure below proves nothing
if ! check "$source_def" "$@" > "$work/clean.txt"; then
  tail -5 "$work/clean.txt"
  echo "spare checks: the unbroken DEF fails already"
  exit 1
fi

python3 - "$source_def" "$work" <<'EOF'
import re
import sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()
names = re.findall(r"^\s*-\s+(spare_tie_(\d+))\s", text, re.M)
groups = sorted(int(index) for _, index in names)
middle = groups[len(groups) // 2]


def remove_pin(text, inst, pin):
    return re.sub(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)", "", text, count=1)


def add_pin(text, net, inst, pin):
    return re.sub(r"^(\s*-\s+" + re.escape(net) + r")(\s)", r"\1 ( " + inst + " " + pin + r" )\2", text,
                  count=1, flags=re.M)


# a whole group taken out of the components and the nets
def remove_group(text, group):
    pattern = rf"(spare_{group}_[a-z]+\d+|spare_tie_{group})"
    text = re.sub(r"^\s*-\s+" + pattern + r"\s[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"\(\s*" + pattern + r"\s+\S+\s*\)", "", text)
    text = re.sub(r"^\s*-\s+spare_" + str(group) + r"_tie\s[^;]*;\n", "", text, flags=re.M)
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    count = len(re.findall(r"^\s*-\s+\S+\s+\S+", section, re.M))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count} ;", text, flags=re.M)


open(f"{work}/group_removed.def", "w").write(remove_group(text, middle))
open(f"{work}/last_removed.def", "w").write(remove_group(text, groups[-1]))
open(f"{work}/groups", "w").write(f"{len(groups)}\n")

# one input of a spare gate off its tie net
open(f"{work}/input_open.def", "w").write(remove_pin(text, f"spare_{groups[0]}_nand0", "B"))

# a spare flop's SI on a link of a scan chain: a net from a flop's QN to another flop's SI
links = re.findall(r"^\s*-\s+(\S+)\s+\(\s*(?!spare_)(\S+)\s+QN\s*\)\s+\(\s*(?!spare_)\S+\s+SI\s*\)", text, re.M)
if not links:
    sys.exit("spare checks: no scan link found in the DEF")
link = links[0][0]
chained = remove_pin(text, f"spare_{groups[0]}_flop0", "SI")
open(f"{work}/flop_chained.def", "w").write(add_pin(chained, link, f"spare_{groups[0]}_flop0", "SI"))
print(f"spare checks: group {middle} or {groups[-1]} removed, spare_{groups[0]}_nand0/B opened, "
      f"spare_{groups[0]}_flop0/SI put on {link}")
EOF

status=0
expect() {
  local label=$1
  local def=$2
  local message=$3
  shift 3
  local result=0
  check "$def" "$@" > "${def%.def}.txt" || result=$?
  if [ "$result" -ne 0 ] && grep -q "$message" "${def%.def}.txt"; then
    echo "$label: the check fails with \"$(grep -m1 -o "MISS .*$message.*" "${def%.def}.txt")\""
  else
    echo "$label: FAIL, the check did not catch it (exit $result, see ${def%.def}.txt)"
    status=1
  fi
}

expect "group removed" "$work/group_removed.def" "missing from the numbering" "$@"
extra=(--groups "$(cat "$work/groups")")
expect "last group removed" "$work/last_removed.def" "groups, not" "$@"
extra=()
expect "input open" "$work/input_open.def" "nand0/B open" "$@"
expect "flop on a chain" "$work/flop_chained.def" "on a scan chain" "$@"
exit $status
