#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import sys

from spare_cells import (CLOCK_PIN, CLOCKINGS, ORIENTATIONS, LayoutError, centre, clock_network, is_register,
                         net_driver, pins_of, read_def, read_lefs, read_spare_list, read_used_list)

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


def on_functional_net(net, tie_net_names):
    return net is not None and net not in tie_net_names


def check_flop_clock(name, row, net, tie_net, network, layout, masters, clocking):
    """Hold a free spare flop's CLK to the level's clocking scheme."""
    if net is None:
        return f"{name}: clock pin {CLOCK_PIN} is unconnected"
    if clocking == "tied":
        if net != tie_net:
            return f"{name}: clock pin {CLOCK_PIN} is on net {net}, not on its cluster's tie net " \
                   f"({tie_net or 'none'}) as the tied clocking needs"
        return None
    if net == tie_net:
        return f"{name}: clock pin {CLOCK_PIN} is on its cluster's tie net {net}, not on the clock " \
               f"as the {clocking} clocking needs"
    node = network.get(net)
    if node is None:
        return f"{name}: clock pin {CLOCK_PIN} is on net {net}, which is not on the clock network"
    if node["gate"] is not None:
        return f"{name}: clock pin {CLOCK_PIN} is on net {net}, behind the clock gate {node['gate']}"
    if node["driver"] is None:
        return f"{name}: clock pin {CLOCK_PIN} is on net {net}, which no cell output drives"
    if clocking == "leaf" and node["feeds_tree"]:
        return f"{name}: clock pin {CLOCK_PIN} is on net {net}, which drives further clock tree cells, " \
               "not on a leaf net"
    return None


def check_used_spare(name, row, used, component, net_of, tie_net_names, network, layout, masters):
    """A used spare has left its tie for functional nets and drives a load."""
    master = component["master"]
    inputs = input_pins(master, masters)
    nets = {pin: net_of.get((name, pin)) for pin in inputs}
    floating = [pin for pin, net in nets.items() if net is None]
    if floating:
        fail(f"{name}: used by {used[name]}, input {', '.join(floating)} unconnected")
    data = [pin for pin in inputs if not (row["role"] == "flop" and pin == CLOCK_PIN)]
    functional = [pin for pin in data if on_functional_net(nets[pin], tie_net_names)]
    if row["role"] == "flop" and "D" in data and "D" not in functional:
        fail(f"{name}: used by {used[name]}, yet its D is still on {nets['D'] or 'no net'}")
    elif data and not functional:
        fail(f"{name}: used by {used[name]}, yet every input is still on its tie "
             f"({', '.join(sorted({nets[pin] or 'none' for pin in data}))})")
    if row["role"] == "flop":
        net = nets.get(CLOCK_PIN)
        if net is None or net not in network or network[net]["driver"] is None:
            fail(f"{name}: used by {used[name]}, its clock pin is on {net or 'no net'}, "
                 "which no clock tree cell drives")
    loads = 0
    for pin in output_pins(master, masters):
        net = net_of.get((name, pin))
        if net is not None:
            loads += sum(1 for connection in layout["nets"][net] if connection != (name, pin))
    if loads == 0:
        fail(f"{name}: used by {used[name]}, yet it drives no load")


def check_connections(spares, used, layout, masters, bad, clocking, network):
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
    tie_net_names = {net for net in tie_nets.values() if net}

    # Used spares, which no longer count as spares
    for row in spares:
        name = row["instance"]
        if name in used and name in components:
            check_used_spare(name, row, used, components[name], net_of, tie_net_names, network, layout, masters)

    # Inputs of the free spares on the tie net, and the flops' clocks
    for row in spares:
        name = row["instance"]
        if row["role"] not in ("gate", "flop") or name not in components or name in used:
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
            fault = check_flop_clock(name, row, net, tie_net, network, layout, masters, clocking)
            if fault:
                fail(fault)
                bad.add(name)
            else:
                driver = net_driver(layout, masters, net)
                clocks[name] = (net, driver[1] if driver else "none")

    # Nothing on a tie net but the inputs of its own cluster's spares
    for tie, net in tie_nets.items():
        if net is None:
            continue
        cluster = listed[tie]["cluster"]
        for instance, pin in layout["nets"][net]:
            if instance == tie:
                continue
            user = listed.get(instance)
            clock = user is not None and user["role"] == "flop" and pin == CLOCK_PIN
            if instance == "PIN":
                fail(f"{tie}: tie net {net} reaches the port {pin}")
            elif user is None or user["cluster"] != cluster or user["role"] not in ("gate", "flop") \
                    or instance not in components \
                    or masters[components[instance]["master"]]["pins"].get(pin) != "INPUT" \
                    or (clock and (clocking != "tied" or instance in used)):
                fail(f"{tie}: tie net {net} reaches {instance}/{pin}, which is no spare input of cluster {cluster}")
            else:
                continue
            bad.add(tie)

    # Outputs of the free spares that drive anything
    for row in spares:
        name = row["instance"]
        if row["role"] == "tie" or name not in components or name in used:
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


