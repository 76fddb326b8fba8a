#!/usr/bin/env python3
"""Input hold of the top ECO against sign-off"""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("scan_en", "top registers", "slices")
ECO_LINE = re.compile(r"^eco: input hold after the swaps: (.*) ps$")
ECO_ITEM = re.compile(r"^(scan_en|top registers|slices) (-?[0-9.]+)$")


class GapError(Exception):
    pass


def read_ports(path):
    """Input ports of the top, from the sign-off's port rows"""
    ports = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) > 2 and fields[2] == "input":
            ports.add(fields[1])
    if not ports:
        raise GapError(f"{path} lists no input port")
    return ports


def signoff_hold(path, slice_pattern):
    """Worst hold slack in ps from the input ports, by kind of end"""
    ports = read_ports(path)
    worst = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) != 7:
            raise GapError(f"{path}:{number}: unparsed slack row: {line[:120]}")
        rows += 1
        slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        if start not in ports or end in ports or start == "clk":
            continue
        if start == "scan_en":
            kind = "scan_en"
        elif slice_pattern.match(end):
            kind = "slices"
        else:
            kind = "top registers"
        worst[kind] = min(worst.get(kind, slack), slack)
    if rows == 0:
        raise GapError(f"{path} holds no hold slack rows")
    return worst


def scan_enable_hold(path):
    """Worst hold slack in ps of the flat scan enable run"""
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if number == 1:
            if fields[:6] != ["kind", "side", "pins", "reached", "negative", "slack_ps"]:
                raise GapError(f"{path}: unexpected header {line}")
            continue
        if len(fields) < 6:
            raise GapError(f"{path}:{number}: unparsed line: {line}")
        if fields[1] == "min":
            slack = float(fields[5])
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise GapError(f"{path} holds no hold row")
    return worst


def eco_hold(path):
    """Worst input hold that the ECO's timer read after its swaps"""
    found = None
    for line in path.read_text().splitlines():
        match = ECO_LINE.match(line)
        if match:
            found = {}
            for item in match.group(1).split(", "):
                parsed = ECO_ITEM.match(item)
                if not parsed:
                    raise GapError(f"{path}: unparsed item '{item}'")
                found[parsed.group(1)] = float(parsed.group(2))
    if found is None or set(found) != set(KINDS):
        raise GapError(f"{path} has no line 'eco: input hold after the swaps' with {', '.join(KINDS)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco-log", type=Path, required=True)
    parser.add_argument("--timing", type=Path, required=True, help="the top sign-off's timing/func folder")
    parser.add_argument("--scan-enable", type=Path, required=True, help="the flat scan enable folder")
    parser.add_argument("--corners", default="SS FF")
    args = parser.parse_args()

    slice_pattern = re.compile(r"^u_slice_\d+/")
    try:
        eco = eco_hold(args.eco_log)
        rows = []
        for corner in args.corners.split():
            worst = signoff_hold(args.timing / corner / "sta.tsv", slice_pattern)
            worst["scan_en"] = scan_enable_hold(args.scan_enable / corner / "scan_enable.tsv")
            for kind in KINDS:
                if kind not in worst:
                    raise GapError(f"no hold path from the inputs to the {kind} at {corner}")
            rows.append((corner, worst))
    except (GapError, OSError, ValueError) as error:
        print(f"eco gap: FAIL {error}")
        return 1

    print(f"{'Ends':<15} {'ECO':>7} " + " ".join(f"{corner:>7}" for corner, _ in rows)
          + f" {'Gap':>7}")
    for kind in KINDS:
        signoff = [worst[kind] for _, worst in rows]
        print(f"{kind:<15} {eco[kind]:7.1f} " + " ".join(f"{value:7.1f}" for value in signoff)
              + f" {min(signoff) - eco[kind]:+7.1f}")
    print("eco gap: hold slack in ps; the gap is sign-off's worse corner less the ECO's timer,"
          " scan_en read by the flat scan enable run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
