#!/usr/bin/env python3
"""Scan enable floor on release 1.3's tables and planted copies"""

import argparse
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "FF")


def edit(path, kind, side, column, value):
    """Set one field of the row of kind and side."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[:2] == [kind, side]:
            fields[column] = value
            lines[number] = "\t".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(folder, corner):
    return os.path.join(folder, corner, "scan_enable.tsv")


def hold_at_floor(folder, floor):
    edit(table(folder, "FF"), "scan_flop", "min", 5, f"{floor:.6f}")


def hold_under_floor(folder, floor):
    edit(table(folder, "FF"), "scan_flop", "min", 5, f"{floor - 0.01:.6f}")


def setup_under_floor(folder, floor):
    hold_at_floor(folder, floor)
    edit(table(folder, "SS"), "clock_gate", "max", 5, f"{floor / 2:.6f}")


def drop_corner(folder, floor):
    hold_at_floor(folder, floor)
    shutil.rmtree(os.path.join(folder, "FF"))


def unparsed_slack(folder, floor):
    hold_at_floor(folder, floor)
    edit(table(folder, "FF"), "clock_gate", "min", 5, "342.58ps")


def drop_row(folder, floor):
    hold_at_floor(folder, floor)
    path = table(folder, "SS")
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if not line.startswith("clock_gate\tmin\t")]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


CASES = [
    # name, plant, expected exit, text the check must print
    ("release 1.3 as run", None, 1, "FF scan_flop hold: worst +0.03 ps, under the floor"),
    ("hold at FF raised to the floor", hold_at_floor, 0, "scan enable: PASS"),
    ("hold at FF 0.01 ps under the floor", hold_under_floor, 1, "FF scan_flop hold: worst {under:+.2f} ps, under the floor"),
    ("clock gate setup at SS under the floor", setup_under_floor, 1, "SS clock_gate setup: worst {half:+.2f} ps"),
    ("no FF table", drop_corner, 1, "FF: no scan enable timing"),
    ("unparsed slack at FF", unparsed_slack, 1, "does not parse"),
    ("no clock gate hold row at SS", drop_row, 1, "SS clock_gate hold: no row"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of SS and FF scan enable tables")
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    missed = 0
    for index, (name, plant, expected, text) in enumerate(CASES):
        folder = os.path.join(args.work, f"case_{index}")
        print(f"scan enable floor: {name}")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.tables, folder)
        if plant:
            plant(folder, args.floor)
        command = [sys.executable, "scripts/flat_scan_enable.py", "--flat", folder, "--corners", " ".join(CORNERS),
                   "--floor", str(args.floor), "--report", os.path.join(folder, "scan_enable.rpt")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        text = text.format(under=args.floor - 0.01, half=args.floor / 2)
        found = text in output
        if min(result.returncode, 1) == expected and found:
            print(f"  {'rejected' if expected else 'accepted'} as it should be: '{text}'")
        else:
            missed += 1
            print(f"  MISS: exit {result.returncode}, expected {expected}, '{text}' "
                  f"{'found' if found else 'not found'} in the output")
            print("\n".join(f"    {line}" for line in output.splitlines()[-8:]))
    print(f"scan enable floor: {len(CASES) - missed} of {len(CASES)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
