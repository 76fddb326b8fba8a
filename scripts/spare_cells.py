"""Spare cell layout reading"""

import csv
import os

SPARE_FIELDS = ["instance", "cell", "role", "cluster", "x", "y", "orient", "tie"]
USED_FIELDS = ["instance", "change"]
ROLES = ("gate", "flop", "tie", "constant")
CLOCK_PIN = "CLK"
CLOCKINGS = ("tree", "tied", "leaf")
CLOCK_GATE_PREFIX = "ICG"
CLOCK_BUFFER_PREFIXES = ("BUF", "INV")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# The spare list may give either the database's or the DEF's orientation names
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS",
                "MXR90": "FE", "N": "N", "W": "W", "S": "S", "E": "E", "FN": "FN", "FW": "FW", "FS": "FS",
                "FE": "FE"}

# Sections whose content no check reads, and the placement states a DEF may give
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES",
                    "SLOTS", "BEGINEXT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Class, size and signal pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"LEF {path} is missing")
        macro, name, pin = None, None, None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name and pin is None:
                    macro = None
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    for macro in masters.values():
        macro["pins"] = {pin: data["direction"] for pin, data in macro["pins"].items()
                         if data["use"] not in ("POWER", "GROUND")}
    return masters


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def is_register(master, masters):
    """A flop or latch: a core cell with a clock pin that is not a clock gate."""
    data = masters[master]
    return data["class"].startswith("CORE") and CLOCK_PIN in data["pins"] and not master.startswith("ICG")


def skip_section(handle, first):
    end = "ENDEXT" if first == "BEGINEXT" else f"END {first}"
    for line in handle:
        if line.strip() == end:
            return
    raise LayoutError(f"section {first} has no {end} line")


def statements(handle, first):
    """The statements of a DEF section, each as its words, up to its END line."""
    words = []
    for line in handle:
        stripped = line.strip()
        if not words and stripped.startswith("END "):
            if stripped.split()[1] != first:
                raise LayoutError(f"section {first} ends with '{stripped}'")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            words.append(";")
            yield words
            words = []
    raise LayoutError(f"section {first} has no END line")


def net_statements(handle):
    """The nets of a NETS section as (name, connections, words after the connections); routing is skipped."""
    name, connections, rest, in_routing = None, [], [], False
    for line in handle:
        if name is None:
            stripped = line.strip()
            if stripped.startswith("END "):
                if stripped != "END NETS":
                    raise LayoutError(f"section NETS ends with '{stripped}'")
                return
            words = stripped.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise LayoutError(f"unparsed net statement '{stripped[:80]}'")
            name, connections, rest, in_routing = words[1], [], [], False
            words = words[2:]
        else:
            words = line.split()
        done = bool(words) and words[-1].endswith(";")
        if done:
            words[-1] = words[-1][:-1]
            if not words[-1]:
                words.pop()
        if not in_routing:
            position = 0
            while position < len(words):
                word = words[position]
                if word == "+":
                    in_routing = True
                    rest = words[position:]
                    break
                if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                    raise LayoutError(f"unparsed connection of net {name} at '{' '.join(words[position:])[:80]}'")
                connections.append((words[position + 1], words[position + 2]))
                position += 4
        elif len(rest) < 40:
            rest.extend(words)
        if done:
            yield name, connections, rest
            name = None
    raise LayoutError("section NETS has no END line")


