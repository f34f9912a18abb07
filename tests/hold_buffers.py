#!/usr/bin/env python3
"""Count the hold buffers in a final netlist and fail above a limit.

The layout's hold repair names each buffer that it inserts hold<N>. The
check reads the structural netlist that the layout wrote, counts the cell
instances so named, and fails above the limit, on a missing or unreadable
netlist, and on a netlist in which no cell instance is found.

    hold_buffers.py --netlist FILE --limit N [--prefix hold]
"""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def count(text, prefix):
    instances = 0
    buffers = 0
    name_pattern = re.compile(r"^" + re.escape(prefix) + r"[0-9]+$")
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances += 1
        if name_pattern.match(name):
            buffers += 1
    return instances, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", required=True, type=int)
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"HOLD BUFFERS FAIL: cannot read {args.netlist}: {error}")
        return 1
    instances, buffers = count(text, args.prefix)
    if instances == 0:
        print(f"HOLD BUFFERS FAIL: no cell instance found in {args.netlist}")
        return 1
    line = f"{buffers:,} hold buffers among {instances:,} cell instances in {args.netlist}, limit {args.limit:,}"
    if buffers > args.limit:
        print(f"HOLD BUFFERS FAIL: {line}")
        return 1
    print(f"HOLD BUFFERS PASS: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
