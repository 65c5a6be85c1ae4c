#!/usr/bin/env python3
"""Writes the cells of a synthesized patch module as Tcl data for an ECO script.

Each instance becomes {name master {pin net ...}}. Nets inside the module get the prefix, and
a module port bit keeps its name behind 'port:', for the ECO script to join to the database.
"""
import argparse
import re
import sys


def read_module(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if re.search(r"\bassign\b", body):
        sys.exit(f"{path}: assign statements are not supported, every connection must be a cell pin")
    cells = []
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", pins)
        cells.append((name.lstrip("\\"), master, connections))
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", required=True, help="prefix of the module's own nets and gates")
    parser.add_argument("--names", help="a netlist of the whole design, whose register names the new registers take")
    args = parser.parse_args()
    ports, cells = read_module(args.netlist)
    full_names = {}
    if args.names:
        for name in re.findall(r"\\(\S+\$\S+)\s", open(args.names).read()):
            full_names.setdefault(name.split("$")[0], name)
    port_names = set(ports)
    print("set eco_cells {")
    for name, master, connections in cells:
        pins = []
        for pin, net in connections:
            if not net:
                sys.exit(f"{name}/{pin}: unconnected pin")
            base = net.split("[")[0].strip()
            if base in port_names:
                pins.append(f"{pin} port:{net.replace(' ', '')}")
            elif re.fullmatch(r"_\d+_", net):
                pins.append(f"{pin} {args.prefix}_net{int(net.strip('_'))}")
            else:
                sys.exit(f"{name}/{pin}: net {net} is neither a port nor an internal net")
        # gates get a name of the prefix, registers the whole design's name
        if re.fullmatch(r"_\d+_", name):
            name = f"{args.prefix}_cell{int(name.strip('_'))}"
        elif args.names:
            if name.split("$")[0] not in full_names:
                sys.exit(f"{name}: no register of that name in {args.names}")
            name = full_names[name.split("$")[0]]
            # the database keeps a register's bit brackets escaped, as DEF writes them
            name = name.replace("[", "\\[").replace("]", "\\]")
        print(f"  {{{{{name}}} {master} {{{' '.join(pins)}}}}}")
    print("}")


if __name__ == "__main__":
    main()
