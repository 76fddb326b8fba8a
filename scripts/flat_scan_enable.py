#!/usr/bin/env python3
"""Scan enable slack in the flat design"""

import argparse
import math
import os
import sys

KINDS = ("scan_flop", "clock_gate")
SIDES = (("max", "setup"), ("min", "hold"))
COLUMNS = ["kind", "side", "pins", "reached", "negative", "slack_ps", "pin", "startpoint"]


def read_table(path):
    """Rows by kind and side; a missing, short or unparsed table raises LookupError."""
    if not os.path.isfile(path):
        raise LookupError(f"no scan enable timing at {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise LookupError(f"{path} has no header of {len(COLUMNS)} columns")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise LookupError(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in ("pins", "reached", "negative"):
                row[name] = int(row[name])
            row["slack_ps"] = float(row["slack_ps"]) if row["slack_ps"] else None
            if row["slack_ps"] is not None and not math.isfinite(row["slack_ps"]):
                raise ValueError(row["slack_ps"])
        except ValueError:
            raise LookupError(f"{path}:{number} does not parse: {line}") from None
        key = (row["kind"], row["side"])
        if row["kind"] not in KINDS or row["side"] not in dict(SIDES):
            raise LookupError(f"{path}:{number} names no known check: {line}")
        if key in rows:
            raise LookupError(f"{path}:{number} repeats the {row['kind']} {row['side']} row")
        rows[key] = row
    return rows


def check_corner(rows, corner, floor):
    """Failure messages for one corner."""
    failures = []
    for kind in KINDS:
        for side, name in SIDES:
            row = rows.get((kind, side))
            if row is None:
                failures.append(f"{corner} {kind} {name}: no row")
                continue
            if row["pins"] == 0:
                failures.append(f"{corner} {kind} {name}: no enable pin found")
            elif row["reached"] < row["pins"]:
                failures.append(f"{corner} {kind} {name}: {row['pins'] - row['reached']} of {row['pins']} pins "
                                "reached by no path")
            if row["slack_ps"] is None:
                if row["pins"]:
                    failures.append(f"{corner} {kind} {name}: no slack")
            elif row["slack_ps"] < 0:
                failures.append(f"{corner} {kind} {name}: {row['negative']} pins with negative slack, worst "
                                f"{row['slack_ps']:.2f} ps at {row['pin']} from {row['startpoint']}")
            elif row["slack_ps"] < floor:
                failures.append(f"{corner} {kind} {name}: worst {row['slack_ps']:+.2f} ps, under the floor of "
                                f"{floor:+.1f} ps, at {row['pin']} from {row['startpoint']}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder with one folder of tables for each corner")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--floor", type=float, required=True, help="least setup and hold slack in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not math.isfinite(args.floor):
        parser.error(f"--floor {args.floor} is not a number of ps")

    print(f"scan enable: tables in {args.flat}, floor {args.floor:+.1f} ps")
    failures = []
    if not args.corners.split():
        failures.append("no corner given")
    lines = [f"{'corner':<7} {'enables':<11} {'check':<6} {'pins':>7} {'reached':>8} {'negative':>9} "
             f"{'worst (ps)':>11}  pin"]
    for corner in args.corners.split():
        try:
            rows = read_table(os.path.join(args.flat, corner, "scan_enable.tsv"))
        except LookupError as error:
            failures.append(f"{corner}: {error}")
            continue
        for kind in KINDS:
            for side, name in SIDES:
                row = rows.get((kind, side))
                if row is None:
                    continue
                slack = f"{row['slack_ps']:.2f}" if row["slack_ps"] is not None else "-"
                lines.append(f"{corner:<7} {kind:<11} {name:<6} {row['pins']:>7} {row['reached']:>8} "
                             f"{row['negative']:>9} {slack:>11}  {row['pin']}")
        failures += check_corner(rows, corner, args.floor)

    verdict = "FAIL" if failures else "PASS"
    summary = (f"scan enable: {verdict} {len(failures)} failing checks over corners {args.corners}, "
               f"floor {args.floor:+.1f} ps")
    with open(args.report, "w") as report:
        print("Scan enable distribution, flat, shift period, scan_en free\n", file=report)
        print(f"Floor on setup and hold slack: {args.floor:+.1f} ps\n", file=report)
        for line in lines + [""] + [f"FAIL {failure}" for failure in failures] + [summary]:
            print(line, file=report)
    for line in lines:
        print(f"  {line}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
