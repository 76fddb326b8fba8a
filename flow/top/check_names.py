#!/usr/bin/env python3
"""Netlist name check"""

import re
import sys

DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\s+(\[[^\]]*\]\s*)?(.+?);", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg"}


def names(path):
    text = open(path).read()
    nets = set()
    for match in DECLARATION.finditer(text):
        for name in match.group(3).split(","):
            nets.add(name.strip().lstrip("\\"))
    cells = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            cells.add(match.group(2).lstrip("\\"))
    return nets, cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_names.py NETLIST")
    print("check: reading %s" % sys.argv[1])
    nets, cells = names(sys.argv[1])
    if not nets or not cells:
        print("check: FAIL, found %d nets and %d cells" % (len(nets), len(cells)))
        return 1
    both = sorted(nets & cells)
    print("check: %d nets, %d cells" % (len(nets), len(cells)))
    if both:
        print("check: FAIL, %d names are both a cell and a net: %s" % (len(both), ", ".join(both[:10])))
        return 1
    print("check: PASS, no name is both a cell and a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
