#!/usr/bin/env python3
"""Signal pins of a DEF by edge and port, with their coordinates"""

import argparse
import csv
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_pins(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if match:
        die = [int(value) for value in match.groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    for entry in section.group(2).split(";"):
        lines = entry.strip()
        if not lines:
            continue
        match = PIN.match(lines.splitlines()[0])
        if not match:
            raise ValueError(f"{path}: unparsed pin entry '{lines.splitlines()[0]}'")
        name = match.group(1)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = LAYER.search(entry)
        place = PLACED.search(entry)
        if not layer or not place:
            raise ValueError(f"{path}: pin {name} has no layer or placement")
        x, y = (int(value) / units for value in place.groups())
        pins.append({"name": name, "layer": layer.group(1), "x": x, "y": y})
    if len(pins) == 0:
        raise ValueError(f"{path}: no signal pins")
    return pins, [value / units for value in die]


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                 "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", help="write every pin to this file")
    args = parser.parse_args()

    try:
        pins, die = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  pins: {error}")
        sys.exit(1)

    # Group the bits of each port on each edge
    groups = {}
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        match = BIT.match(pin["name"])
        port, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault((pin["edge"], port), []).append((bit, pin))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pin", "edge", "layer", "x_um", "y_um"])
            for pin in sorted(pins, key=lambda item: (item["edge"], item["x"], item["y"])):
                writer.writerow([pin["name"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
        print(f"pins: {len(pins)} pins written to {args.csv}", flush=True)

    # One row for each port on each edge, bits in the order they lie
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows = []
    for (edge, port), bits in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        along = "x" if edge in ("north", "south") else "y"
        bits.sort(key=lambda item: item[1][along])
        first, last = bits[0], bits[-1]
        numbers = sorted(bit for bit, _ in bits if bit is not None)
        if not numbers:
            label = port
        elif numbers == list(range(numbers[0], numbers[-1] + 1)):
            label = f"{port}[{numbers[-1]}:{numbers[0]}]"
        else:
            label = f"{port}, {len(numbers)} bits of [{numbers[-1]}:{numbers[0]}]"
        layers = ",".join(sorted({pin["layer"] for _, pin in bits}))
        rows.append((edge, label, str(len(bits)), layers,
                     f"{along} {first[1][along]:.3f} to {last[1][along]:.3f}"))

    widths = [max(len(row[column]) for row in rows + [("Edge", "Port", "Pins", "Layer", "Span (um)")])
              for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Edge", "Port", "Pins", "Layer", "Span (um)"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"pins: {len(pins)} signal pins on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


if __name__ == "__main__":
    main()
