#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import re
import sys

SLICES = 8
ROWS = 4
MAX_CHANNEL_UM = 12.0
MAX_OUTER_GAP_UM = 6.0
EDGE_TOLERANCE_UM = 1.0
ROW_TOLERANCE_UM = 5.0
ASPECT = (1.45, 1.75)
TOP_CHAINS = (8, 9)
SLICE_CHAINS = range(8)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
TOP_SUPPLY_LAYER = "M9"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
NORTH_PORTS = re.compile(r"^(in_|st_|clk$|rst_n$|scan_en$|scan_in\[)")
FLOP = re.compile(r"^(DFF|SDF)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        print(("  ok    " if ok else "  FAIL  ") + message)
        if not ok:
            self.items.append(message)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("check: %s has no %s section" % (path, name))
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if not match:
            if re.match(r"-\s+\S+\s+\S+", item) and "UNPLACED" in item:
                components[item.split()[1]] = {"master": item.split()[2], "placed": False}
                continue
            raise SystemExit("check: unparsed component: %s" % item[:120])
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                      "orient": orient, "placed": True}

    pins = {}
    for item in section("PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(2)) / units if place else None,
                      "y": int(place.group(3)) / units if place else None,
                      "special": "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item}

    nets = {}
    net_layers = set()
    for item in section("NETS"):
        name = unescape(item.split()[1])
        head = re.split(r"\+\s+(ROUTED|FIXED|COVER|USE|WEIGHT|SOURCE)", item, maxsplit=1)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", item))
    special_layers = set()
    for item in section("SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)\b", item))
    return die, components, pins, nets, net_layers, special_layers


def unescape(name):
    return name.replace("\\", "")


def near(value, edge):
    return abs(value - edge) <= EDGE_TOLERANCE_UM


def read_lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not match:
        raise SystemExit("check: %s has no SIZE for %s" % (path, macro))
    return float(match.group(1)), float(match.group(2))


def read_setting(path, name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, open(path).read(), re.M)
    if not match:
        raise SystemExit("check: %s sets no %s" % (path, name))
    return match.group(1)


