#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import argparse
import os
import re
import subprocess
import sys

ASPECT = 1.6
ASPECT_TOLERANCE = 0.10
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHAINS = 4
CLOCK_HEIGHT_TOLERANCE = 5.0
PORT_SIDES = [
    (r"bc_.*|cfg_.*|rsp_.*|rst_n|clk|scan_.*", "spine"),
    (r"cl_.*", "outer"),
    (r"cap_in\[.*", "north"),
    (r"cap_out\[.*", "south"),
]
MACRO_COLUMNS = [("u_log_bank_", "west"), ("u_snap_bank_", "east")]
PIN_SIDE_AFTER = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")
FLOPS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path, platform):
    script = (
        f"source {{{path}}}\n"
        "foreach group {platform floorplan scan power} {\n"
        "  foreach name [lsort [array names $group]] {\n"
        "    puts \"$group\\t$name\\t[string trim [regsub -all {\\s+} [set ${group}($name)] { }]]\"\n"
        "  }\n"
        "}\n"
    )
    environment = dict(os.environ, PLATFORM_DIR=platform)
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, env=environment, check=False)
    if result.returncode != 0:
        sys.exit(f"FAIL  settings {path} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        group, name, value = line.split("\t", 2)
        settings[(group, name)] = value
    return settings


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "class": "", "size": None}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "rects": []}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                macro["pins"][pin]["rects"].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL  the DEF has no {section} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(word) / units for word in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), int(step_x) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [float(word) / units for word in halo.groups()] if halo else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "net": re.search(r"\+ NET (\S+)", item).group(1),
        }
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "".join(
        re.findall(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M))))
    return die, rows, components, pins, nets, special_layers


def layer_range(value):
    low, high = value.split("-")
    return LAYERS.index(low) if low in LAYERS else -1, LAYERS.index(high) if high in LAYERS else -1


def follow(net, end_net, loads, drivers, components):
    """Scan inputs and the scan output that a net reaches through buffers and inverters"""
    scan_inputs = []
    reaches_end = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == end_net:
            reaches_end = True
        for instance, pin in loads.get(current, []):
            if pin == "SI":
                scan_inputs.append(instance)
            elif BUFFERS.match(components[instance]["master"]):
                onward = drivers.get((instance, "Y"))
                if onward:
                    pending.append(onward)
    return scan_inputs, reaches_end