def check_reach(spares, used, layout, masters, bad, reach):
    units = layout["units"]
    components = layout["components"]
    free = {row["instance"] for row in spares if row["instance"] not in used}
    clusters = {}
    for row in spares:
        if row["instance"] in components:
            clusters.setdefault(row["cluster"], []).append(row["instance"])

    # Count a cluster only while every cell of it is free and sound, because a cluster carries one fix
    complete = {cluster: names for cluster, names in clusters.items()
                if not bad.intersection(names) and not used.keys() & set(names)}
    spent = sorted(cluster for cluster, names in clusters.items() if used.keys() & set(names))
    if spent:
        print(f"spares: {len(spent)} clusters hold used spares and no longer count for reach "
              f"({', '.join(str(cluster) for cluster in spent)})", flush=True)

    # Registers of the level, used spare flops included
    registers = [(name, centre(component, masters, units)) for name, component in components.items()
                 if name not in free and not (name.startswith("spare_") and name not in used)
                 and is_register(component["master"], masters)]
    if not registers:
        fail("the DEF holds no register, so no reach can be measured")
        return complete, None

    # Give the reach of every cluster as placed, which only informs, when a cluster is broken
    if len(complete) < len(clusters) and clusters and not spent:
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
    parser.add_argument("--used", required=True, help="spares that an ECO has used, eco/<level>.used_spares.csv")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF")
    parser.add_argument("--clocking", required=True, help="spare flop clocking of the level's settings")
    parser.add_argument("--clock-port", required=True, help="the level's clock port")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest Manhattan distance (um) from a register to every cell of a cluster")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("MIN", "MAX"),
                        help="free spare area over standard-cell area, in percent")
    args = parser.parse_args()

    # Read the LEFs, the spare and used lists and the DEF
    try:
        if not args.clocking:
            raise LayoutError("the level's settings give no spare clocking")
        if args.clocking not in CLOCKINGS:
            raise LayoutError(f"spare clocking '{args.clocking}' from the level's settings is none of "
                              f"{', '.join(CLOCKINGS)}")
        print(f"spares: spare flops clocked by the {args.clocking} scheme", flush=True)
        masters = read_lefs(args.lef)
        print(f"spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        generator, spares = read_spare_list(args.spares)
        print(f"spares: {len(spares)} cells in {args.spares}, written by {generator}", flush=True)
        for row in spares:
            if row["cell"] not in masters:
                raise LayoutError(f"{row['instance']} is listed as {row['cell']}, which is in no LEF")
        used = read_used_list(args.used, spares)
        print(f"spares: {len(used)} used spares in {args.used}", flush=True)
        print(f"spares: reading {args.def_file}", flush=True)
        layout = read_def(args.def_file, masters)
        network = clock_network(layout, masters, args.clock_port)
    except LayoutError as error:
        print(f"FAIL  {error}", flush=True)
        print("spares: FAIL, the check could not run", flush=True)
        return 1
    print(f"spares: {layout['design']}, {len(layout['components'])} components besides "
          f"{layout['physical']} fill and tap cells, {len(layout['nets'])} nets", flush=True)
    gated = sum(1 for node in network.values() if node["gate"])
    leaves = sum(1 for node in network.values() if node["driver"] and not node["gate"] and not node["feeds_tree"])
    print(f"spares: clock network of {args.clock_port}, {len(network)} nets, {gated} behind clock gates, "
          f"{leaves} ungated leaf nets", flush=True)

    bad = set()
    print("spares: placement", flush=True)
    check_placement(spares, layout, masters, bad)
    listed = {row["instance"] for row in spares}
    unlisted = sorted(name for name in layout["components"] if name.startswith("spare_") and name not in listed)
    for name in unlisted:
        fail(f"{name}: in the DEF but not in the spare list")

    print("spares: connections", flush=True)
    clocks = check_connections(spares, used, layout, masters, bad, args.clocking, network)

    print(f"spares: reach of every register within {args.reach:g} um", flush=True)
    complete, reach = check_reach(spares, used, layout, masters, bad, args.reach)

    # Free spare area as placed in the DEF over the level's standard-cell area
    area = lambda master: masters[master]["size"][0] * masters[master]["size"][1]
    placed = {name: component for name, component in layout["components"].items()
              if name.startswith("spare_") and component["x"] is not None}
    spare_area = sum(area(component["master"]) for name, component in placed.items() if name not in used)
    used_area = sum(area(component["master"]) for name, component in placed.items() if name in used)
    cell_area = sum(area(component["master"]) for component in layout["components"].values()
                    if masters[component["master"]]["class"].startswith("CORE"))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = args.share
    if not cell_area:
        fail("the DEF holds no standard cell, so no share can be measured")
    elif not low <= share <= high:
        fail(f"free spare area {spare_area:.2f} um2 is {share:.3f}% of the standard-cell area {cell_area:.1f} um2, "
             f"outside {low:g} to {high:g}%")

    # Summary
    clusters = sorted({row["cluster"] for row in spares})
    roles = {}
    for row in spares:
        roles[row["role"]] = roles.get(row["role"], 0) + 1
    print(f"spares: {len(clusters)} clusters, {len(complete)} complete", flush=True)
    print("spares: " + ", ".join(f"{role} {roles.get(role, 0)}" for role in ("gate", "flop", "tie", "constant"))
          + f" ({len(spares)} cells, {len(used)} used)", flush=True)
    clock_nets = {net for net, _ in clocks.values()}
    drivers = sorted({master for _, master in clocks.values()})
    print(f"spares: {len(clocks)} free flop clocks on {len(clock_nets)} nets as the {args.clocking} scheme needs, "
          f"driven by {', '.join(drivers) or 'none'}", flush=True)
    print(f"spares: free area {spare_area:.2f} um2 of {len(placed) - len(used)} placed spares "
          f"({used_area:.2f} um2 used) over {cell_area:.1f} um2 of standard cells, share {share:.2f}% "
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
