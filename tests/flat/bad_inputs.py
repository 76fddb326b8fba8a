#!/usr/bin/env python3
"""Flat timing checks on planted bad inputs"""

import argparse
import os
import shutil
import subprocess
import sys

MODE = "func"
CORNER = "SS"


def edit(path, change):
    """Rewrite a table line by line; change returns the new line, or None to drop it."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = [line for line in (change(number, line) for number, line in enumerate(lines)) if line is not None]
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def set_field(line, column, value):
    fields = line.split("\t")
    fields[column] = value
    return "\t".join(fields)


def copy_flat(source, folder):
    """The flat, slice-alone and scan enable tables of one good run, copied for planting."""
    shutil.rmtree(folder, ignore_errors=True)
    for part, names in ((os.path.join(MODE, CORNER), ("ports.tsv", "worst.tsv", "clocks.tsv")),
                        (os.path.join("slice", MODE, CORNER), ("port_slack.tsv",)),
                        (os.path.join("scan_enable", CORNER), ("scan_enable.tsv",))):
        os.makedirs(os.path.join(folder, part))
        for name in names:
            shutil.copy(os.path.join(source, part, name), os.path.join(folder, part, name))


def compare(folder, signoff):
    return [sys.executable, "scripts/flat_compare.py", "--flat", folder, "--signoff", signoff,
            "--alone", os.path.join(folder, "slice"), "--modes", MODE, "--corners", CORNER,
            "--report", os.path.join(folder, "flat_timing.rpt")]


def scan_enable(folder, floor):
    return [sys.executable, "scripts/flat_scan_enable.py", "--flat", os.path.join(folder, "scan_enable"),
            "--corners", CORNER, "--floor", str(floor), "--report", os.path.join(folder, "scan_enable.rpt")]


def heal_scan_enable(folder, floor):
    """Raise every scan enable slack to the floor, so that the copy passes before a plant."""
    def change(number, line):
        fields = line.split("\t")
        if number and fields[5] and float(fields[5]) < floor:
            fields[4], fields[5] = "0", f"{floor:.6f}"
        return "\t".join(fields)
    edit(os.path.join(folder, "scan_enable", CORNER, "scan_enable.tsv"), change)


def plant_design_negative(folder, floor):
    path = os.path.join(folder, MODE, CORNER, "worst.tsv")
    edit(path, lambda number, line: set_field(line, 2, "-0.7") if line.startswith("min\t") else line)


def drop_hold_section(folder, floor):
    path = os.path.join(folder, MODE, CORNER, "worst.tsv")
    edit(path, lambda number, line: None if line.startswith("min\t") else line)


def garble_design_slack(folder, floor):
    path = os.path.join(folder, MODE, CORNER, "worst.tsv")
    edit(path, lambda number, line: set_field(line, 2, "nan") if line.startswith("max\t") else line)


def remove_design_table(folder, floor):
    os.remove(os.path.join(folder, MODE, CORNER, "worst.tsv"))


def shift_alone_figure(folder, floor):
    """Move one output's slice-alone setup slack by 3 ps, beyond the 2 ps tolerance."""
    path = os.path.join(folder, "slice", MODE, CORNER, "port_slack.tsv")
    def change(number, line):
        fields = line.split("\t")
        if fields[0] == "scan_out[0]":
            fields[2] = f"{float(fields[2]) + 3.0:.6f}"
        return "\t".join(fields)
    edit(path, change)


def plant_scan_negative(folder, floor):
    heal_scan_enable(folder, floor)
    path = os.path.join(folder, "scan_enable", CORNER, "scan_enable.tsv")
    edit(path, lambda number, line: set_field(set_field(line, 5, "-2.5"), 4, "1")
         if line.startswith("clock_gate\tmax") else line)


def remove_scan_table(folder, floor):
    os.remove(os.path.join(folder, "scan_enable", CORNER, "scan_enable.tsv"))


def remove_scan_pins(folder, floor):
    heal_scan_enable(folder, floor)
    path = os.path.join(folder, "scan_enable", CORNER, "scan_enable.tsv")
    def change(number, line):
        if not line.startswith("clock_gate\t"):
            return line
        fields = line.split("\t")
        fields[2:8] = ["0", "0", "0", "", "", ""]
        return "\t".join(fields)
    edit(path, change)


CASES = [
    # name, plant, checker, expected exit, text the checker must print
    ("good copy of the run", None, "compare", 0, "flat: PASS"),
    ("negative hold in the flat design", plant_design_negative, "compare", 1, "1 path groups with negative slack"),
    ("no hold section in the design table", drop_hold_section, "compare", 1, "has no min path"),
    ("unparsed setup slack", garble_design_slack, "compare", 1, "does not parse"),
    ("no design table", remove_design_table, "compare", 1, "no worst path table"),
    ("slice-alone figure 3 ps off the sign-off", shift_alone_figure, "compare", 1,
     "1 slice-alone figures more than 2 ps from the sign-off"),
    ("scan enable copy raised to the floor", heal_scan_enable, "scan", 0, "scan enable: PASS"),
    ("negative setup at a clock gate's test enable", plant_scan_negative, "scan", 1,
     "clock_gate setup: 1 pins with negative slack"),
    ("no clock gate test enable found", remove_scan_pins, "scan", 1, "no enable pin found"),
    ("no scan enable table", remove_scan_table, "scan", 1, "no scan enable timing"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="a finished flat run, whose tables are copied")
    parser.add_argument("--signoff", required=True, help="the slice sign-off's timing folder")
    parser.add_argument("--scan-floor", type=float, required=True, help="least scan enable slack in ps")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    missed = 0
    for index, (name, plant, checker, expected, text) in enumerate(CASES):
        folder = os.path.join(args.work, f"case_{index}")
        print(f"bad inputs: {name}")
        copy_flat(args.flat, folder)
        if plant:
            plant(folder, args.scan_floor)
        command = compare(folder, args.signoff) if checker == "compare" else scan_enable(folder, args.scan_floor)
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        found = text in output
        status = min(result.returncode, 1)
        if status == expected and found:
            print(f"  {'rejected' if expected else 'accepted'} as it should be: '{text}'")
        else:
            missed += 1
            print(f"  MISS: exit {result.returncode}, expected {expected}, '{text}' "
                  f"{'found' if found else 'not found'} in the output")
            print("\n".join(f"    {line}" for line in output.splitlines()[-8:]))
    print(f"bad inputs: {len(CASES) - missed} of {len(CASES)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
