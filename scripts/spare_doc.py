#!/usr/bin/env python3
"""Holds the spare-cell tables of doc/spare_cells.rst to the tables that the spare-cell check
wrote from the final layouts, or writes them there with --update."""
import argparse
import sys
from pathlib import Path

MARKERS = {
    "lane": (".. spare groups of the partition, generated", ".. end of the partition's spare groups"),
    "top": (".. spare groups of the top, generated", ".. end of the top's spare groups"),
    "eco2": (".. spare use of the top after ECO 2, generated", ".. end of the top's spare use after ECO 2"),
}

LABELS = {"lane": "partition's groups", "top": "top's groups", "eco2": "top's spares after ECO 2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--eco2", help="ECO 2's use of the top's spares, for a document that has its tables")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", action="store_true")
    mode.add_argument("--update", action="store_true")
    args = parser.parse_args()

    text = Path(args.doc).read_text()
    faults = []
    tables = [("lane", args.lane), ("top", args.top)] + ([("eco2", args.eco2)] if args.eco2 else [])
    for level, table in tables:
        begin, end = MARKERS[level]
        if begin not in text or end not in text:
            sys.exit(f"spare doc: {args.doc} lacks the markers of the {LABELS[level]}")
        head, rest = text.split(begin, 1)
        body, tail = rest.split(end, 1)
        fresh = "\n\n" + Path(table).read_text() + "\n"
        if body != fresh:
            faults.append(f"the {LABELS[level]} differ from the layout's")
        text = head + begin + fresh + end + tail
    if args.update:
        Path(args.doc).write_text(text)
        print(f"spare doc: {args.doc} written")
        return
    for fault in faults:
        print(f"spare doc: {fault} (make spare-doc SPARE_DOC_UPDATE=1 writes it)")
    print(f"spare doc: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
