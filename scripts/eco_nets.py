#!/usr/bin/env python3
"""Lists the nets whose routing an ECO changed, by comparing two DEF files, and sorts them into
nets that the ECO made, released nets whose pins it changed, and released nets that the router
moved as neighbours."""
import argparse
import hashlib
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    result = {}
    for block in text[start:end].split("\n    - ")[1:]:
        head, _, rest = block.partition("+ ROUTED")
        name = head.split()[0]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        route = hashlib.sha256(rest.split(";")[0].encode()).hexdigest() if rest else ""
        result[name] = (pins, route)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--list", action="store_true", help="name every net, not only the counts")
    args = parser.parse_args()
    before = nets(args.start)
    after = nets(args.final)
    groups = {"new": [], "pins changed": [], "neighbour": [], "removed": []}
    for name, (pins, route) in after.items():
        if name not in before:
            groups["new"].append(name)
        elif before[name][0] != pins:
            groups["pins changed"].append(name)
        elif before[name][1] != route:
            groups["neighbour"].append(name)
    groups["removed"] = [name for name in before if name not in after]
    total = len(groups["new"]) + len(groups["pins changed"]) + len(groups["neighbour"])
    print(f"nets rerouted: {total}")
    for group, names in groups.items():
        print(f"  {group}: {len(names)}")
        if args.list or group in ("neighbour", "removed"):
            for name in sorted(names):
                print(f"    {name}")
    if groups["removed"]:
        sys.exit("a released net is gone")


if __name__ == "__main__":
    main()