def trace_chain(start_net, nets, components, drivers, stop):
    """Follow a scan chain from a net through buffers to the next scan input, until stop() says it ends"""
    order = []
    net = start_net
    seen = set()
    while True:
        frontier, targets = [net], []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    end = stop(pin)
                    if end:
                        targets.append(("PIN", pin))
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" or (master == "mdf_slice" and pin.startswith("scan_in")):
                    targets.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = drivers.get((inst, "Y"))
                    if out:
                        frontier.append(out)
        if len(targets) != 1:
            return order, "net %s leads to %d scan inputs" % (net, len(targets))
        inst, pin = targets[0]
        order.append(targets[0])
        if inst == "PIN":
            return order, None
        if components[inst]["master"] == "mdf_slice":
            out_pin = pin.replace("scan_in", "scan_out")
        else:
            out_pin = "QN"
        net = drivers.get((inst, out_pin))
        if net is None:
            return order, "%s/%s drives no net" % (inst, out_pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--settings", default="flow/top/settings.tcl")
    args = parser.parse_args()
    failures = Failures()

    print("check: reading %s" % args.def_file)
    die, components, pins, nets, net_layers, special_layers = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    width, height = read_lef_size(args.slice_lef, "mdf_slice")
    drivers = {}
    for net, connections in nets.items():
        for connection in connections:
            drivers[connection] = net

    print("check: slices")
    slices = {}
    for index in range(SLICES):
        name = "u_slice_%d" % index
        component = components.get(name)
        failures.check(component is not None and component["placed"], "%s is placed" % name)
        if component and component["placed"]:
            slices[index] = component
    if len(slices) != SLICES:
        return report(failures)
    failures.check(ASPECT[0] <= height / width <= ASPECT[1],
                   "slice outline %.1f x %.1f um, 1:%.2f" % (width, height, height / width))
    for index, component in slices.items():
        wanted = "N" if index < ROWS else "FN"
        failures.check(component["orient"] == wanted, "u_slice_%d orientation %s (%s wanted)" % (
            index, component["orient"], wanted))
        component["x1"] = component["x"] + width
        component["y1"] = component["y"] + height

    print("check: columns and channels")
    for column in (0, 1):
        members = [slices[column * ROWS + row] for row in range(ROWS)]
        failures.check(len({round(m["x"], 3) for m in members}) == 1, "column %d slices share one x" % column)
        for row in range(ROWS - 1):
            upper, lower = members[row], members[row + 1]
            channel = upper["y"] - lower["y1"]
            failures.check(0 <= channel <= MAX_CHANNEL_UM, "channel below u_slice_%d is %.2f um" % (
                column * ROWS + row, channel))
    west_gap = slices[0]["x"] - die_x0
    east_gap = die_x1 - slices[ROWS]["x1"]
    failures.check(west_gap <= MAX_OUTER_GAP_UM, "west column outer edge %.2f um from the die edge" % west_gap)
    failures.check(east_gap <= MAX_OUTER_GAP_UM, "east column outer edge %.2f um from the die edge" % east_gap)
    spine_x0, spine_x1 = slices[0]["x1"], slices[ROWS]["x"]
    failures.check(spine_x1 - spine_x0 > 0, "spine %.2f um wide, %.2f to %.2f um" % (
        spine_x1 - spine_x0, spine_x0, spine_x1))
    print("check: die %.3f x %.3f um" % (die_x1 - die_x0, die_y1 - die_y0))

    print("check: pin edges")
    wrong = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        x, y = pin["x"], pin["y"]
        if x is None:
            wrong.append("%s unplaced" % name)
            continue
        bus = re.match(r"(\w+)\[(\d+)\]", name)
        bit = int(bus.group(2)) if bus else 0
        if NORTH_PORTS.match(name):
            ok = near(y, die_y1) and spine_x0 <= x <= spine_x1
        elif name.startswith("scan_out"):
            ok = near(y, die_y0) and spine_x0 <= x <= spine_x1
        elif name.startswith("cl_"):
            client = bit // 64 if name.startswith("cl_tdata") else bit
            slice_ = slices[client // 4]
            edge = die_x0 if client < 16 else die_x1
            ok = near(x, edge) and slice_["y"] <= y <= slice_["y1"]
        elif name.startswith("cap_in") or name.startswith("cap_out"):
            slice_ = slices[(0 if bit < 128 else ROWS) + (0 if name.startswith("cap_in") else ROWS - 1)]
            edge = die_y1 if name.startswith("cap_in") else die_y0
            ok = near(y, edge) and slice_["x"] <= x <= slice_["x1"]
        else:
            ok = False
        if not ok:
            wrong.append("%s at %.2f %.2f" % (name, x, y))
    failures.check(not wrong, "%d signal pins on their edges%s" % (
        sum(1 for p in pins.values() if not p["special"]), "" if not wrong else ", wrong: " + ", ".join(wrong[:8])))

    print("check: client port buffers")
    unbuffered, outside = [], []
    for name in pins:
        if not name.startswith("cl_"):
            continue
        net = drivers.get(("PIN", name))
        buffers = [inst for inst, _ in nets.get(net, []) if inst != "PIN"
                   and PASS_THROUGH.match(components.get(inst, {}).get("master", ""))]
        if len(buffers) != 1 or len(nets.get(net, [])) != 2:
            unbuffered.append(name)
            continue
        component = components[buffers[0]]
        if not component["placed"] or spine_x0 - width < component["x"] < spine_x1 + width:
            outside.append(name)
    failures.check(not unbuffered, "every client port meets one buffer alone%s" % (
        "" if not unbuffered else ", %d do not: %s" % (len(unbuffered), ", ".join(unbuffered[:5]))))
    failures.check(not outside, "client port buffers in the outer gaps%s" % (
        "" if not outside else ", %d elsewhere: %s" % (len(outside), ", ".join(outside[:5]))))

    print("check: routing layers")
    max_layer = read_setting(args.settings, "max_layer")
    failures.check(LAYERS.index(max_layer) <= LAYERS.index(TOP_LAYER), "flow routes signals up to %s" % max_layer)
    pin_layers = {p["layer"] for p in pins.values() if not p["special"] and p["layer"]}
    failures.check(all(LAYERS.index(l) <= LAYERS.index(TOP_LAYER) for l in pin_layers),
                   "signal pins on %s" % " ".join(sorted(pin_layers)))
    failures.check(all(LAYERS.index(l) <= LAYERS.index(TOP_LAYER) for l in net_layers),
                   "signal wires on %s" % (" ".join(sorted(net_layers)) or "no layer yet"))
    failures.check(bool(special_layers) and all(LAYERS.index(l) <= LAYERS.index(TOP_SUPPLY_LAYER)
                                                for l in special_layers),
                   "supply wires on %s" % " ".join(sorted(special_layers)))

    print("check: top logic beside its rows")
    misplaced = []
    counted = 0
    for name, component in components.items():
        row = re.match(r"u_broadcast\.u_row_(\d)\.|u_reset\.row_rst_n\[(\d)\]", name)
        if not row or not component["placed"] or not FLOP.match(component["master"]):
            continue
        counted += 1
        slice_ = slices[int(row.group(1) or row.group(2))]
        if not (spine_x0 <= component["x"] <= spine_x1
                and slice_["y"] - ROW_TOLERANCE_UM <= component["y"] <= slice_["y1"] + ROW_TOLERANCE_UM):
            misplaced.append(name)
    failures.check(counted > 0 and not misplaced, "%d stage B, return and reset registers beside their row%s" % (
        counted, "" if not misplaced else ", away: " + ", ".join(misplaced[:5])))

    print("check: scan chains")
    # Spare flops stay off the chains until an ECO uses one
    flops = {n for n, c in components.items() if FLOP.match(c["master"]) and not n.startswith("spare_")}
    plain = sorted(n for n in flops if not components[n]["master"].startswith("SDFH"))
    failures.check(not plain, "%d top flops, every one a scan flop%s" % (
        len(flops), "" if not plain else ", plain: " + ", ".join(plain[:5])))
    chained = set()
    for chain in list(SLICE_CHAINS) + list(TOP_CHAINS):
        start = drivers.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            failures.check(False, "scan_in[%d] has a net" % chain)
            continue
        order, problem = trace_chain(start, nets, components, drivers, lambda pin: pin.startswith("scan_out"))
        ends = order[-1][1] if order and order[-1][0] == "PIN" else None
        members = [inst for inst, pin in order if inst != "PIN"]
        if chain in TOP_CHAINS:
            expected = all(components[m]["master"].startswith("SDFH") for m in members)
            chained.update(members)
        else:
            column = 0 if chain < 4 else ROWS
            expected = members == ["u_slice_%d" % (column + row) for row in range(ROWS)] and all(
                pin == "scan_in[%d]" % (chain % 4) for inst, pin in order if inst != "PIN")
        failures.check(problem is None and ends == "scan_out[%d]" % chain and expected,
                       "chain %d: scan_in[%d] through %d %s to %s%s" % (
                           chain, chain, len(members), "flops" if chain in TOP_CHAINS else "slices",
                           ends, "" if problem is None else " (" + problem + ")"))
    loose = sorted(n for n in flops if components[n]["master"].startswith("SDFH") and n not in chained)
    failures.check(not loose, "every top scan flop on chain 8 or 9%s" % (
        "" if not loose else ", %d loose: %s" % (len(loose), ", ".join(loose[:5]))))

    return report(failures)


def report(failures):
    if failures.items:
        print("check: FAIL, %d items" % len(failures.items))
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
