#!/usr/bin/env python3
"""Threshold voltage shares and utilization"""

import argparse
import os
import re
import sys

FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

failures = []


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def read_lef(path, masters, sites):
    if not os.path.isfile(path):
        fail(f"LEF {path} is missing")
    kind, name, site = None, None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                kind, name = "macro", words[1]
                masters[name] = {"class": "", "size": None}
            elif words[0] == "SITE" and kind != "macro":
                kind, site = "site", words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                kind = None
            elif kind == "macro" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif kind == "macro" and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif kind == "site" and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))


def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    design, units, rows, components = None, None, [], []
    expected = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    continue
                match = COMPONENT.match(line)
                if match:
                    components.append(match.groups())
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    fail(f"{path}: unreadable row: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(count_x), int(step_x)))
            elif line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                inside = True
    if design is None or units is None:
        fail(f"{path} has no DESIGN or UNITS line")
    if expected is None:
        fail(f"{path} has no COMPONENTS section")
    if expected != len(components):
        fail(f"{path} declares {expected} components and lists {len(components)}")
    return design, units, rows, components


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return "other"


def count(components, masters):
    counts = {"cells": 0, "physical": 0, "macros": {}, "flavours": {}, "cell_area": 0.0, "macro_area": 0.0,
              "tap_area": 0.0, "spares": 0, "spare_area": 0.0}
    for name, master in components:
        if master not in masters:
            fail(f"component {name}: master {master} is in no LEF")
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
            counts["macro_area"] += width * height
        elif kind.startswith(PHYSICAL_CLASSES):
            counts["physical"] += 1
            if kind == "CORE WELLTAP":
                counts["tap_area"] += width * height
        elif kind.startswith("CORE"):
            counts["cells"] += 1
            counts["cell_area"] += width * height
            if name.startswith("spare_"):
                counts["spares"] += 1
                counts["spare_area"] += width * height
            label = flavour(master)
            counts["flavours"][label] = counts["flavours"].get(label, 0) + 1
        else:
            fail(f"component {name}: master {master} has class '{kind}', which is not counted")
    return counts


def share(counts):
    return counts["flavours"].get("SLVT", 0) / counts["cells"] if counts["cells"] else 0.0


def describe(counts):
    return ", ".join(f"{name} {number}" for name, number in sorted(counts["flavours"].items()))


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, and utilization of the core")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--block-def", action="append", default=[],
                        help="DEF of a hardened block placed in this one, to count the whole design")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the cells, in percent")
    parser.add_argument("--utilization", action="store_true", help="report the utilization of the core")
    args = parser.parse_args()

    masters, sites = {}, {}
    for path in args.lef:
        read_lef(path, masters, sites)
    print(f"read {len(masters)} masters from {len(args.lef)} LEF files", flush=True)

    print(f"reading {args.def_file}", flush=True)
    design, units, rows, components = read_def(args.def_file)
    counts = count(components, masters)
    if counts["cells"] == 0:
        fail(f"{design} has no standard cells")
    macros = ", ".join(f"{number} {name}" for name, number in sorted(counts["macros"].items())) or "none"
    print(f"{design}: {len(components)} components, {counts['cells']} standard cells, "
          f"{counts['physical']} tap, fill and decap cells, macros: {macros}", flush=True)
    print(f"  flavours: {describe(counts)}", flush=True)
    limit = args.limit / 100.0
    check(share(counts) <= limit,
          f"{design}: SLVT {counts['flavours'].get('SLVT', 0)} of {counts['cells']} cells, "
          f"{share(counts):.1%} (at most {limit:.0%})")

    # Whole design, each hardened block counted once for every instance
    if args.block_def:
        total = {"cells": counts["cells"], "flavours": dict(counts["flavours"])}
        for path in args.block_def:
            print(f"reading {path}", flush=True)
            block, _, _, block_components = read_def(path)
            instances = counts["macros"].get(block, 0)
            if instances == 0:
                fail(f"{design} holds no instance of {block}")
            inner = count(block_components, masters)
            print(f"  {block}: {inner['cells']} standard cells ({describe(inner)}), {instances} instances",
                  flush=True)
            total["cells"] += instances * inner["cells"]
            for name, number in inner["flavours"].items():
                total["flavours"][name] = total["flavours"].get(name, 0) + instances * number
        check(share(total) <= limit,
              f"{design} with its blocks: SLVT {total['flavours'].get('SLVT', 0)} of {total['cells']} cells, "
              f"{share(total):.1%} (at most {limit:.0%})")

    # Cells, taps and macros over the rows' outline
    if args.utilization:
        if not rows:
            fail(f"{args.def_file} has no rows")
        missing = {site for site, *_ in rows if site not in sites}
        if missing:
            fail(f"row sites {sorted(missing)} are in no LEF")
        left = min(x for _, x, _, _, _ in rows) / units
        right = max(x + count_x * step_x for _, x, _, count_x, step_x in rows) / units
        bottom = min(y for _, _, y, _, _ in rows) / units
        top = max(y / units + sites[site][1] for site, _, y, _, _ in rows)
        core = (right - left) * (top - bottom)
        used = counts["cell_area"] + counts["tap_area"] + counts["macro_area"]
        print(f"{design}: core {right - left:.3f} x {top - bottom:.3f} um, cells {counts['cell_area']:.0f} um2, "
              f"taps {counts['tap_area']:.0f} um2, macros {counts['macro_area']:.0f} um2, "
              f"utilization {used / core:.1%}", flush=True)
        print(f"{design}: {counts['spares']} spare cells of {counts['spare_area']:.1f} um2, "
              f"{counts['cells'] - counts['spares']} other cells, "
              f"utilization {(used - counts['spare_area']) / core:.1%} without the spares", flush=True)

    if failures:
        print(f"SHARES FAIL  {len(failures)} failed", flush=True)
        sys.exit(1)
    print("SHARES PASS", flush=True)


if __name__ == "__main__":
    main()
