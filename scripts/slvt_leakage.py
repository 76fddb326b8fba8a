#!/usr/bin/env python3
"""Leakage of SLVT cells with setup slack to spare"""

import argparse
import csv
import glob
import gzip
import os
import re
import sys

UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_leakage(path, leakage):
    """Leakage of each cell in uW: the group without a condition, else the mean of the conditional ones"""
    opener = gzip.open if path.endswith(".gz") else open
    scale, cell, group, when, value = None, None, False, None, None
    plain, conditional = {}, {}
    with opener(path, "rt") as liberty:
        for line in liberty:
            text = line.strip()
            if text.startswith("leakage_power_unit"):
                unit = re.search(r'"(\S+)"', text).group(1)
                if unit not in UNITS:
                    fail(f"{path}: leakage unit {unit} is not known")
                scale = UNITS[unit]
            elif text.startswith("cell ("):
                cell = re.search(r"cell \((\S+)\)", text).group(1)
            elif text.startswith("leakage_power ()"):
                group, when, value = True, None, None
            elif group and text.startswith("value"):
                value = float(text.split(":")[1].strip(' ;"'))
            elif group and text.startswith("when"):
                when = text
            elif group and text == "}":
                group = False
                if value is not None and when:
                    conditional.setdefault(cell, []).append(value)
                elif value is not None:
                    plain[cell] = plain.get(cell, 0.0) + value
    if scale is None:
        fail(f"{path} gives no leakage unit")
    for name in set(plain) | set(conditional):
        if name in plain:
            leakage[name] = plain[name] * scale
        else:
            values = conditional[name]
            # the VSS groups are zero, so only the supply's states count
            nonzero = [value for value in values if value != 0.0] or values
            leakage[name] = sum(nonzero) / len(nonzero) * scale


def main():
    parser = argparse.ArgumentParser(description="Leakage that LVT twins of SLVT cells with setup slack would save")
    parser.add_argument("--slack", required=True, help="table of slvt_slack.tcl")
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--corner", default="TT", help="corner of the leakage figures")
    parser.add_argument("--threshold", action="append", type=float, required=True,
                        help="least setup slack at SS, in ps, for a cell to count")
    parser.add_argument("--slices", type=int, default=8, help="slice copies in the flat design")
    args = parser.parse_args()

    # Leakage of every SLVT and LVT cell at the corner
    leakage = {}
    files = [path for vt in ("SLVT", "LVT") for path in
             glob.glob(os.path.join(args.liberty_dir, f"asap7sc7p5t_*_{vt}_{args.corner}_nldm_*.lib*"))
             if "FAKE" not in path]
    if not files:
        fail(f"no {args.corner} Liberty in {args.liberty_dir}")
    for path in sorted(files):
        read_leakage(path, leakage)
    print(f"read the leakage of {len(leakage)} cells from {len(files)} files", flush=True)

    # Read the slack table
    with open(args.slack) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{args.slack} holds no cell")
    print(f"read {len(rows)} SLVT cells from {args.slack}", flush=True)

    print("level\tthreshold_ps\tcells\tslvt_leakage_uw\tlvt_leakage_uw\tsaved_uw")
    for threshold in args.threshold:
        totals = {}
        for row in rows:
            if row["clock"] == "1" or row["slack_ps"] == "INF" or float(row["slack_ps"]) <= threshold:
                continue
            twin = row["cell"][:-len("_SL")] + "_L"
            if row["cell"] not in leakage or twin not in leakage:
                fail(f"{row['instance']}: no leakage for {row['cell']} or {twin}")
            for level in (row["level"], "block"):
                count, slvt, lvt = totals.get(level, (0, 0.0, 0.0))
                totals[level] = (count + 1, slvt + leakage[row["cell"]], lvt + leakage[twin])
        for level in ("slice", "top", "block"):
            count, slvt, lvt = totals.get(level, (0, 0.0, 0.0))
            if level == "slice":
                # one slice copy; the flat design holds every copy
                count, slvt, lvt = count / args.slices, slvt / args.slices, lvt / args.slices
            print(f"{level}\t{threshold:.0f}\t{count:.0f}\t{slvt:.1f}\t{lvt:.1f}\t{slvt - lvt:.1f}", flush=True)


if __name__ == "__main__":
    main()
