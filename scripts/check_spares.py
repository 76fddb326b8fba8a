#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import sys

from spare_cells import (CLOCK_PIN, ORIENTATIONS, LayoutError, centre, is_register, pins_of, read_def, read_lefs,
                         read_spare_list)

# Reach failures beyond this many are counted, not listed
LISTED_REGISTERS = 20

failures = []


def fail(message):
    print(f"FAIL  {message}", flush=True)
    failures.append(message)


def check_placement(spares, layout, masters, bad):
    units = layout["units"]
    for row in spares:
        name = row["instance"]
        placed = layout["components"].get(name)
        if placed is None:
            fail(f"{name}: missing from the DEF")
            bad.add(name)
            continue
        if placed["master"] != row["cell"]:
            fail(f"{name}: resized, a {placed['master']} in the DEF, listed as {row['cell']}")
            bad.add(name)
        listed = (round(row["x"] * units), round(row["y"] * units), ORIENTATIONS[row["orient"]])
        found = (placed["x"], placed["y"], placed["orient"])
        if found != listed:
            where = "unplaced" if placed["x"] is None else \
                f"at ({placed['x'] / units:.3f}, {placed['y'] / units:.3f}) {placed['orient']}"
            fail(f"{name}: moved, {where} in the DEF, listed at ({row['x']:.3f}, {row['y']:.3f}) {row['orient']}")
            bad.add(name)
        if placed["status"] not in ("FIXED", "FIRM"):
            fail(f"{name}: {placed['status']} in the DEF, not FIXED or FIRM")
            bad.add(name)


def output_pins(master, masters):
    return [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]


def input_pins(master, masters):
    return [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]


def check_connections(spares, layout, masters, bad):
    net_of = pins_of(layout)
    listed = {row["instance"]: row for row in spares}
    components = layout["components"]
    clocks = {}

    # Output net of each tie cell
    tie_nets = {}
    for row in spares:
        if row["role"] == "tie" and row["instance"] in components:
            outputs = output_pins(components[row["instance"]]["master"], masters)
            nets = [net_of.get((row["instance"], pin)) for pin in outputs]
            tie_nets[row["instance"]] = nets[0] if len(nets) == 1 else None

    # Inputs on the tie net, and the flops' clocks
    for row in spares:
        name = row["instance"]
        if row["role"] not in ("gate", "flop") or name not in components:
            continue
        tie_net = tie_nets.get(row["tie"])
        for pin in input_pins(components[name]["master"], masters):
            net = net_of.get((name, pin))
            if row["role"] == "flop" and pin == CLOCK_PIN:
                continue
            if net is None:
                fail(f"{name}: input {pin} is unconnected")
                bad.add(name)
            elif net != tie_net:
                fail(f"{name}: input {pin} is on net {net}, not on the output net of {row['tie']} "
                     f"({tie_net or 'none'})")
                bad.add(name)
        if row["role"] == "flop":
            net = net_of.get((name, CLOCK_PIN))
            drivers = [] if net is None else [
                (instance, pin) for instance, pin in layout["nets"][net] if instance in components
                and masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"]
            if net is None:
                fail(f"{name}: clock pin {CLOCK_PIN} is unconnected")
                bad.add(name)
            elif not drivers:
                fail(f"{name}: clock pin {CLOCK_PIN} is on net {net}, which no cell output drives")
                bad.add(name)
            else:
                clocks[name] = (net, components[drivers[0][0]]["master"])

    # Nothing on a tie net but the inputs of its own cluster's spares
    for tie, net in tie_nets.items():
        if net is None:
            continue
        cluster = listed[tie]["cluster"]
        for instance, pin in layout["nets"][net]:
            if instance == tie:
                continue
            user = listed.get(instance)
            if instance == "PIN":
                fail(f"{tie}: tie net {net} reaches the port {pin}")
            elif user is None or user["cluster"] != cluster or user["role"] not in ("gate", "flop") \
                    or instance not in components \
                    or masters[components[instance]["master"]]["pins"].get(pin) != "INPUT" \
                    or (user["role"] == "flop" and pin == CLOCK_PIN):
                fail(f"{tie}: tie net {net} reaches {instance}/{pin}, which is no spare input of cluster {cluster}")
            else:
                continue
            bad.add(tie)

    # Outputs that drive nothing
    for row in spares:
        name = row["instance"]
        if row["role"] == "tie" or name not in components:
            continue
        for pin in output_pins(components[name]["master"], masters):
            net = net_of.get((name, pin))
            loads = [] if net is None else [connection for connection in layout["nets"][net]
                                            if connection != (name, pin)]
            if loads:
                shown = ", ".join("/".join(connection) for connection in loads[:3])
                fail(f"{name}: output {pin} drives net {net} to {len(loads)} pins ({shown})")
                bad.add(name)
    return clocks


def cluster_extremes(clusters, components, masters, units):
    """The farthest cell of a cluster from a point follows from the cluster's extremes
    along the two diagonals, which give the Manhattan distance exactly."""
    extremes = []
    for cluster, names in sorted(clusters.items()):
        points = [centre(components[name], masters, units) for name in names]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes.append((cluster, min(sums), max(sums), min(differences), max(differences)))
    return extremes


def nearest(extremes, x, y):
    total, difference = x + y, x - y
    return min((max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference),
                cluster) for cluster, low_sum, high_sum, low_difference, high_difference in extremes)


