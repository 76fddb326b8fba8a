#!/usr/bin/env python3
"""Net parasitics in two SPEF files"""

import argparse
import heapq
import re
import sys


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_spef(path, wanted):
    """Resistors, grounded and coupling capacitance and pins of the wanted nets"""
    print(f"reading {path}", flush=True)
    names, nets = {}, {}
    section, current = None, None
    r_scale, c_scale = None, None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif key == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                current = None
                if name in wanted:
                    current = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0,
                               "resistors": [], "node_caps": [], "driver": None, "loads": []}
                    nets[name] = current
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                current, section = None, None
            elif section == "*CONN" and key in ("*I", "*P"):
                node, direction = words[1], words[2]
                # a port that drives the net is an input of the design
                drives = direction == "O" if key == "*I" else direction == "I"
                if drives:
                    current["driver"] = node
                else:
                    current["loads"].append(node)
            elif section == "*CAP" and len(words) == 3:
                current["ground"] += float(words[2])
                current["node_caps"].append((words[1], float(words[2])))
            elif section == "*CAP" and len(words) == 4:
                current["coupling"] += float(words[3])
                current["node_caps"].append((words[1], float(words[3])))
            elif section == "*RES" and len(words) == 4:
                current["resistors"].append((words[1], words[2], float(words[3])))
    if r_scale is None or c_scale is None:
        fail(f"{path} has no R_UNIT or C_UNIT line")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{path} has no D_NET for {', '.join(missing)}")

    # Resolve the mapped names in node names and scale the units
    pattern = re.compile(r"\*\d+")
    for net in nets.values():
        resolve = lambda node: pattern.sub(lambda match: names.get(match.group(0), match.group(0)), node)
        net["driver"] = resolve(net["driver"]) if net["driver"] else None
        net["loads"] = [resolve(node) for node in net["loads"]]
        net["resistors"] = [(resolve(a), resolve(b), ohms * r_scale) for a, b, ohms in net["resistors"]]
        net["node_caps"] = [(resolve(node), farads * c_scale) for node, farads in net["node_caps"]]
        for field in ("total", "ground", "coupling"):
            net[field] *= c_scale
    return nets


def path_resistance(net):
    """Resistance from the driver to its farthest load"""
    graph = {}
    for a, b, ohms in net["resistors"]:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    if net["driver"] not in graph:
        return None
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance.get(node, float("inf")):
            continue
        for other, step in graph[node]:
            if ohms + step < distance.get(other, float("inf")):
                distance[other] = ohms + step
                heapq.heappush(queue, (ohms + step, other))
    reached = [distance[load] for load in net["loads"] if load in distance]
    if len(reached) != len(net["loads"]):
        return None
    return max(reached)


def elmore_delay(net):
    """Largest Elmore delay in ps from the driver to a load, coupling taken as grounded, or None on a loop"""
    graph = {}
    for a, b, ohms in net["resistors"]:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    caps = {}
    for node, femtofarads in net["node_caps"]:
        caps[node] = caps.get(node, 0.0) + femtofarads
    if net["driver"] not in graph:
        return None

    # Order the tree from the driver, then sum the capacitance below each node
    parent, order, upstream = {net["driver"]: None}, [net["driver"]], {net["driver"]: 0.0}
    for node in order:
        for other, ohms in graph[node]:
            if other == parent[node]:
                continue
            if other in parent:
                return None
            parent[other], upstream[other] = node, ohms
            order.append(other)
    below = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node]] += below[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        delay[node] = delay[parent[node]] + upstream[node] * below[node] * 1e-3
    reached = [delay[load] for load in net["loads"] if load in delay]
    return max(reached) if len(reached) == len(net["loads"]) else None


def main():
    parser = argparse.ArgumentParser(description="Resistance and capacitance of named nets in two SPEF files")
    parser.add_argument("--first", required=True, help="first SPEF")
    parser.add_argument("--second", required=True, help="second SPEF")
    parser.add_argument("--labels", default="first,second", help="column labels of the two files")
    parser.add_argument("--net", action="append", required=True, help="net name, once for each net")
    args = parser.parse_args()

    labels = args.labels.split(",")
    first = read_spef(args.first, args.net)
    second = read_spef(args.second, args.net)

    columns = ["net", "loads"]
    for label in labels:
        columns += [f"{label} R path (ohm)", f"{label} R sum (ohm)", f"{label} C total (fF)",
                    f"{label} C coupled (fF)", f"{label} Elmore (ps)"]
    print("\t".join(columns))
    for name in args.net:
        row = [name, str(len(first[name]["loads"]))]
        for net in (first[name], second[name]):
            path = path_resistance(net)
            if path is None:
                fail(f"{name}: no resistor path from the driver to every load")
            elmore = elmore_delay(net)
            row += [f"{path:.0f}", f"{sum(ohms for _, _, ohms in net['resistors']):.0f}",
                    f"{net['total']:.2f}", f"{net['coupling']:.2f}",
                    "loop" if elmore is None else f"{elmore:.1f}"]
        print("\t".join(row), flush=True)


if __name__ == "__main__":
    main()
