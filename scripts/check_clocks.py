#!/usr/bin/env python3
"""Row tap skew and register clock alignment in the flat run"""

import argparse
import os
import statistics
import sys


def read_arrivals(path):
    if not os.path.isfile(path):
        raise LookupError(f"no clock arrivals at {path}")
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "pin", "arrival_ps"]:
            raise LookupError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise LookupError(f"{path}:{number}: unparsed line")
            try:
                arrival = float(fields[2])
            except ValueError:
                raise LookupError(f"{path}:{number}: no arrival in '{fields[2]}'") from None
            groups.setdefault(fields[0], []).append(arrival)
    return groups


def check(groups, corner, slices, tap_limit, offset_limit):
    failures = []
    lines = []

    # Row taps
    taps = [groups.get(f"tap_{row}", [None])[0] for row in range(4)]
    if None in taps:
        failures.append(f"{corner}: {taps.count(None)} of 4 row taps missing")
    else:
        spread = max(taps) - min(taps)
        lines.append(f"{corner}: row taps {' '.join(f'{tap:.1f}' for tap in taps)} ps, spread {spread:.1f} ps"
                     f" (limit {tap_limit:g})")
        if spread > tap_limit:
            failures.append(f"{corner}: row taps spread {spread:.1f} ps, over {tap_limit:g}")

    # Slice registers against the top's
    top = groups.get("top")
    if not top:
        failures.append(f"{corner}: no top registers")
        return lines, failures
    top_mean = statistics.fmean(top)
    worst = 0.0
    for index in range(slices):
        name = f"u_slice_{index}"
        if not groups.get(name):
            failures.append(f"{corner}: no registers of {name}")
            continue
        offset = statistics.fmean(groups[name]) - top_mean
        worst = max(worst, abs(offset))
        lines.append(f"{corner}: {name} registers {offset:+.1f} ps from the top's mean {top_mean:.1f} ps")
        if abs(offset) > offset_limit:
            failures.append(f"{corner}: {name} registers {offset:+.1f} ps from the top's, over {offset_limit:g}")
    lines.append(f"{corner}: worst slice register offset {worst:.1f} ps (limit {offset_limit:g})")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--tap-limit", type=float, default=10.0)
    parser.add_argument("--offset-limit", type=float, default=20.0)
    args = parser.parse_args()

    failures = []
    for corner in args.corners.split():
        path = os.path.join(args.flat, args.mode, corner, "clocks.tsv")
        try:
            lines, found = check(read_arrivals(path), corner, args.slices, args.tap_limit, args.offset_limit)
        except LookupError as error:
            failures.append(str(error))
            continue
        for line in lines:
            print(f"clocks: {line}", flush=True)
        failures.extend(found)

    for failure in failures:
        print(f"FAIL  clocks: {failure}")
    if failures:
        sys.exit(1)
    print("PASS  clocks: row taps and slice register alignment")


if __name__ == "__main__":
    main()