def check_reach(spares, layout, masters, bad, reach):
    units = layout["units"]
    components = layout["components"]
    listed = {row["instance"] for row in spares}
    clusters = {}
    for row in spares:
        if row["instance"] in components:
            clusters.setdefault(row["cluster"], []).append(row["instance"])
    complete = {cluster: names for cluster, names in clusters.items() if not bad.intersection(names)}

    registers = [(name, centre(component, masters, units)) for name, component in components.items()
                 if name not in listed and not name.startswith("spare_") and is_register(component["master"], masters)]
    if not registers:
        fail("the DEF holds no register, so no reach can be measured")
        return complete, None

    # Give the reach of every cluster as placed, which only informs, when a cluster is broken
    if len(complete) < len(clusters) and clusters:
        extremes = cluster_extremes(clusters, components, masters, units)
        distance, name = max((nearest(extremes, x, y)[0], name) for name, (x, y) in registers)
        print(f"spares: worst register reach {distance:.1f} um ({name}) if every placed cluster were whole, "
              "for information only", flush=True)
    if not complete:
        fail(f"no complete cluster, so none of the {len(registers)} registers is within reach")
        return complete, None

    extremes = cluster_extremes(complete, components, masters, units)
    worst = (-1.0, None, None)
    missed = []
    for name, (x, y) in registers:
        distance, cluster = nearest(extremes, x, y)
        if distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > reach:
            missed.append((distance, name, x, y, cluster))

    # List the farthest registers first
    missed.sort(key=lambda item: -item[0])
    for distance, name, x, y, cluster in missed[:LISTED_REGISTERS]:
        fail(f"register {name} at ({x:.3f}, {y:.3f}) is {distance:.1f} um from the farthest cell of the "
             f"nearest complete cluster ({cluster}), more than {reach:g} um")
    if len(missed) > LISTED_REGISTERS:
        fail(f"{len(missed) - LISTED_REGISTERS} further registers are beyond {reach:g} um of every complete cluster")
    return complete, (worst, len(registers), len(missed))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a level against its spare list")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spares", required=True, help="spare list written by the placement stage")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance (um) from a register to every cell of a cluster")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("MIN", "MAX"),
                        help="spare cell area over standard-cell area, in percent")
    args = parser.parse_args()

    # Read the LEFs, the spare list and the DEF
    try:
        masters = read_lefs(args.lef)
        print(f"spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        generator, spares = read_spare_list(args.spares)
        print(f"spares: {len(spares)} cells in {args.spares}, written by {generator}", flush=True)
        for row in spares:
            if row["cell"] not in masters:
                raise LayoutError(f"{row['instance']} is listed as {row['cell']}, which is in no LEF")
        print(f"spares: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, masters)
    except LayoutError as error:
        print(f"FAIL  {error}", flush=True)
        print("spares: FAIL, the check could not run", flush=True)
        return 1
    print(f"spares: {layout['design']}, {len(layout['components'])} components besides "
          f"{layout['physical']} fill and tap cells, {len(layout['nets'])} nets", flush=True)

    bad = set()
    print("spares: placement", flush=True)
    check_placement(spares, layout, masters, bad)
    listed = {row["instance"] for row in spares}
    unlisted = sorted(name for name in layout["components"] if name.startswith("spare_") and name not in listed)
    for name in unlisted:
        fail(f"{name}: in the DEF but not in the spare list")

    print("spares: connections", flush=True)
    clocks = check_connections(spares, layout, masters, bad)

    print(f"spares: reach of every register within {args.reach:g} um", flush=True)
    complete, reach = check_reach(spares, layout, masters, bad, args.reach)

    # Spare area over the level's standard-cell area
    spare_area = sum(masters[row["cell"]]["size"][0] * masters[row["cell"]]["size"][1] for row in spares)
    cell_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                    for component in layout["components"].values()
                    if masters[component["master"]]["class"].startswith("CORE"))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = args.share
    if not low <= share <= high:
        fail(f"spare area {spare_area:.2f} um2 is {share:.2f}% of the standard-cell area {cell_area:.1f} um2, "
             f"outside {low:g} to {high:g}%")

    # Summary
    clusters = sorted({row["cluster"] for row in spares})
    roles = {}
    for row in spares:
        roles[row["role"]] = roles.get(row["role"], 0) + 1
    print(f"spares: {len(clusters)} clusters, {len(complete)} complete", flush=True)
    print("spares: " + ", ".join(f"{role} {roles.get(role, 0)}" for role in ("gate", "flop", "tie", "constant"))
          + f" ({len(spares)} cells)", flush=True)
    clock_nets = {net for net, _ in clocks.values()}
    tree_nets = {net for net in clock_nets if layout["net_use"].get(net) == "CLOCK"}
    drivers = sorted({master for _, master in clocks.values()})
    print(f"spares: {len(clocks)} flop clocks on {len(clock_nets)} nets, {len(tree_nets)} of them clock nets, "
          f"driven by {', '.join(drivers) or 'none'}", flush=True)
    print(f"spares: area {spare_area:.2f} um2 over {cell_area:.1f} um2 of standard cells, share {share:.2f}% "
          f"(target {low:g} to {high:g}%)", flush=True)
    if reach:
        (distance, register, cluster), count, missed = reach
        print(f"spares: worst register reach {distance:.1f} um (at most {args.reach:g}), {register} to cluster "
              f"{cluster}; {count - missed} of {count} registers within reach", flush=True)
    else:
        print("spares: worst register reach not measured", flush=True)
    if failures:
        print(f"spares: FAIL ({len(failures)} failures)", flush=True)
        return 1
    print("spares: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