def trace_chains(components, pins, nets, masters):
    """Each chain's ports, flops in shift order and the reason it breaks, if it does"""
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    # Spare flops stay off the chains until an ECO uses one
    flops = {name for name, component in components.items()
             if FLOPS.match(component["master"]) and not name.startswith(SPARE_PREFIX)}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"]))
    chains = []
    chained = set()
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        members = []
        if port_in not in pins or port_out not in pins:
            chains.append((port_in, port_out, members, f"ports {port_in} and {port_out} missing"))
            continue
        net = pins[port_in]["net"]
        end_net = pins[port_out]["net"]
        broken = ""
        while True:
            scan_inputs, reaches_end = follow(net, end_net, loads, drivers, components)
            if reaches_end and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                broken = f"net {net} reaches {len(scan_inputs)} scan inputs"
                break
            instance = scan_inputs[0]
            if not SCAN_FLOP.match(components[instance]["master"]) or instance in chained:
                broken = f"{instance} is no scan flop or sits in two chains"
                break
            chained.add(instance)
            members.append(instance)
            net = drivers.get((instance, "QN"))
            if net is None:
                broken = f"{instance} has no QN net"
                break
        chains.append((port_in, port_out, members, broken))
    return flops, plain, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--placed", metavar="DEF",
                        help="check a routed DEF: its chains against those of this placed DEF, "
                             "and no utilization band, which holds for the placed layout")
    arguments = parser.parse_args()

    print(f"check: settings {arguments.settings}")
    settings = read_settings(arguments.settings, arguments.platform)
    masters = {}
    lefs = settings[("platform", "cell_lefs")].split() + settings[("platform", "macro_lefs")].split()
    for lef in lefs:
        read_lef(os.path.join(arguments.platform, lef), masters)
    print(f"check: layout {arguments.def_file}")
    die, rows, components, pins, nets, special_layers = read_def(arguments.def_file)

    # Core size, aspect and utilization
    check(len(rows) > 0, f"{len(rows)} placement rows")
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), 0.0]
    row_height = max(masters[components[name]["master"]]["size"][1]
                     for name in components if masters[components[name]["master"]]["class"].startswith("CORE"))
    core[3] = max(row[1] for row in rows) + row_height
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = height / width
    check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core {width:.3f} x {height:.3f} um, aspect 1:{aspect:.3f} (1:{ASPECT} within {ASPECT_TOLERANCE:.0%})")
    check(abs(width - float(settings[("floorplan", "core_width")])) < 0.01
          and abs(height - float(settings[("floorplan", "core_height")])) < 0.01,
          "core matches the settings")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            check(False, f"master {component['master']} has no LEF")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
        if component["origin"] is None:
            unplaced += 1
    check(unplaced == 0, f"{unplaced} instances unplaced")
    utilization = (cell_area + macro_area) / (width * height)
    low, high = (float(value) for value in settings[("floorplan", "utilization_range")].split())
    if arguments.placed:
        print(f"note  utilization {utilization:.1%} with fill and repair cells: the band of "
              f"{low:.0%} to {high:.0%} holds for the placed layout only")
    else:
        check(low <= utilization <= high,
              f"utilization {utilization:.1%} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) "
              f"within {low:.0%} to {high:.0%}")

    # Macros: halos, keep-outs, orientation and columns
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    check(len(macros) == 6, f"{len(macros)} macros")
    halo_target = float(settings[("floorplan", "macro_halo")])
    keep_outs = []
    for name, macro in sorted(macros.items()):
        size = masters[macro["master"]]["size"]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            size = (size[1], size[0])
        halo = macro["halo"]
        check(halo is not None and min(halo) >= halo_target - 1e-6,
              f"{name}: halo {halo} of at least {halo_target} um")
        x, y = macro["origin"]
        margin = halo if halo else [0, 0, 0, 0]
        keep_outs.append((name, x - margin[0], y - margin[1], x + size[0] + margin[2], y + size[1] + margin[3]))
        check(macro["status"] == "FIXED", f"{name}: fixed")
        pin_sides = {"left" if min(rect[0] for rect in pin["rects"]) <= 0.0 else "other"
                     for pin_name, pin in masters[macro["master"]]["pins"].items()
                     if pin["direction"] in ("INPUT", "OUTPUT") and pin["rects"]}
        check(pin_sides == {"left"}, f"{name}: every signal pin of {macro['master']} on its left edge")
        check(PIN_SIDE_AFTER.get(macro["orient"]) == "west",
              f"{name}: orientation {macro['orient']}, pins facing west to the cursors")
    intruders = 0
    for name, component in components.items():
        if name in macros or component["origin"] is None:
            continue
        size = masters[component["master"]]["size"]
        x, y = component["origin"]
        for _, left, bottom, right, top in keep_outs:
            if x < right and x + size[0] > left and y < top and y + size[1] > bottom:
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside macro keep-outs")
    for prefix, side in MACRO_COLUMNS:
        count = sum(1 for name in macros if prefix in name)
        check(count > 0, f"{count} macros named {prefix}*")
    log_right = max((macros[name]["origin"][0] for name in macros if "u_log_bank_" in name), default=0)
    snap_left = min((macros[name]["origin"][0] for name in macros if "u_snap_bank_" in name), default=0)
    check(log_right < snap_left, "log banks west of the snapshot banks")

    # Pin sides
    sides = {}
    for name, pin in pins.items():
        if pin["at"] is None:
            sides[name] = "unplaced"
            continue
        x, y = pin["at"]
        if abs(x - die[0]) < 0.5:
            sides[name] = "outer"
        elif abs(x - die[2]) < 0.5:
            sides[name] = "spine"
        elif abs(y - die[1]) < 0.5:
            sides[name] = "south"
        elif abs(y - die[3]) < 0.5:
            sides[name] = "north"
        else:
            sides[name] = "inside"
    signal_pins = [name for name in pins if not name.startswith(("VDD", "VSS"))]
    for pattern, side in PORT_SIDES:
        members = [name for name in signal_pins if re.fullmatch(pattern, name.replace("\\", ""))]
        wrong = [name for name in members if sides[name] != side]
        check(members and not wrong, f"{len(members)} ports {pattern} on the {side} edge"
              + (f", not {wrong[:4]}" if wrong else ""))
    unassigned = [name for name in signal_pins
                  if not any(re.fullmatch(pattern, name.replace("\\", "")) for pattern, _ in PORT_SIDES)]
    check(not unassigned, f"{len(unassigned)} ports without a side {unassigned[:4]}")
    misaligned = [name for name in signal_pins if name.startswith("cap_in[")
                  and (name.replace("cap_in", "cap_out") not in pins
                       or abs(pins[name]["at"][0] - pins[name.replace("cap_in", "cap_out")]["at"][0]) > 1e-6)]
    check(not misaligned, f"every cap_in bit straight above its cap_out bit {misaligned[:4]}")
    clock_y = pins["clk"]["at"][1] if "clk" in pins and pins["clk"]["at"] else -1
    check(abs(clock_y - (die[1] + die[3]) / 2) <= CLOCK_HEIGHT_TOLERANCE,
          f"clk at {clock_y:.2f} um, mid-height within {CLOCK_HEIGHT_TOLERANCE} um")

    # Routing layers
    for key in (("floorplan", "signal_layers"), ("floorplan", "clock_layers")):
        low_index, high_index = layer_range(settings[key])
        check(0 <= low_index <= high_index, f"{key[1]} {settings[key]} within M1 to M6")
    check(settings[("power", "pin_layer")] in LAYERS, f"supply pins on {settings[('power', 'pin_layer')]}")
    pin_layers = {pin["layer"] for pin in pins.values()}
    check(pin_layers <= set(LAYERS), f"pin layers {sorted(pin_layers)} within M1 to M6")
    check(special_layers and special_layers <= set(LAYERS), f"grid layers {sorted(special_layers)} within M1 to M6")

    # Scan chains
    loads = {}
    flops, plain, chains = trace_chains(components, pins, nets, masters)
    check(not plain, f"{len(flops)} registers, {len(plain)} of them without scan {plain[:3]}")
    chained = set()
    for chain, (port_in, port_out, members, broken) in enumerate(chains):
        check(not broken and members, f"chain {chain}: {port_in} to {port_out} through {len(members)} scan flops"
              + (f", broken: {broken}" if broken else ""))
        chained.update(members)
    missing = len(flops) - len(chained)
    check(missing == 0, f"{len(chained)} of {len(flops)} registers on the chains")
    lengths = [len(members) for _, _, members, _ in chains]
    check(lengths and max(lengths) - min(lengths) <= 1,
          f"chain lengths {lengths} balanced within one flop")

    # A routed layout keeps each chain's flops, first and last flop from placement;
    # the clock tree stage only re-orders the flops inside a chain
    if arguments.placed:
        print(f"check: placed layout {arguments.placed}")
        _, _, placed_components, placed_pins, placed_nets, _ = read_def(arguments.placed)
        _, _, placed_chains = trace_chains(placed_components, placed_pins, placed_nets, masters)
        for chain, (routed, placed) in enumerate(zip(chains, placed_chains)):
            routed_members, placed_members = routed[2], placed[2]
            if placed[3] or not placed_members:
                check(False, f"chain {chain}: the placed layout's chain is broken: {placed[3]}")
                continue
            check(set(routed_members) == set(placed_members),
                  f"chain {chain}: the same {len(placed_members)} flops as placed"
                  + ("" if set(routed_members) == set(placed_members) else
                     f", {len(set(routed_members) - set(placed_members))} added and "
                     f"{len(set(placed_members) - set(routed_members))} gone"))
            ends = (routed_members[:1], routed_members[-1:])
            check(ends == (placed_members[:1], placed_members[-1:]),
                  f"chain {chain}: first and last flop as placed ({placed_members[0]}, {placed_members[-1]})")
            moved = sum(1 for index, flop in enumerate(routed_members)
                        if index >= len(placed_members) or placed_members[index] != flop)
            print(f"note  chain {chain}: {moved} of {len(routed_members)} flops in a new position")

    if failures:
        print(f"check: FAIL, {len(failures)} of the checks above")
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
