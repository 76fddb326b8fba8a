#!/usr/bin/env python3
"""Spare cell table for the hand-off"""

import argparse
import csv
import os
import sys

from spare_cells import (CLOCK_PIN, LayoutError, net_driver, pins_of, read_def, read_lefs, read_spare_list,
                         read_used_list)

COLUMNS = ["instance", "cell", "role", "cluster", "x_um", "y_um", "orientation", "tie_net", "tie_cell",
           "clock_net", "clock_driver", "clock_driver_cell"]


def read_arrivals(text):
    """Late and early clock arrival at each spare flop's clock pin, from one timing session."""
    corner, _, path = text.partition("=")
    if not corner or not path:
        raise LayoutError(f"--arrivals {text} is not CORNER=FILE")
    if not os.path.isfile(path):
        raise LayoutError(f"arrival table {path} is missing")
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    if reader.fieldnames != ["pin", "net", "driver", "late_ps", "early_ps"]:
        raise LayoutError(f"{path}: header {reader.fieldnames}")
    rows = {row["pin"]: row for row in reader}
    if not rows:
        raise LayoutError(f"{path} times no spare flop")
    return corner, path, rows


def main():
    parser = argparse.ArgumentParser(description="Free spare cells of a level as placed in its final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clocking", required=True)
    parser.add_argument("--arrivals", action="append", required=True, help="CORNER=FILE from spare_arrivals.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        generator, spares = read_spare_list(args.spares)
        print(f"spare table: {len(spares)} cells in {args.spares}, written by {generator}", flush=True)
        used = read_used_list(args.used, spares)
        print(f"spare table: {len(used)} used spares in {args.used}", flush=True)
        arrivals = [read_arrivals(text) for text in args.arrivals]
        for corner, path, rows in arrivals:
            print(f"spare table: {len(rows)} spare flop clock pins timed at {corner} in {path}", flush=True)
        print(f"spare table: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, masters)
    except LayoutError as error:
        print(f"FAIL  {error}", flush=True)
        return 1
    units = layout["units"]
    components = layout["components"]
    net_of = pins_of(layout)

    # Take the place and cell from the DEF, and each tie cell's output net
    missing = [row["instance"] for row in spares if row["instance"] not in components]
    if missing:
        print(f"FAIL  {len(missing)} listed spares are not in {args.def_file}, first {missing[0]}", flush=True)
        return 1
    tie_nets = {}
    for row in spares:
        if row["role"] == "tie":
            master = masters[components[row["instance"]]["master"]]
            outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
            tie_nets[row["instance"]] = net_of.get((row["instance"], outputs[0]), "") if outputs else ""

    rows = []
    faults = []
    place = lambda item: (item["cluster"], components[item["instance"]]["y"], components[item["instance"]]["x"])
    for row in sorted((row for row in spares if row["instance"] not in used), key=place):
        name = row["instance"]
        placed = components[name]
        if row["role"] == "tie":
            tie_net, tie_cell = tie_nets[name], ""
        elif row["role"] == "constant":
            tie_net, tie_cell = "", ""
        else:
            tie_net, tie_cell = tie_nets.get(row["tie"], ""), row["tie"]
        line = [name, placed["master"], row["role"], str(row["cluster"]), f"{placed['x'] / units:.3f}",
                f"{placed['y'] / units:.3f}", placed["orient"], tie_net, tie_cell]

        # Clock net and driver from the DEF, arrivals from the sign-off netlist's sessions
        if row["role"] != "flop":
            rows.append(line + [""] * (3 + 2 * len(arrivals)))
            continue
        net = net_of.get((name, CLOCK_PIN), "")
        driver = net_driver(layout, masters, net) if net else None
        line += [net, driver[0] if driver else "", driver[1] if driver else ""]
        for corner, path, timed in arrivals:
            pin = timed.get(f"{name}/{CLOCK_PIN}")
            if pin is None:
                faults.append(f"{name}/{CLOCK_PIN} is not in {path}")
                line += ["", ""]
                continue
            if pin["net"] != net:
                faults.append(f"{name}/{CLOCK_PIN} is on {net or 'no net'} in the DEF and on {pin['net'] or 'no net'} "
                              f"in the netlist timed at {corner}")
            if not pin["late_ps"] and net != tie_net:
                faults.append(f"{name}/{CLOCK_PIN} on {net} has no clock arrival at {corner}")
            line += [pin["late_ps"], pin["early_ps"]]
        rows.append(line)
    for fault in faults:
        print(f"FAIL  {fault}", flush=True)
    if faults:
        print(f"spare table: FAIL ({len(faults)} failures), no table written", flush=True)
        return 1

    # Write the table beside a note of what made it
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    part = args.out + ".part"
    with open(part, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_table.py from {args.def_file}, {args.spares}, {args.used} and "
                     f"{', '.join(path for _, path, _ in arrivals)}; {len(used)} used spares left out, spare flops "
                     f"clocked by the {args.clocking} scheme, arrivals in ps\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS + [f"{corner.lower()}_{side}_ps" for corner, _, _ in arrivals
                                   for side in ("late", "early")])
        writer.writerows(rows)
    os.replace(part, args.out)
    flops = [line for line in rows if line[2] == "flop"]
    clusters = len({line[3] for line in rows})
    print(f"spare table: {len(rows)} free cells in {clusters} clusters, {len(flops)} flops, written to {args.out}",
          flush=True)
    for index, (corner, _, _) in enumerate(arrivals):
        late = [float(line[12 + 2 * index]) for line in flops if line[12 + 2 * index]]
        early = [float(line[13 + 2 * index]) for line in flops if line[13 + 2 * index]]
        if late:
            print(f"spare table: {corner} arrival at the spare flops, late {min(late):.1f} to {max(late):.1f} ps, "
                  f"early {min(early):.1f} to {max(early):.1f} ps", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
