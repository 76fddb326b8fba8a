#!/usr/bin/env python3
"""Bump sources of the top's supply grid"""

import argparse
import re
import sys

LAYER = "M9"
PAD_UM = 16.0
PITCH_UM = 50.0
POINT_STEP_UM = 4.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise SystemExit("sources: %s has no SPECIALNETS section" % path)
    straps = {}
    for item in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", item)
        if not head:
            continue
        net = head.group(1)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", item):
            if layer != LAYER or x1 not in ("*", x0):
                continue
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net, []).append(
                (int(x0) / units, int(width) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return die, straps


def bump_centres(die, first):
    x0, y0, x1, y1 = die
    half = PAD_UM / 2
    centres = []
    y = y0 + first[1]
    while y + half <= y1:
        x = x0 + first[0]
        while x + half <= x1:
            centres.append((x, y))
            x += PITCH_UM
        y += PITCH_UM
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("sources: reading %s" % args.def_file)
    die, straps = read_straps(args.def_file)
    lines = ["# Top supply bumps: a %g um pad every %g um for each rail, VDD and VSS staggered," % (PAD_UM, PITCH_UM),
             "# fed at points %g um apart on the %s straps under each pad" % (POINT_STEP_UM, LAYER),
             "", "[power]"]
    for net in ("VDD", "VSS"):
        if net not in straps:
            raise SystemExit("sources: %s has no %s straps" % (net, LAYER))
        points = []
        centres = bump_centres(die, FIRST[net])
        for cx, cy in centres:
            under = [(x, lo, hi) for x, width, lo, hi in straps[net] if abs(x - cx) <= PAD_UM / 2]
            if not under:
                raise SystemExit("sources: the %s bump at %.1f %.1f has no %s strap under it" % (net, cx, cy, LAYER))
            y = cy - PAD_UM / 2 + POINT_STEP_UM / 2
            while y < cy + PAD_UM / 2:
                for x, lo, hi in under:
                    if lo <= y <= hi:
                        points.append((x, y))
                y += POINT_STEP_UM
        print("sources: %s, %d bumps, %d points on %d straps" % (net, len(centres), len(points), len(straps[net])))
        lines.append("sources.%s = [" % net)
        lines += ['    ["%s", %.3f, %.3f],' % (LAYER, x, y) for x, y in points]
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("sources: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
