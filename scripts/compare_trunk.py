#!/usr/bin/env python3
"""Top clock trunk in two builds"""

import argparse
import gzip
import heapq
import os
import re
import sys

TRUNK = re.compile(r"^(clk|clock_net_root|clock_net_middle(_\d+)?|clock_net_branch_\w+|clock_net_tap_\w+"
                   r"|clock_net_return(_\w+)?|clock_net_north_delay_\d+)$")
TRUNK_ORDER = ["clk", "clock_net_root", "clock_net_middle_1", "clock_net_middle_2", "clock_net_middle_3",
               "clock_net_middle", "clock_net_branch_north_1", "clock_net_branch_north",
               "clock_net_branch_south_1", "clock_net_branch_south", "clock_net_tap_0", "clock_net_tap_1",
               "clock_net_tap_2", "clock_net_tap_3", "clock_net_return_head", "clock_net_return_1",
               "clock_net_return_2", "clock_net_return_3", "clock_net_return", "clock_net_north_delay_2",
               "clock_net_north_delay_1", "clock_net_tap_north"]
TAP_PATHS = {
    "clock_tap_0": ["clock_root", "clock_middle_1", "clock_middle_2", "clock_middle_3", "clock_middle",
                    "clock_branch_north_1", "clock_branch_north", "clock_tap_0"],
    "clock_tap_1": ["clock_root", "clock_middle_1", "clock_middle_2", "clock_middle_3", "clock_middle",
                    "clock_branch_north_1", "clock_branch_north", "clock_tap_1"],
    "clock_tap_2": ["clock_root", "clock_middle_1", "clock_middle_2", "clock_middle_3", "clock_middle",
                    "clock_branch_south_1", "clock_branch_south", "clock_tap_2"],
    "clock_tap_3": ["clock_root", "clock_middle_1", "clock_middle_2", "clock_middle_3", "clock_middle",
                    "clock_branch_south_1", "clock_branch_south", "clock_tap_3"],
}
BESIDE = 0.5
PITCH = 0.064
CORRIDOR = 3.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(message, file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# SPEF

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def read_spef(path):
    """Every trunk net's resistors and capacitors, with the other net of each coupling capacitor"""
    progress(f"reading {path}")
    names, nets, pin_nets = {}, {}, {}
    section, current, net_id = None, None, None
    c_scale = r_scale = None
    with open_text(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            def bad():
                fail(f"{path}:{number}: unparsed SPEF line: {line.strip()[:120]}")

            if key in HEADER_KEYS:
                section = "header"
                if key == "*C_UNIT":
                    c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
                elif key == "*R_UNIT":
                    r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3 or not NUMBER.match(words[2]):
                    bad()
                section, net_id = "net", words[1]
                name = plain(names.get(net_id, net_id))
                current = None
                if TRUNK.match(name):
                    current = {"total": float(words[2]), "ground": 0.0, "coupled": 0.0, "resistors": [],
                               "driver": None, "loads": [], "couplings": []}
                    nets[name] = current
            elif key in ("*CONN", "*CAP", "*RES") and section in ("net", "*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END" and section in ("net", "*CONN", "*CAP", "*RES"):
                section, current = "between", None
            elif section == "map":
                if len(words) != 2 or not re.match(r"^\*\d+$", key):
                    bad()
                names[key] = words[1]
            elif section == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    bad()
            elif section == "*CONN":
                if key not in ("*I", "*P") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    bad()
                pin_nets[words[1]] = net_id
                if current is not None:
                    drives = words[2] == "O" if key == "*I" else words[2] == "I"
                    if drives:
                        current["driver"] = words[1]
                    else:
                        current["loads"].append(words[1])
            elif section == "*CAP":
                if len(words) == 3 and words[0].isdigit() and NUMBER.match(words[2]):
                    if current is not None:
                        current["ground"] += float(words[2])
                elif len(words) == 4 and words[0].isdigit() and NUMBER.match(words[3]):
                    if current is not None:
                        current["coupled"] += float(words[3])
                        current["couplings"].append((net_id, words[1], words[2], float(words[3])))
                else:
                    bad()
            elif section == "*RES":
                if len(words) == 4 and words[0].isdigit() and NUMBER.match(words[3]):
                    if current is not None:
                        current["resistors"].append((words[1], words[2], float(words[3])))
                else:
                    bad()
            else:
                bad()
    if c_scale is None or r_scale is None:
        fail(f"{path} has no C_UNIT or R_UNIT line")

    # Name the other net of each coupling capacitor and scale to fF and ohm
    def net_of(node):
        return pin_nets.get(node, node.split(":")[0])

    for name, net in nets.items():
        net["total"] *= c_scale
        net["ground"] *= c_scale
        net["coupled"] *= c_scale
        net["resistors"] = [(a, b, ohms * r_scale) for a, b, ohms in net["resistors"]]
        aggressors = {}
        for own_id, first, second, farads in net.pop("couplings"):
            other = net_of(second) if net_of(first) == own_id else net_of(first)
            if other == own_id:
                fail(f"{path}: net {name} couples to itself at {first} {second}")
            other = plain(names.get(other, other))
            aggressors[other] = aggressors.get(other, 0.0) + farads * c_scale
        net["aggressors"] = aggressors
    return nets


def path_resistance(net):
    """Resistance from the driver to the farthest load"""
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
    return max(reached) if reached and len(reached) == len(net["loads"]) else None


# LEF

def read_lef(paths):
    """Cell sizes and output pins"""
    sizes, outputs = {}, {}
    for path in paths:
        progress(f"reading {path}")
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, outputs


# DEF

POINT_WORDS = re.compile(r"^(\*|-?\d+)$")


def parse_route(tokens, where):
    """Wire segments, vias and patches of one ROUTED statement's tokens"""
    segments, vias = [], []
    layer, last = None, None
    index = 0

    def bad(reason):
        fail(f"{where}: unparsed route ({reason}): {' '.join(tokens[:40])}")

    while index < len(tokens):
        word = tokens[index]
        if word in ("+", "NEW"):
            if word == "+":
                index += 1
                if index >= len(tokens) or tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    bad("route keyword")
            index += 1
            if index >= len(tokens):
                bad("no layer")
            layer, last = tokens[index], None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or not all(POINT_WORDS.match(value) for value in values):
                bad("point")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                bad("patch")
            index += 7
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word == "MASK":
            index += 2
        elif re.match(r"^[A-Za-z_][\w\-]*$", word) and last is not None:
            vias.append((word, layer, last))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            bad(f"word {word}")
    return segments, vias


def read_def(path, sizes, outputs):
    """Components and the routed nets of the top's final DEF"""
    progress(f"reading {path}")
    scale = None
    components, nets = {}, {}
    section = None
    statement = []
    with open_text(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                                 " ".join(statement))
                if not match:
                    fail(f"{path}:{number}: unparsed component: {' '.join(statement)[:120]}")
                name, master, _, x, y, orient = match.groups()
                components[plain(name)] = (master, int(x), int(y), orient)
            else:
                name, net = read_net(statement, f"{path}:{number}")
                nets[name] = net
            statement = []
    if scale is None or not components or not nets:
        fail(f"{path} has no UNITS, COMPONENTS or NETS")

    # Convert to um and find each net's driver
    for net in nets.values():
        net["segments"] = [(layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale)
                           for layer, x0, y0, x1, y1 in net["segments"]]
        net["vias"] = [(via, layer, (x / scale, y / scale)) for via, layer, (x, y) in net["vias"]]
        net["driver"] = None
        for instance, pin in net["pins"]:
            if instance == "PIN":
                net["driver"] = net["driver"] or f"port {pin}"
            elif instance in components and pin in outputs.get(components[instance][0], ()):
                net["driver"] = instance
    cells = {}
    unsized = 0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            unsized += 1
            width = height = 0.0
        else:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
        cells[name] = (master, x / scale, y / scale, x / scale + width, y / scale + height)
    progress(f"  {len(cells)} components ({unsized} without a LEF size, placed by origin), {len(nets)} nets")
    return cells, nets


def read_net(tokens, where):
    """One net statement of the NETS section"""
    if tokens[0] != "-":
        fail(f"{where}: unparsed net: {' '.join(tokens[:20])}")
    name = plain(tokens[1])
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((plain(tokens[index + 1]), tokens[index + 2]))
        index += 4
    net = {"pins": pins, "segments": [], "vias": [], "rule": None}
    route = []
    while index < len(tokens) and tokens[index] != ";":
        word = tokens[index]
        if word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            end = index + 1
            while end < len(tokens) and tokens[end] != ";" and not (
                    tokens[end] == "+" and tokens[end + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                end += 1
            route = tokens[index:end]
            segments, vias = parse_route(route, where)
            net["segments"] += segments
            net["vias"] += vias
            index = end
        elif word == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
            index += 3
        elif word == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            net["rule"] = tokens[index + 2]
            index += 3
        else:
            fail(f"{where}: unparsed net {name} at {word}: {' '.join(tokens[index:index + 12])}")
    return name, net


# Geometry

def direction(segment):
    _, x0, y0, x1, y1 = segment
    return "V" if x0 == x1 else "H"


def span(segment):
    """Fixed coordinate, low and high ends along the wire"""
    _, x0, y0, x1, y1 = segment
    if x0 == x1:
        return x0, min(y0, y1), max(y0, y1)
    return y0, min(x0, x1), max(x0, x1)


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def build_index(nets):
    """Every segment on M5 to M8 by layer"""
    index = {}
    for name, net in nets.items():
        for segment in net["segments"]:
            number = layer_number(segment[0])
            if number is not None and 5 <= number <= 8:
                index.setdefault(segment[0], []).append((name, segment))
    return index


def beside(trunk_name, trunk, index):
    """Other nets' wires within BESIDE um of the trunk net's wires: parallel length, nearest pitch, crossings"""
    found = {}
    for own in trunk["segments"]:
        number = layer_number(own[0])
        if number is None:
            continue
        fixed, low, high = span(own)
        for layer in (own[0], f"M{number - 1}", f"M{number + 1}"):
            for name, other in index.get(layer, ()):
                if name == trunk_name:
                    continue
                other_fixed, other_low, other_high = span(other)
                entry = found.setdefault(name, {})
                if layer == own[0] and direction(other) == direction(own):
                    distance = abs(other_fixed - fixed)
                    overlap = min(high, other_high) - max(low, other_low)
                    if distance <= BESIDE and overlap > 0:
                        layer_entry = entry.setdefault(layer, {"parallel": 0.0, "nearest": None, "crossings": 0, "by_pitch": {}})
                        layer_entry["parallel"] += overlap
                        step = round(distance / PITCH)
                        layer_entry["by_pitch"][step] = layer_entry["by_pitch"].get(step, 0.0) + overlap
                        if layer_entry["nearest"] is None or distance < layer_entry["nearest"]:
                            layer_entry["nearest"] = distance
                elif direction(other) != direction(own):
                    if low - BESIDE <= other_fixed <= high + BESIDE and \
                            other_low - BESIDE <= fixed <= other_high + BESIDE:
                        layer_entry = entry.setdefault(layer, {"parallel": 0.0, "nearest": None, "crossings": 0, "by_pitch": {}})
                        layer_entry["crossings"] += 1
    return {name: entry for name, entry in found.items() if entry}


def wire_summary(net):
    """Length by layer, M7 tracks in order along the wire, jogs between them and vias"""
    lengths = {}
    for segment in net["segments"]:
        _, low, high = span(segment)
        lengths[segment[0]] = lengths.get(segment[0], 0.0) + (high - low)
    runs = sorted((span(segment)[1], span(segment)[0], span(segment)[2] - span(segment)[1])
                  for segment in net["segments"] if segment[0] == "M7" and direction(segment) == "V")
    tracks, jogs = [], 0
    for _, x, length in runs:
        if tracks and tracks[-1][0] != x:
            jogs += 1
        if tracks and tracks[-1][0] == x:
            tracks[-1][1] += length
        else:
            tracks.append([x, length])
    vias = {}
    for via, _, _ in net["vias"]:
        vias[via] = vias.get(via, 0) + 1
    return lengths, tracks, jogs, vias


def kind_of(name, net):
    """Kind of a net by its driver's instance name"""
    driver = net["driver"] if net else None
    if driver is None:
        return "plain", "slice pin or none"
    if driver.startswith("port "):
        return "port", driver
    patterns = [("spare", r"^spare_"), ("hold", r"^hold"), ("repair", r"^(rebuffer|split|load_slew|max_length)"),
                ("clock", r"^(clock_|clkbuf)"), ("port buffer", r"^(input|output)\d")]
    for kind, pattern in patterns:
        if re.match(pattern, driver):
            return kind, driver
    return "plain", driver


def cell_kind(name, master):
    patterns = [("spare", r"^spare_"), ("hold", r"^hold"), ("repair", r"^(rebuffer|split|load_slew|max_length)"),
                ("clock", r"^(clock_|clkbuf)"), ("port buffer", r"^(input|output)\d")]
    for kind, pattern in patterns:
        if re.match(pattern, name):
            return kind
    if master.startswith("ICG"):
        return "clock"
    return "logic"


def corridor_cells(cells, trunk_nets):
    """Cells within CORRIDOR um in x of the trunk's long M7 runs down the spine, along their length"""
    runs = []
    for name in trunk_nets:
        if name.startswith("clock_net_tap_"):
            continue
        for segment in trunk_nets[name]["segments"]:
            if segment[0] == "M7" and direction(segment) == "V" and span(segment)[2] - span(segment)[1] >= 10.0:
                x, low, high = span(segment)
                runs.append((x, low, high))
    near = {}
    for name, (master, x0, y0, x1, y1) in cells.items():
        if PHYSICAL_ONLY.match(master) or name.startswith("PHY_EDGE"):
            continue
        for x, low, high in runs:
            if x0 <= x + CORRIDOR and x1 >= x - CORRIDOR and y1 >= low and y0 <= high:
                near[name] = (master, min(abs(x0 - x), abs(x1 - x), 0.0 if x0 <= x <= x1 else 1e9))
                break
    return near


# Clock tables

def read_clock_table(path):
    progress(f"reading {path}")
    pins = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        needed = ["pin", "kind", "level", "net", "tap", "driver", "late_ps", "slew_ps"]
        if any(column not in header for column in needed):
            fail(f"{path} lacks one of the columns {', '.join(needed)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            row["late"] = float(row["late_ps"])
            row["slew"] = float(row["slew_ps"])
            pins[row["pin"]] = row
    return pins


def trunk_stages(pins):
    """Wire, cell delay and input slew of every trunk buffer"""
    stages = {}
    for pin, row in pins.items():
        if row["kind"] == "trunk buffer" and pin.endswith("/A"):
            cell = pin[:-2]
            output = pins.get(f"{cell}/Y")
            driver = pins.get(row["driver"])
            if output is None or driver is None:
                fail(f"clock table: no output or driver for {pin}")
            stages[cell] = {"wire": row["late"] - driver["late"], "cell": output["late"] - row["late"],
                            "slew": row["slew"], "arrival": output["late"]}
    return stages


def net_delays(pins):
    """Largest wire delay of each net into a trunk buffer"""
    delays = {}
    for pin, row in pins.items():
        if row["kind"] == "trunk buffer" and pin.endswith("/A"):
            wire = row["late"] - pins[row["driver"]]["late"]
            delays[row["net"]] = max(delays.get(row["net"], wire), wire)
    return delays


def register_groups(pins):
    """Mean late arrival of the top's registers by tap and of the slices' registers"""
    groups = {}
    for row in pins.values():
        if row["kind"] != "register":
            continue
        key = row["tap"] if row["level"] == "top" else "slices"
        groups.setdefault(key, []).append(row["late"])
    return {key: (len(values), sum(values) / len(values)) for key, values in groups.items()}


# Report

def pitch_lengths(build, name):
    """Other nets' parallel wire beside one trunk net, by distance in tracks"""
    lengths = {}
    for geometry in build["geometry"].get(name, {}).values():
        for entry in geometry.values():
            for step, length in entry["by_pitch"].items():
                lengths[step] = lengths.get(step, 0.0) + length
    return lengths


def coupling_per_um(builds):
    found = {}
    for build in builds:
        for name in build["trunk"]:
            for other, farads in build["spef"][name]["aggressors"].items():
                geometry = build["geometry"][name].get(other, {})
                steps = {}
                for entry in geometry.values():
                    for step, length in entry["by_pitch"].items():
                        steps[step] = steps.get(step, 0.0) + length
                if len(steps) == 1:
                    step, length = next(iter(steps.items()))
                    if length >= 10.0:
                        found.setdefault(step, []).append(farads / length)
    return found


def least_squares(samples, targets):
    """Coefficients of the normal equations, by Gaussian elimination"""
    size = len(samples[0])
    matrix = [[sum(sample[row] * sample[column] for sample in samples) for column in range(size)] +
              [sum(sample[row] * target for sample, target in zip(samples, targets))] for row in range(size)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        if abs(matrix[pivot][pivot]) < 1e-12:
            fail("the fit of total C is singular")
        for row in range(size):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
    return [matrix[row][size] / matrix[row][row] for row in range(size)]


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2



def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def describe_aggressor(name, geometry, net):
    kind, driver = kind_of(name, net)
    layers = []
    for layer in sorted(geometry):
        entry = geometry[layer]
        if entry["parallel"] > 0:
            layers.append(f"{layer} {entry['parallel']:.1f} um at {entry['nearest']:.3f}")
        if entry["crossings"]:
            layers.append(f"{layer} {entry['crossings']} crossing{'s' if entry['crossings'] > 1 else ''}")
    return kind, driver, ", ".join(layers) if layers else "none within 0.5 um"


def main():
    parser = argparse.ArgumentParser(description="Trunk nets of two builds of the top, from sign-off's SPEF and DEF")
    parser.add_argument("--label", action="append", required=True, help="name of a build, once for each build")
    parser.add_argument("--spef", action="append", required=True, help="sign-off SPEF, in the order of --label")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="final DEF, in the same order")
    parser.add_argument("--clock", action="append", help="clock_tree.tsv of the same corner, in the same order")
    parser.add_argument("--lef", action="append", help="cell LEF; the platform's three cell LEFs by default")
    parser.add_argument("--aggressors", type=int, default=5)
    args = parser.parse_args()

    if not (len(args.label) == len(args.spef) == len(args.defs) == 2):
        fail("give exactly two builds, each with --label, --spef and --def")
    if args.clock and len(args.clock) != 2:
        fail("give --clock for both builds or for neither")
    lefs = args.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --lef was given")
        lefs = [f"{os.environ['FLOW_HOME']}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
                for vt in ("L", "SL", "R")]
    for path in args.spef + args.defs + (args.clock or []) + lefs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    sizes, outputs = read_lef(lefs)
    builds = []
    for label, spef_path, def_path in zip(args.label, args.spef, args.defs):
        spef = read_spef(spef_path)
        cells, nets = read_def(def_path, sizes, outputs)
        trunk_names = [name for name in nets if TRUNK.match(name)]
        missing = [name for name in trunk_names if name not in spef]
        if missing:
            fail(f"{spef_path} has no D_NET for the trunk net(s) {', '.join(missing)}")
        absent = [name for name in TRUNK_ORDER if name not in nets and name not in spef]
        if absent:
            progress(f"  {label}: no net {', '.join(absent)} in this build")
        index = build_index(nets)
        geometry = {name: beside(name, nets[name], index) for name in trunk_names}
        near = corridor_cells(cells, {name: nets[name] for name in trunk_names})
        builds.append({"label": label, "spef": spef, "nets": nets, "cells": cells, "trunk": trunk_names,
                       "geometry": geometry, "near": near})
    order = [name for name in TRUNK_ORDER if any(name in build["trunk"] for build in builds)]
    order += sorted((set(builds[0]["trunk"]) | set(builds[1]["trunk"])) - set(order))
    first, second = builds

    # Net totals
    print("Trunk nets\n----------\n")
    rows = []
    for name in order:
        row = [name]
        for build in builds:
            net = build["spef"].get(name)
            if net is None:
                row += ["none", "", "", ""]
                continue
            ohms = path_resistance(net)
            row += [f"{ohms:.0f}" if ohms is not None else "no path", f"{net['ground']:.2f}",
                    f"{net['coupled']:.2f}", f"{net['total']:.2f}"]
        if name in first["spef"] and name in second["spef"]:
            row.append(f"{second['spef'][name]['total'] - first['spef'][name]['total']:+.2f}")
        else:
            row.append("")
        rows.append(row)
    header = ["Net"]
    for build in builds:
        label = build["label"]
        header += [f"{label} R", f"{label} ground", f"{label} coupled", f"{label} total"]
    header.append("Total change")
    print("R in ohm from the driver to the farthest load, C in fF.\n")
    print(table(header, rows))

    # Own wire
    print("\nTrunk wire\n----------\n")
    rows = []
    for name in order:
        for build in builds:
            net = build["nets"].get(name)
            if net is None:
                continue
            lengths, tracks, jogs, vias = wire_summary(net)
            rows.append([name, build["label"], ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items())),
                         str(jogs), " ".join(f"{x:.3f}({length:.0f})" for x, length in tracks),
                         ", ".join(f"{via} {count}" for via, count in sorted(vias.items()))])
    print("Lengths in um. M7 tracks are x in um along the wire, with the length on each.\n")
    print(table(["Net", "Build", "Wire by layer", "Jogs", "M7 tracks", "Vias"], rows))

    # Aggressors
    print(f"\nLargest aggressors\n------------------\n")
    rows = []
    for name in order:
        for build in builds:
            net = build["spef"].get(name)
            if net is None:
                continue
            ranked = sorted(net["aggressors"].items(), key=lambda item: -item[1])[:args.aggressors]
            for other, farads in ranked:
                kind, driver, layers = describe_aggressor(other, build["geometry"][name].get(other, {}),
                                                          build["nets"].get(other))
                rows.append([name, build["label"], other, f"{farads:.2f}", kind, driver, layers])
    print("Coupled C in fF. Layers give the parallel length within 0.5 um of the trunk wire on its layer,\n"
          "with the nearest centre distance in um, or the crossings on the layers above and below.\n")
    print(table(["Net", "Build", "Aggressor", "Coupled", "Kind", "Driver", "Beside the trunk"], rows))

    # Coupling and parallel wire by kind of aggressor
    print("\nCoupling by kind of aggressor\n-----------------------------\n")
    rows = []
    for build in builds:
        totals = {}
        for name in order:
            net = build["spef"].get(name)
            if net is None:
                continue
            for other, farads in net["aggressors"].items():
                kind, _ = kind_of(other, build["nets"].get(other))
                parallel = sum(entry["parallel"] for entry in build["geometry"][name].get(other, {}).values())
                total = totals.setdefault(kind, [0.0, 0.0, set()])
                total[0] += farads
                total[1] += parallel
                total[2].add(other)
        for kind, (farads, parallel, others) in sorted(totals.items()):
            rows.append([build["label"], kind, str(len(others)), f"{farads:.2f}", f"{parallel:.1f}"])
    print("Summed over the trunk nets: coupled C in fF, parallel wire in um within 0.5 um on the trunk's own layer.\n")
    print(table(["Build", "Kind", "Nets", "Coupled", "Parallel"], rows))

    # Parallel wire by trunk net and distance
    print("\nParallel wire beside each trunk net\n-----------------------------------\n")
    steps = [2, 3, 4, 5, 6, 7]
    rows = []
    totals = [[0.0] * len(steps) for _ in builds]
    for name in order:
        row = [name]
        for number, build in enumerate(builds):
            lengths = pitch_lengths(build, name)
            for column, step in enumerate(steps):
                totals[number][column] += lengths.get(step, 0.0)
            row.append(" ".join(f"{lengths.get(step, 0.0):.0f}" for step in steps))
        rows.append(row)
    rows.append(["all"] + [" ".join(f"{value:.0f}" for value in total) for total in totals])
    print("Other nets' wire in um on the trunk's own layer, beside it at 2, 3, 4, 5, 6 and 7 tracks\n"
          f"({', '.join(f'{step * PITCH:.3f}' for step in steps)} um centre to centre).\n")
    print(table(["Net"] + [build["label"] for build in builds], rows))

    # Coupling per um by distance
    print("\nCoupling per um of neighbour\n----------------------------\n")
    per_um = coupling_per_um(builds)
    rows = [[f"{step * PITCH:.3f}", str(len(values)), f"{median(values):.4f}"] for step, values in sorted(per_um.items())]
    print("Median coupled C of an aggressor over its parallel length, over the aggressors that run beside a\n"
          "trunk net at one distance only for at least 10 um, both builds together.\n")
    print(table(["Distance (um)", "Aggressors", "fF per um"], rows))

    # Expected gain of a wider spacing
    print(f"\nNeighbours within {3 * PITCH:.3f} um moved to {4 * PITCH:.3f} um\n" + "-" * 44 + "\n")
    rows = []
    far = median(per_um.get(4, [0.0]))
    for name in order:
        row = [name]
        for build in builds:
            lengths = pitch_lengths(build, name)
            gain = sum(lengths.get(step, 0.0) * (median(per_um[step]) - far) for step in (2, 3) if step in per_um)
            row += [f"{lengths.get(2, 0.0) + lengths.get(3, 0.0):.0f}", f"{gain:.2f}"]
        rows.append(row)
    header = ["Net"]
    for build in builds:
        header += [f"{build['label']} wire at 2-3 tracks", f"{build['label']} C saved"]
    print("Estimate from the medians above, in um and fF.\n")
    print(table(header, rows))

    # Total C against the neighbours' wire
    print("\nTotal C against neighbour wire\n------------------------------\n")
    samples, targets = [], []
    for build in builds:
        for name in build["trunk"]:
            lengths, _, _, _ = wire_summary(build["nets"][name])
            if lengths.get("M7", 0.0) < 90.0:
                continue
            beside_lengths = pitch_lengths(build, name)
            samples.append([lengths.get("M6", 0.0) + lengths.get("M7", 0.0)] +
                           [beside_lengths.get(step, 0.0) for step in (2, 3, 4)])
            targets.append(build["spef"][name]["total"])
    fit = least_squares(samples, targets)
    worst = max(abs(target - sum(a * b for a, b in zip(fit, sample))) for sample, target in zip(samples, targets))
    print(f"Fit over the {len(samples)} trunk nets of both builds with at least 90 um of M7: total C in fF =\n"
          f"{fit[0]:.4f} per um of own M6 and M7 wire + {fit[1]:.4f}, {fit[2]:.4f} and {fit[3]:.4f} per um of other\n"
          f"nets' wire at 2, 3 and 4 tracks; the largest residual is {worst:.2f} fF.\n")
    rows = []
    for name in order:
        row = [name]
        for build in builds:
            beside_lengths = pitch_lengths(build, name)
            near = beside_lengths.get(2, 0.0) + beside_lengths.get(3, 0.0)
            gain = fit[1] * beside_lengths.get(2, 0.0) + fit[2] * beside_lengths.get(3, 0.0) - fit[3] * near
            row.append(f"{gain:.2f}")
        rows.append(row)
    print("C in fF that the fit saves if the neighbours at 2 and 3 tracks move to 4 tracks, as a spacing rule\n"
          "of 0.224 um would make them.\n")
    print(table(["Net"] + [build["label"] for build in builds], rows))

    # Cells near the corridor
    print(f"\nCells within {CORRIDOR:.0f} um of the trunk's M7 wire\n" + "-" * 40 + "\n")
    rows = []
    kinds = sorted({cell_kind(name, master) for build in builds for name, (master, _) in build["near"].items()})
    for kind in kinds:
        row = [kind]
        for build in builds:
            names = [name for name, (master, _) in build["near"].items() if cell_kind(name, master) == kind]
            row.append(str(len(names)))
        rows.append(row)
    print("Instance names of repair and hold cells are numbered afresh in each build, so only counts compare.\n")
    print(table(["Kind"] + [build["label"] for build in builds], rows))

    if args.clock:
        report_clock(builds, args.clock)
    progress("done")


def report_clock(builds, paths):
    tables = [read_clock_table(path) for path in paths]
    stages = [trunk_stages(pins) for pins in tables]
    labels = [build["label"] for build in builds]

    print("\nTrunk stages\n------------\n")
    rows = []
    for cell in sorted(set(stages[0]) | set(stages[1]), key=lambda cell: stages[-1].get(cell, stages[0].get(cell))["arrival"]):
        row = [cell]
        for stage in stages:
            entry = stage.get(cell)
            row += ["", "", ""] if entry is None else [f"{entry['wire']:.1f}", f"{entry['cell']:.1f}", f"{entry['slew']:.1f}"]
        if cell in stages[0] and cell in stages[1]:
            row += [f"{stages[1][cell]['wire'] - stages[0][cell]['wire']:+.1f}",
                    f"{stages[1][cell]['cell'] - stages[0][cell]['cell']:+.1f}"]
        else:
            row += ["", ""]
        rows.append(row)
    header = ["Buffer"]
    for label in labels:
        header += [f"{label} wire", f"{label} cell", f"{label} slew"]
    header += ["Wire change", "Cell change"]
    print("Late delays in ps: the wire into the buffer's input, the buffer itself, and the slew at its input.\n")
    print(table(header, rows))

    print("\nTrunk net delay\n---------------\n")
    rows = []
    delays = [net_delays(pins) for pins in tables]
    for net in TRUNK_ORDER:
        if net in delays[0] or net in delays[1]:
            row = [net] + [f"{delay[net]:.1f}" if net in delay else "" for delay in delays]
            row.append(f"{delays[1][net] - delays[0][net]:+.1f}" if net in delays[0] and net in delays[1] else "")
            rows.append(row)
    print("Late wire delay in ps from the driver to the farthest trunk or tap buffer on the net.\n")
    print(table(["Net"] + labels + ["Change"], rows))

    print("\nRow taps, wire and cells from the port\n--------------------------------------\n")
    rows = []
    for tap, path in TAP_PATHS.items():
        row = [tap]
        sums = []
        for stage in stages:
            wire = sum(stage[cell]["wire"] for cell in path)
            cell_delay = sum(stage[cell]["cell"] for cell in path)
            sums.append((wire, cell_delay))
            row += [f"{stage[path[-1]]['arrival']:.1f}", f"{wire:.1f}", f"{cell_delay:.1f}"]
        row += [f"{stages[1][path[-1]]['arrival'] - stages[0][path[-1]]['arrival']:+.1f}",
                f"{sums[1][0] - sums[0][0]:+.1f}", f"{sums[1][1] - sums[0][1]:+.1f}"]
        rows.append(row)
    header = ["Tap"]
    for label in labels:
        header += [f"{label} arrival", f"{label} wire", f"{label} cells"]
    header += ["Change", "Wire", "Cells"]
    print(table(header, rows))

    print("\nRegisters by group\n------------------\n")
    rows = []
    groups = [register_groups(pins) for pins in tables]
    for key in ["clock_tap_0", "clock_tap_1", "clock_tap_2", "clock_tap_3", "clock_tap_north", "slices"]:
        row = [key]
        for group in groups:
            count, mean = group.get(key, (0, float("nan")))
            slices = group["slices"][1]
            row += [str(count), f"{mean:.1f}", f"{mean - slices:+.1f}"]
        rows.append(row)
    row = ["top, all"]
    for group in groups:
        count = sum(group[key][0] for key in group if key != "slices")
        mean = sum(group[key][0] * group[key][1] for key in group if key != "slices") / count
        row += [str(count), f"{mean:.1f}", f"{mean - group['slices'][1]:+.1f}"]
    rows.append(row)
    header = ["Group"]
    for label in labels:
        header += [f"{label} count", f"{label} late", f"{label} from slices"]
    print("Mean late arrival in ps, and its offset from the mean of the slices' registers.\n")
    print(table(header, rows))


if __name__ == "__main__":
    main()