def read_def(path, masters):
    """Components (fill, decap and tap cells only counted), pins and net connections of a DEF."""
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} is missing")
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": {}, "physical": 0,
              "pins": set(), "nets": {}, "net_use": {}, "sections": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            if keyword in HEADER_STATEMENTS:
                if keyword == "DESIGN":
                    layout["design"] = words[1]
                elif keyword == "UNITS":
                    layout["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout["die"] = values[:4]
                elif keyword == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                continue
            declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            layout["sections"].append(keyword)
            if keyword in SKIPPED_SECTIONS:
                skip_section(handle, keyword)
            elif keyword == "COMPONENTS":
                count = 0
                for statement in statements(handle, keyword):
                    count += 1
                    read_component(path, statement, layout, masters)
                if count != declared:
                    raise LayoutError(f"{path}: COMPONENTS declares {declared} and lists {count}")
            elif keyword == "PINS":
                for statement in statements(handle, keyword):
                    if statement[0] != "-":
                        raise LayoutError(f"{path}: unparsed pin statement '{' '.join(statement[:6])}'")
                    layout["pins"].add(statement[1])
                if len(layout["pins"]) != declared:
                    raise LayoutError(f"{path}: PINS declares {declared} and lists {len(layout['pins'])}")
            elif keyword == "NETS":
                for name, connections, rest in net_statements(handle):
                    layout["nets"][name] = connections
                    if "USE" in rest:
                        layout["net_use"][name] = rest[rest.index("USE") + 1]
                if len(layout["nets"]) != declared:
                    raise LayoutError(f"{path}: NETS declares {declared} and lists {len(layout['nets'])}")
            else:
                raise LayoutError(f"{path}: unparsed DEF section or statement '{line.strip()[:80]}'")
        else:
            raise LayoutError(f"{path} has no END DESIGN line")
    for needed, what in (("units", "UNITS"), ("die", "DIEAREA")):
        if layout[needed] is None:
            raise LayoutError(f"{path} has no {what} line")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout["sections"]:
            raise LayoutError(f"{path} has no {section} section")
    return layout


def read_component(path, words, layout, masters):
    if words[0] != "-" or len(words) < 4:
        raise LayoutError(f"{path}: unparsed component statement '{' '.join(words[:8])}'")
    name, master = words[1], words[2]
    if master not in masters:
        raise LayoutError(f"{path}: component {name} is a {master}, which is in no LEF")
    if is_physical(master):
        layout["physical"] += 1
        return
    status, x, y, orient = "UNPLACED", None, None, None
    position = 3
    while position < len(words):
        if words[position] == "+" and position + 1 < len(words) and words[position + 1] in PLACEMENTS:
            status = words[position + 1]
            if words[position + 2] != "(" or words[position + 5] != ")":
                raise LayoutError(f"{path}: unparsed placement of {name}")
            x, y, orient = int(words[position + 3]), int(words[position + 4]), words[position + 6]
            position += 7
        else:
            position += 1
    layout["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def pins_of(layout):
    """Net of every instance pin that a net reaches."""
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    return net_of


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def read_spare_list(path):
    """Rows of the spare list, with the generator that its first line names."""
    if not os.path.isfile(path):
        raise LayoutError(f"spare list {path} is missing")
    with open(path, newline="") as handle:
        first = handle.readline()
        if not first.startswith("#"):
            raise LayoutError(f"{path}: the first line is not a comment naming its generator")
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != SPARE_FIELDS:
            raise LayoutError(f"{path}: header {header}, expected {','.join(SPARE_FIELDS)}")
        rows = []
        for number, fields in enumerate(reader, 3):
            if not fields:
                continue
            if len(fields) != len(SPARE_FIELDS):
                raise LayoutError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(SPARE_FIELDS, (field.strip() for field in fields)))
            try:
                row["cluster"] = int(row["cluster"])
                row["x"], row["y"] = float(row["x"]), float(row["y"])
            except ValueError:
                raise LayoutError(f"{path}:{number}: cluster, x or y is not a number")
            if not row["instance"].startswith("spare_"):
                raise LayoutError(f"{path}:{number}: instance {row['instance']} does not begin with spare_")
            if row["role"] not in ROLES:
                raise LayoutError(f"{path}:{number}: role '{row['role']}' is none of {', '.join(ROLES)}")
            if row["orient"] not in ORIENTATIONS:
                raise LayoutError(f"{path}:{number}: orientation '{row['orient']}' is unknown")
            if (row["role"] in ("gate", "flop")) != bool(row["tie"]):
                raise LayoutError(f"{path}:{number}: a {row['role']} row {'needs' if not row['tie'] else 'has'} "
                                  f"a tie cell")
            rows.append(row)
    names = [row["instance"] for row in rows]
    if len(set(names)) != len(names):
        raise LayoutError(f"{path}: an instance is listed twice")
    if not rows:
        raise LayoutError(f"{path} lists no spare cell")
    roles = {row["instance"]: row for row in rows}
    for row in rows:
        tie = roles.get(row["tie"]) if row["tie"] else None
        if row["tie"] and (tie is None or tie["role"] != "tie" or tie["cluster"] != row["cluster"]):
            raise LayoutError(f"{path}: {row['instance']} names {row['tie']}, which is no tie cell of "
                              f"cluster {row['cluster']}")
    return first[1:].strip(), rows


def read_used_list(path, spares):
    """Instances of the used list, each checked against the spare list."""
    if not os.path.isfile(path):
        raise LayoutError(f"used spare list {path} is missing")
    listed = {row["instance"]: row for row in spares}
    with open(path, newline="") as handle:
        first = handle.readline()
        if not first.startswith("#"):
            raise LayoutError(f"{path}: the first line is not a comment")
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != USED_FIELDS:
            raise LayoutError(f"{path}: header {header}, expected {','.join(USED_FIELDS)}")
        used = {}
        for number, fields in enumerate(reader, 3):
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != len(USED_FIELDS):
                raise LayoutError(f"{path}:{number}: {len(fields)} fields")
            name, change = (field.strip() for field in fields)
            row = listed.get(name)
            if row is None:
                raise LayoutError(f"{path}:{number}: {name} is not in the spare list")
            if row["role"] == "tie":
                raise LayoutError(f"{path}:{number}: {name} is its cluster's tie cell, which holds the free inputs")
            if name in used:
                raise LayoutError(f"{path}:{number}: {name} is listed twice")
            if not change:
                raise LayoutError(f"{path}:{number}: {name} names no change")
            used[name] = change
    return used


def clock_network(layout, masters, port):
    """Nets below a clock port through buffers, inverters and clock gates, each with its
    driver, the nearest clock gate above it and whether further tree cells hang on it."""
    net_of = pins_of(layout)
    components = layout["components"]
    root = net_of.get(("PIN", port))
    if root is None:
        raise LayoutError(f"the clock port {port} is on no net")
    network = {root: {"driver": None, "master": None, "gate": None, "feeds_tree": False}}
    queue = [root]
    while queue:
        net = queue.pop()
        for instance, pin in layout["nets"][net]:
            component = components.get(instance)
            if component is None:
                continue
            master = component["master"]
            pins = masters[master]["pins"]
            if pins.get(pin) != "INPUT":
                continue
            if master.startswith(CLOCK_GATE_PREFIX):
                if pin != CLOCK_PIN:
                    continue
                gate = instance
            elif master.startswith(CLOCK_BUFFER_PREFIXES):
                gate = network[net]["gate"]
            else:
                continue
            network[net]["feeds_tree"] = True
            for output in (name for name, direction in pins.items() if direction == "OUTPUT"):
                below = net_of.get((instance, output))
                if below is not None and below not in network:
                    network[below] = {"driver": instance, "master": master, "gate": gate, "feeds_tree": False}
                    queue.append(below)
    return network


def net_driver(layout, masters, net):
    """The first cell output on a net, as (instance, master), or None."""
    components = layout["components"]
    for instance, pin in layout["nets"].get(net, []):
        component = components.get(instance)
        if component is not None and masters[component["master"]]["pins"].get(pin) == "OUTPUT":
            return instance, component["master"]
    return None
