#!/usr/bin/env python3
"""Hand-off views: manifest and checks"""

import argparse
import csv
import fnmatch
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys

LEVELS = ("mdf_slice", "mdf_top")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


class Failures:
    """Collects failures, each shown once, and the figures for the report."""

    def __init__(self, report):
        self.report = report
        self.failed = []
        self.lines = []

    def note(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failed.append(text)
        self.note(f"FAIL {text}")

    def check(self, condition, text):
        if not condition:
            self.fail(text)
        return condition

    def close(self, title):
        verdict = "PASS" if not self.failed else f"FAIL ({len(self.failed)} failures)"
        self.note(f"{title}: {verdict}")
        if self.report:
            with open(self.report, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 0 if not self.failed else 1


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    """The Liberty file as nested groups: (kind, arguments, attributes, children)."""
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                children.append((name, arguments, child[0], child[1]))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, arguments)
        return attributes, children

    attributes, children = group_body()
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError(f"{path}: no library group")
    return children[0]


def numbers(arguments):
    values = []
    for argument in arguments:
        for field in argument.replace("\\", "").split(","):
            field = field.strip()
            if field:
                values.append(float(field))
    return values


def liberty_templates(library):
    """Variables and breakpoints of each table template, by name."""
    templates = {}
    for child in library[3]:
        if not child[0].endswith("_template") or not child[1]:
            continue
        axes = []
        for number in (1, 2, 3):
            variable = child[2].get(f"variable_{number}")
            if variable is None:
                break
            axes.append((variable, numbers(child[2].get(f"index_{number}", []))))
        templates[child[1][0]] = axes
    return templates


def liberty_table(path, table, templates):
    """A table as its variables, its breakpoints on each axis and its values in row order."""
    name = table[1][0] if table[1] else "scalar"
    if name == "scalar":
        axes = []
    elif name in templates:
        axes = templates[name]
    else:
        raise ValueError(f"{path}: table {table[0]} names no known template {name}")
    variables = tuple(variable for variable, _ in axes)
    indices = []
    for number, (_, index) in enumerate(axes, 1):
        own = table[2].get(f"index_{number}")
        indices.append(numbers(own) if own is not None else index)
    values = numbers(table[2]["values"])
    size = 1
    for index in indices:
        size *= len(index)
    if len(values) != size or any(list(index) != sorted(set(index)) for index in indices):
        raise ValueError(f"{path}: table {table[0]} of template {name} has {len(values)} values for "
                         f"breakpoints {[len(index) for index in indices]}")
    return variables, indices, values


def liberty_arcs(path):
    """Every table of every timing group, by cell, pin, related pin, type, sense, condition and table kind."""
    library = parse_liberty(path)
    templates = liberty_templates(library)
    arcs = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        pins = []
        for child in cell[3]:
            if child[0] == "pin":
                pins.append(child)
            elif child[0] == "bus":
                pins.extend(grand for grand in child[3] if grand[0] == "pin")
        for pin in pins:
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                attributes = timing[2]
                key = (cell[1][0], pin[1][0], attributes.get("related_pin", ""), attributes.get("timing_type", ""),
                       attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""))
                for table in timing[3]:
                    if "values" not in table[2]:
                        continue
                    if key + (table[0],) in arcs:
                        raise ValueError(f"{path}: two {table[0]} tables for {key}")
                    arcs[key + (table[0],)] = liberty_table(path, table, templates)
    return arcs


def interpolate(index, point):
    """The segment of a sorted breakpoint list that holds a point, and the point's weight on its upper end."""
    if len(index) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(index) - 2 and point > index[low + 1]:
        low += 1
    return low, low + 1, (point - index[low]) / (index[low + 1] - index[low])


def table_value(indices, values, point):
    """A table's value at a point, linear along each axis between the breakpoints."""
    corners = [(0, 1.0)]
    for index, coordinate in zip(indices, point):
        low, high, weight = interpolate(index, coordinate)
        corners = [(offset * len(index) + position, share * part) for offset, share in corners
                   for position, part in ((low, 1.0 - weight), (high, weight)) if part != 0.0]
    return sum(values[offset] * share for offset, share in corners)


def table_difference(old, new):
    """Largest difference of two tables of one arc, each read at every breakpoint of either that both cover.
    Breakpoints are picked anew each time a view is written, so tables of equal timing can differ in shape."""
    if old[0] != new[0]:
        return float("inf")
    axes = []
    for old_index, new_index in zip(old[1], new[1]):
        low = max(old_index[0], new_index[0])
        high = min(old_index[-1], new_index[-1])
        common = sorted(point for point in set(old_index) | set(new_index) if low <= point <= high)
        if not common:
            return float("inf")
        axes.append(common)
    points = [()]
    for axis in axes:
        points = [point + (coordinate,) for point in points for coordinate in axis]
    return max(abs(table_value(new[1], new[2], point) - table_value(old[1], old[2], point)) for point in points)


def liberty_difference(old_path, new_path):
    """Largest difference of any arc value (ps), where, and the arcs found in one file only."""
    old = liberty_arcs(old_path)
    new = liberty_arcs(new_path)
    worst = (0.0, None)
    for key in sorted(set(old) & set(new)):
        difference = table_difference(old[key], new[key])
        if difference > worst[0]:
            worst = (difference, key)
    return worst, len(set(old) & set(new)), sorted(set(old) ^ set(new))


def describe_arc(key):
    if key is None:
        return "no arc"
    cell, pin, related, kind, sense, condition, table = key
    text = f"{pin} from {related} {kind} {table}" if related else f"{pin} {kind} {table}"
    return text + (" (early)" if condition else "")


# Tolerances of the Liberty check against sign-off, in ps. A view that reads a
# port better than sign-off hides a miss from the level above, so optimism is
# held to 1 ps. Pessimism only costs margin. The slice views that the top was
# closed with carry the placer's sign-off aim, which reads the long capture
# wires up to 77 ps slower at SS, and 100 ps bounds them.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 100.0
# Largest change of any arc from the slice views that the top was signed off with
SLICE_ARC_PS = 1.0
# Largest distance of the written SDC's reference register from sign-off's
REFERENCE_PS = 1.0
# Largest distance at TT and FF, where sign-off picks another register and every
# port budget of the SDC moves by the distance. 2 ps is the tolerance of the
# whole-level session against sign-off's record (SESSION_PS) and a tenth of the
# 20 ps flat correlation limit. Releases 1.1 and 1.2 measured at most 1.54 ps.
SDC_CORNER_PS = 2.0

SDC_COMMANDS = {
    "set_units", "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_timing_derate", "set_load",
    "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_sense", "set_clock_sense", "set_logic_zero", "set_logic_one",
    "set_ideal_network", "set_min_pulse_width", "set_operating_conditions", "set_wire_load_model",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_lib_cells", "get_nets",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def view_names(level):
    names = [f"{level}.odb", f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}.{corner}.spef" for corner, _ in CORNERS]
    names += [f"{level}.{corner}.lib" for corner, _ in CORNERS]
    names += [sdc_name(level, mode, corner) for mode in MODES for corner, _ in CORNERS]
    return names


def sdc_name(level, mode, corner):
    """The standalone SDC of a mode at a corner; the slow corner's has no corner in its name"""
    return f"{level}.{mode}.sdc" if corner == "slow" else f"{level}.{mode}.{corner}.sdc"


# Netlist ports

def netlist_ports(path, module):
    """Ports of a module in declaration order, each with direction and bits."""
    with open(path) as handle:
        text = handle.read()
    begin = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, re.M)
    if not begin:
        raise LookupError(f"{path}: no module {module}")
    ports = []
    for number, statement in enumerate(re.finditer(r"([^;]*);", text[begin.end():])):
        found = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(.+)", statement.group(1), re.S)
        if number > 0 and not found:
            break
        if found:
            for name in found.group(3).split(","):
                ports.append((name.strip(), found.group(1), found.group(2) or ""))
    if not ports:
        raise LookupError(f"{path}: module {module} declares no ports")
    return ports


def port_bits(ports):
    bits = set()
    for name, _, width in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


def command_wrapper(arguments):
    ports = netlist_ports(arguments.netlist, arguments.module)
    lines = [f"module {arguments.module}_view_check ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {arguments.module} u_model ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {arguments.out} with {len(ports)} ports of {arguments.module}", flush=True)
    return 0


# Sign-off records

def read_signoff_timing(path):
    """Worst slack (ps) by input start and output end, the reference latency and the register latencies."""
    if not os.path.isfile(path):
        raise LookupError(f"no sign-off timing at {path}")
    starts = {"max": {}, "min": {}}
    outputs = {"max": {}, "min": {}}
    delays = {}
    sinks = {}
    reference = None
    period = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack" and len(fields) >= 7:
                side, slack = fields[1], float(fields[4]) * 1000.0
                end, start = fields[5].replace("\\", ""), fields[6].replace("\\", "")
                if fields[3] == "1":
                    outputs[side][end] = min(slack, outputs[side].get(end, slack))
                starts[side][start] = min(slack, starts[side].get(start, slack))
            elif kind == "reference" and len(fields) >= 4:
                reference = (fields[2].replace("\\", ""), float(fields[3]) * 1000.0)
            elif kind == "sink" and len(fields) >= 4:
                sinks[fields[2].replace("\\", "")] = float(fields[3]) * 1000.0
            elif kind == "clock" and len(fields) >= 3:
                period = float(fields[2]) * 1000.0
            elif kind == "sdc" and len(fields) >= 4 and fields[1] in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in fields else "min"
                port = fields[-1].split(":", 1)[-1].replace("\\", "")
                delays[(fields[1], side, port)] = float(fields[2]) * 1000.0
    if reference is None:
        raise LookupError(f"{path} names no reference register")
    return {"starts": starts, "outputs": outputs, "reference": reference, "sinks": sinks,
            "delays": delays, "period": period}


def read_signoff_report(path):
    with open(path) as handle:
        return json.load(handle)


# Checks of each kind of view

def check_present(failures, handoff):
    for level in LEVELS:
        for name in view_names(level):
            path = os.path.join(handoff, level, name)
            if not os.path.isfile(path):
                failures.fail(f"{level}/{name} is missing")
            elif os.path.getsize(path) == 0:
                failures.fail(f"{level}/{name} is empty")

    # Spare cell tables, each a generated line, a header and a row a spare
    for level in LEVELS:
        name = f"{level}.spares.csv"
        path = os.path.join(handoff, level, name)
        if not failures.check(os.path.isfile(path), f"{level}/{name} is missing"):
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        failures.check(len(lines) > 2 and lines[0].startswith("# generated by") and lines[1].startswith("instance,"),
                       f"{level}/{name} has no generated line, header or spare")
        failures.note(f"spares: {level}/{name} lists {max(len(lines) - 2, 0)} spare cells")


def usable(handoff, level, name):
    path = os.path.join(handoff, level, name)
    return path if os.path.isfile(path) and os.path.getsize(path) > 0 else None


def check_signed_off(failures, handoff, signoff):
    for level in LEVELS:
        report_path = os.path.join(signoff, level, "report.json")
        if not failures.check(os.path.isfile(report_path), f"{level}: no sign-off report at {report_path}"):
            continue
        report = read_signoff_report(report_path)
        failures.check(report.get("verdict") == "PASS", f"{level}: sign-off verdict is {report.get('verdict')}")
        gds = usable(handoff, level, f"{level}.gds")
        signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("/final.gds")
                  and f"/{level}/" in f"/{name}"]
        if gds and failures.check(len(signed) == 1, f"{level}: the sign-off report names no GDS of its own"):
            same = sha256(gds) == signed[0]
            failures.check(same, f"{level}/{level}.gds is not the GDS that sign-off passed")
            failures.note(f"gds: {level}.gds is the GDS of the sign-off with verdict {report.get('verdict')}"
                          if same else f"gds: {level}.gds differs from the signed-off GDS")


def check_gds(failures, handoff):
    import klayout.db as layout_db
    slice_gds = usable(handoff, "mdf_slice", "mdf_slice.gds")
    top_gds = usable(handoff, "mdf_top", "mdf_top.gds")
    if not (slice_gds and top_gds):
        return
    slice_layout = layout_db.Layout()
    slice_layout.read(slice_gds)
    slice_cell = slice_layout.cell("mdf_slice")
    if not failures.check(slice_cell is not None, "mdf_slice.gds holds no cell mdf_slice"):
        return
    expected = slice_cell.child_instances()
    top_layout = layout_db.Layout()
    top_layout.read(top_gds)
    top = top_layout.top_cell()
    failures.check(top.name == "mdf_top", f"mdf_top.gds has top cell {top.name}")
    merged = top_layout.cell("mdf_slice")
    if not failures.check(merged is not None, "mdf_top.gds holds no cell mdf_slice"):
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == merged.cell_index())
    children = [top_layout.cell(index).name for index in merged.each_child_cell()]
    standard = [name for name in children if re.search(r"_ASAP7_75t_(L|SL|R)$", name)]
    drawn = sum(1 for name in standard if not top_layout.cell(name).is_empty())
    failures.note(f"gds: mdf_top.gds places mdf_slice {placed} times; the merged mdf_slice holds "
                  f"{merged.child_instances()} instances of {len(children)} cells ({drawn} of {len(standard)} "
                  f"standard cells drawn), its own GDS {expected}")
    failures.check(placed == 8, f"mdf_top.gds places mdf_slice {placed} times, not 8")
    failures.check(merged.child_instances() == expected and expected > 0,
                   f"mdf_top.gds holds mdf_slice with {merged.child_instances()} instances, "
                   f"the slice GDS {expected}: an abstract, not the slice's cells")
    failures.check(drawn == len(standard) and drawn > 0, "mdf_top.gds holds standard cells without layout")
    failures.check(top_layout.cell("mdf_slice_abstract") is None, "mdf_top.gds still holds the slice abstract")


def netlist_connections(path):
    """Each statement of a netlist, with the pins of an instance in no particular order."""
    with open(path) as handle:
        text = handle.read()
    statements = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"(\S+) (\S+) \((.*)\)$", statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = sorted(re.findall(r"\.(\S+?) ?\(((?:[^()]|\([^()]*\))*)\)", found.group(3)))
            statement = (found.group(1), found.group(2), tuple((pin, value.replace(" ", "")) for pin, value in pins))
        statements.add(statement)
    return statements


def check_netlists(failures, handoff, signoff):
    for level in LEVELS:
        netlist = usable(handoff, level, f"{level}.v")
        reference = os.path.join(signoff, level, "layout", "final.v")
        if not netlist or not failures.check(os.path.isfile(reference), f"{level}: no sign-off netlist at {reference}"):
            continue
        ours = netlist_connections(netlist)
        theirs = netlist_connections(reference)
        instances = sum(1 for statement in ours if isinstance(statement, tuple))
        failures.note(f"netlist: {level}.v has {instances} instances, "
                      + ("connected as in the netlist that sign-off read" if ours == theirs
                         else f"{len(ours ^ theirs)} statements unlike the netlist that sign-off read"))
        failures.check(ours == theirs, f"{level}/{level}.v differs from the netlist that sign-off read")


def lef_macro(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    return (macro.group(1) if macro else None), (tuple(float(v) for v in size.groups()) if size else None), pins


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise LookupError(f"{path}: no DIEAREA")


def check_lefs(failures, handoff, top_slice_views, top_def):
    for level in LEVELS:
        lef = usable(handoff, level, f"{level}.lef")
        netlist = usable(handoff, level, f"{level}.v")
        if not (lef and netlist):
            continue
        name, size, pins = lef_macro(lef)
        bits = port_bits(netlist_ports(netlist, level))
        failures.check(name == level, f"{level}.lef defines macro {name}")
        missing = sorted(bits - pins)
        failures.check(not missing, f"{level}.lef lacks {len(missing)} ports of the netlist, first {missing[:3]}")
        failures.check({"VDD", "VSS"} <= pins, f"{level}.lef has no VDD and VSS pins")
        failures.note(f"lef: {level}.lef is {size[0]} by {size[1]} um with {len(pins)} pins")
    slice_lef = usable(handoff, "mdf_slice", "mdf_slice.lef")
    if slice_lef:
        used = os.path.join(top_slice_views, "mdf_slice.lef")
        same = os.path.isfile(used) and sha256(used) == sha256(slice_lef)
        failures.check(same, f"mdf_slice.lef differs from the abstract that the top was built on ({used})")
    top_lef = usable(handoff, "mdf_top", "mdf_top.lef")
    if top_lef and failures.check(os.path.isfile(top_def), f"no top DEF at {top_def}"):
        die = def_die(top_def)
        size = lef_macro(top_lef)[1]
        failures.check(size and all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
                       f"mdf_top.lef is {size} um, the die {die} um")


def check_spef(failures, handoff, signoff):
    for level in LEVELS:
        digests = []
        for corner, short in CORNERS:
            path = usable(handoff, level, f"{level}.{corner}.spef")
            if not path:
                continue
            with open(path) as handle:
                head = handle.read(4096)
            failures.check(f'*DESIGN "{level}"' in head, f"{level}.{corner}.spef is not of {level}")
            with open(path) as handle:
                nets = sum(1 for line in handle if line.startswith("*D_NET"))
            failures.check(nets > 0, f"{level}.{corner}.spef holds no nets")
            timed = os.path.join(signoff, level, "parasitics", f"{short}.spef")
            if failures.check(os.path.isfile(timed), f"{level}: no sign-off parasitics at {timed}"):
                digest = sha256(path)
                failures.check(digest == sha256(timed),
                               f"{level}.{corner}.spef is not the parasitics that sign-off timed at {short}")
                digests.append((corner, nets, digest))
        if digests:
            same = len({digest for _, _, digest in digests}) == 1
            failures.note(f"spef: {level} " + ", ".join(f"{corner} {nets} nets" for corner, nets, _ in digests)
                          + ", each the file that sign-off timed at its corner"
                          + (" (one set of extraction rules, so the corners hold the same parasitics)" if same else ""))


def strip_braces(text):
    depth = 0
    kept = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def sdc_delays(path):
    """Input and output delays of a written SDC (ps), with their reference pins; and the faults that keep it from standing alone."""
    delays = {}
    references = set()
    faults = []
    period = None
    units = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            bare = strip_braces(text)
            command = text.split()[0]
            if command not in SDC_COMMANDS:
                faults.append(f"line {number}: {command} is no SDC command")
            if "$" in bare or "{*}" in text or re.search(r"\[\s*expr\b", bare):
                faults.append(f"line {number}: a Tcl variable or expression is left")
            for query in re.findall(r"\[\s*(\S+)", bare):
                if query not in SDC_QUERIES:
                    faults.append(f"line {number}: [{query} ...] is no SDC query")
            if command == "set_units":
                units = "-time ps" in text and "-capacitance fF" in text
            if command == "create_clock":
                found = re.search(r"-period\s+([\d.]+)", text)
                period = float(found.group(1)) if found else None
            if command in ("set_input_delay", "set_output_delay"):
                found = re.match(r"\S+\s+(-?[\d.]+)\s", text)
                side = "max" if " -max" in text else "min"
                reference = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", text)
                ports = re.search(r"\[get_ports\s+\{([^}]*)\}\]\s*$", text)
                if not (found and ports):
                    faults.append(f"line {number}: unparsed delay")
                    continue
                if reference:
                    references.add(reference.group(1))
                for port in ports.group(1).split():
                    delays[(command, side, port.replace("\\", ""))] = float(found.group(1))
    if not units:
        faults.append("no set_units -time ps -capacitance fF")
    return delays, references, period, faults


def check_sdc(failures, handoff, signoff):
    """Each standalone SDC against sign-off's record of its mode and corner, and the
    slow corner's against the other corners' registers, which it would count from
    if an integrator timed those corners with it"""
    for level in LEVELS:
        for mode in MODES:
            for corner, short in CORNERS:
                name = sdc_name(level, mode, corner)
                path = usable(handoff, level, name)
                if not path:
                    continue
                check_one_sdc(failures, path, name, os.path.join(signoff, level, "timing", mode, short, "sta.tsv"),
                              short)
            path = usable(handoff, level, sdc_name(level, mode, "slow"))
            if path:
                for short in ("TT", "FF"):
                    report_sdc_corner(failures, path, sdc_name(level, mode, "slow"),
                                      os.path.join(signoff, level, "timing", mode, short, "sta.tsv"), short)


def report_sdc_corner(failures, path, label, record_path, corner):
    """How far the slow SDC's register lies from sign-off's at another corner, noted only,
    since each corner has an SDC of its own"""
    _, references, _, _ = sdc_delays(path)
    record = read_signoff_timing(record_path)
    name, latency = record["reference"]
    for pin in sorted(references):
        pin = pin.replace("\\", "")
        if pin in record["sinks"]:
            failures.note(f"sdc: {label} at {corner}: {pin} is {record['sinks'][pin] - latency:+.2f} ps from "
                          f"sign-off's {name} ({latency:.1f} ps)")


def compare_sdc_corner(failures, path, label, record_path, corner):
    """How far the SDC's register lies from the one that sign-off counts from at another corner.
    Sign-off picks the register nearest the mean arrival at each corner, and an SDC names one,
    so the budgets of every port move by this distance there."""
    _, references, _, _ = sdc_delays(path)
    record = read_signoff_timing(record_path)
    name, latency = record["reference"]
    failures.check(references, f"{label}: names no reference register")
    for pin in sorted(references):
        pin = pin.replace("\\", "")
        if not failures.check(pin in record["sinks"], f"{label}: {pin} is not a register of sign-off at {corner}"):
            continue
        distance = record["sinks"][pin] - latency
        failures.note(f"sdc: {label} at {corner}: {pin} is {distance:+.2f} ps from "
                      f"sign-off's {name} ({latency:.1f} ps)")
        failures.check(abs(distance) <= SDC_CORNER_PS,
                       f"{label} at {corner}: reference register {distance:+.2f} ps from sign-off's, "
                       f"over {SDC_CORNER_PS} ps")


def check_one_sdc(failures, path, label, record_path, corner="SS"):
    """A standalone SDC against the sign-off's record of its mode at its corner: the same
    port delays and period, counted from the register that sign-off counted them from."""
    delays, references, period, faults = sdc_delays(path)
    level, mode = label.split(".")[:2]
    for fault in faults[:5]:
        failures.fail(f"{label} does not stand alone: {fault}")
    record = read_signoff_timing(record_path)
    mismatched = [key for key, value in record["delays"].items()
                  if key not in delays or abs(delays[key] - value) > 0.01]
    extra = [key for key in delays if key not in record["delays"]]
    failures.check(not mismatched and not extra,
                   f"{label}: {len(mismatched)} port delays differ from sign-off's and "
                   f"{len(extra)} are not in it, first {(mismatched + extra)[:2]}")
    failures.check(period is not None and abs(period - record["period"]) < 0.01,
                   f"{label}: clock period {period} ps, sign-off {record['period']} ps")
    name, latency = record["reference"]
    distances = [abs(record["sinks"].get(pin, float("inf")) - latency) for pin in references]
    worst = max(distances) if distances else float("inf")
    failures.note(f"sdc: {label} has {len(delays)} port delays as sign-off read them, "
                  f"reference {', '.join(sorted(references))} {worst:.2f} ps from sign-off's {name}")
    failures.check(worst <= REFERENCE_PS,
                   f"{label}: reference register {worst:.2f} ps from sign-off's, over {REFERENCE_PS} ps")
    # Registers within 0.01 ps of the mean can spread their early and late arrivals
    # differently, so the SDC must name sign-off's own register at its corner
    named = {pin.replace("\\", "") for pin in references}
    failures.check(named == {name},
                   f"{label}: budgets count from {', '.join(sorted(named)) or 'no register'}, "
                   f"sign-off's at {corner} is {name}")


def check_liberty_views(failures, handoff, ports_dir, signoff, top_slice_views):
    for level in LEVELS:
        netlist = usable(handoff, level, f"{level}.v")
        bits = port_bits(netlist_ports(netlist, level)) if netlist else set()
        for corner, short in CORNERS:
            liberty = usable(handoff, level, f"{level}.{corner}.lib")
            if not liberty:
                continue
            library = parse_liberty(liberty)
            cells = [child for child in library[3] if child[0] == "cell"]
            pins = set()
            for cell in cells:
                for child in cell[3]:
                    if child[0] == "pin":
                        pins.add(child[1][0])
                    elif child[0] == "bus":
                        pins.update(grand[1][0] for grand in child[3] if grand[0] == "pin")
            failures.check(library[2].get("time_unit") == "1ps", f"{level}.{corner}.lib: time unit is not 1ps")
            failures.check([cell[1][0] for cell in cells] == [level], f"{level}.{corner}.lib: cells {[c[1][0] for c in cells]}")
            failures.check(bits <= pins, f"{level}.{corner}.lib lacks {len(bits - pins)} ports of the netlist")
            if not netlist:
                continue
            record = os.path.join(signoff, level, "timing", "func", short, "sta.tsv")
            reference = os.path.join(ports_dir, f"{level}.{corner}.reference.tsv")
            check_port_slack(failures, f"{level}.{corner}.lib", short,
                             os.path.join(ports_dir, f"{level}.{corner}.tsv"), reference, record)
            report_margins(failures, f"{level}.{corner}.lib", os.path.join(ports_dir, f"{level}.{corner}.margins.tsv"))

            # The top was closed and signed off with the flow's own slice views
            if level == "mdf_slice":
                used = os.path.join(top_slice_views, f"mdf_slice.{corner}.lib")
                if failures.check(os.path.isfile(used), f"no slice view of the top at {used}"):
                    check_port_slack(failures, f"top's mdf_slice.{corner}.lib", short,
                                     os.path.join(ports_dir, f"mdf_slice.flow.{corner}.tsv"), reference, record)


# Largest amount by which the whole-level session may read an input better than the
# sign-off's record of the same port, or an output either way, as in the flat check's
# correlation of its timer
SESSION_PS = 2.0


def read_port_table(path):
    """Setup and hold slack (ps) of each port, from a port timing table."""
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    for port, _, *values in rows:
        for side, value in zip(("max", "min"), values):
            if value != "" and math.isfinite(float(value)):
                slacks[side][port] = float(value)
    return rows, slacks


def port_differences(table, measured, record):
    """View minus sign-off slack of every port check, in ps.

    Sign-off's record keeps the worst path of each end, so an input whose worst path
    ends where another start binds has no figure of its own there. Each input's
    figure is the lower of the record's and that of a session of the whole level
    on the sign-off's parasitics, written beside the reference arrival. Each output
    is an end of its own, so the record holds its worst path, and the session must
    agree with it either way."""
    with open(measured) as handle:
        name, early, late = handle.read().splitlines()[1].split("\t")
    early, late = float(early), float(late)
    rows, _ = read_port_table(table)
    session_path = os.path.splitext(measured)[0] + ".ports.tsv"
    if not os.path.isfile(session_path):
        raise LookupError(f"no whole-level port slack at {session_path}")
    _, session = read_port_table(session_path)
    differences = []
    unlisted = 0
    disagreements = []
    lower = 0
    for port, direction, *slacks in rows:
        for side, value in zip(("max", "min"), slacks):
            if value == "" or not math.isfinite(float(value)):
                continue
            # The view counts budgets from its clock port. Sign-off counts them from its
            # reference register, at the register's late clock arrival for setup and its
            # early one for hold, for inputs and outputs alike.
            shift = late if side == "max" else early
            if direction == "input":
                view = float(value) - shift if side == "max" else float(value) + shift
            else:
                view = float(value) + shift if side == "max" else float(value) - shift
            signed = (record["starts"] if direction == "input" else record["outputs"])[side].get(port)
            whole = session[side].get(port)
            if signed is not None and whole is not None:
                if direction == "input":
                    if whole > signed + SESSION_PS:
                        disagreements.append((whole - signed, port, side))
                    if whole < signed - SESSION_PS:
                        lower += 1
                elif abs(whole - signed) > SESSION_PS:
                    disagreements.append((abs(whole - signed), port, side))
            if direction != "input":
                whole = None
            figures = [figure for figure in (signed, whole) if figure is not None]
            if not figures:
                unlisted += 1
                continue
            differences.append((direction, side, port, view - min(figures)))
    summary = {"lower": lower, "disagreements": sorted(disagreements, reverse=True)}
    return (name, early, late), differences, unlisted, summary


def check_port_slack(failures, label, short, table, measured, record_path):
    """Each port's slack from a Liberty view against sign-off's for that port."""
    if not failures.check(os.path.isfile(table), f"{label}: no black-box timing at {table}"):
        return
    if not failures.check(os.path.isfile(measured), f"{label}: no reference arrival at {measured}"):
        return
    record = read_signoff_timing(record_path)
    (name, early, late), differences, unlisted, summary = port_differences(table, measured, record)
    failures.note(f"liberty: {label} {short}: the whole-level session reads {summary['lower']} port checks more than "
                  f"{SESSION_PS} ps below sign-off's record, whose path for them is not their worst")
    worst = summary["disagreements"][:1]
    failures.check(not worst, f"{label} {short}: the whole-level session reads {len(summary['disagreements'])} port "
                   f"checks (inputs better, outputs either way) off sign-off's record by over {SESSION_PS} ps, first "
                   + (f"{worst[0][1]} {worst[0][2]} by {worst[0][0]:.1f} ps" if worst else ""))
    distance = abs((early + late) / 2 - record["reference"][1])
    failures.check(name.replace("\\", "") == record["reference"][0] and distance <= REFERENCE_PS,
                   f"{label} {short}: reference {name} at {(early + late) / 2:.2f} ps, sign-off "
                   f"{record['reference'][0]} at {record['reference'][1]:.2f} ps")
    groups = {}
    for direction, side, port, difference in differences:
        groups.setdefault((direction, side), []).append((difference, port))
    if not failures.check(groups, f"{label}: no port matched the sign-off's"):
        return
    for (direction, side), values in sorted(groups.items()):
        values.sort()
        low, high = values[0], values[-1]
        mean = sum(value for value, _ in values) / len(values)
        failures.note(f"liberty: {label} {short} {direction} {'setup' if side == 'max' else 'hold'}: "
                      f"{len(values)} ports, view minus sign-off {low[0]:+.1f} ({low[1]}) to "
                      f"{high[0]:+.1f} ({high[1]}) ps, mean {mean:+.1f} ps, against sign-off or the whole level")
        failures.check(high[0] <= OPTIMISM_PS, f"{label} reads {high[1]} {high[0]:.1f} ps better "
                       f"than sign-off, over {OPTIMISM_PS} ps")
        failures.check(low[0] >= -PESSIMISM_PS, f"{label} reads {low[1]} {-low[0]:.1f} ps worse "
                       f"than sign-off, over {PESSIMISM_PS} ps")
    if unlisted:
        failures.note(f"liberty: {label} {short}: {unlisted} port checks have no path in either")


def report_margins(failures, label, path):
    """Count the margins that the view's generator put on its arcs."""
    if not failures.check(os.path.isfile(path), f"{label}: no margin table at {path}"):
        return
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    kinds = {}
    for row in rows:
        key = f"{row['direction']} {'setup' if row['side'] == 'max' else 'hold'}"
        kinds.setdefault(key, []).append((float(row["margin_ps"]), row["port"]))
    parts = [f"{key} {len(values)} ports up to {max(values)[0]:.1f} ps ({max(values)[1]})"
             for key, values in sorted(kinds.items())]
    failures.note(f"liberty: {label} margins: " + ("; ".join(parts) if parts else "none"))


# Budget sets

def budget_statements(path):
    """Each delay statement of a constraint file in order: command, side, value and port patterns."""
    with open(path) as handle:
        text = handle.read()
    groups = {}
    for name, patterns in re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^\]}]*)\}?\]", text, re.M):
        groups[name] = patterns.split()
    statements = []
    for command, side, value, target in re.findall(
            r"^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+)\s+(.+)$", text, re.M):
        target = target.strip()
        if target.startswith("$"):
            patterns = groups.get(target[1:])
        elif target.startswith("[all_"):
            patterns = ["*"]
        else:
            found = re.match(r"\[get_ports\s+\{?([^\]}]*)\}?\]", target)
            patterns = found.group(1).split() if found else None
        if patterns is None:
            raise ValueError(f"{path}: unparsed delay target {target}")
        statements.append((command, side, float(value), patterns))
    return statements


def budget_value(statements, command, side, port):
    value = None
    for statement in statements:
        if statement[0] == command and statement[1] == side and any(
                fnmatch.fnmatchcase(port, pattern) for pattern in statement[3]):
            value = statement[2]
    return value


def check_budgets(failures, handoff, budgets):
    table = os.path.join(budgets, "budgets.csv")
    if not failures.check(os.path.isfile(table), f"no budget table at {table}"):
        return
    with open(table) as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        columns = reader.fieldnames or []

    # Version columns, in order
    known = ("v1", "v2_draft", "v2", "v3")
    listed = columns[columns.index("check") + 1:columns.index("figure")] if {"check", "figure"} <= set(columns) else []
    failures.check(tuple(listed) == known, f"budgets.csv: version columns {listed}, expected {list(known)}")

    checked = 0
    versions = {}
    for row in rows:
        for version in known:
            if not row.get(version):
                continue
            path = os.path.join(budgets, f"mdf_slice.{row['mode']}.{version}.sdc")
            if not failures.check(os.path.isfile(path), f"no budget set {path}"):
                continue
            versions.setdefault(path, budget_statements(path))
            command = "set_input_delay" if row["direction"] == "in" else "set_output_delay"
            side = "max" if row["check"] == "setup" else "min"
            for pattern in row["ports"].split():
                port = pattern.replace("*", "0")
                value = budget_value(versions[path], command, side, port)
                failures.check(value is not None and abs(value - float(row[version])) < 1e-6,
                               f"budgets.csv: {row['mode']} {version} {pattern} {row['check']} is {row[version]} ps, "
                               f"{os.path.basename(path)} gives {value}")
                checked += 1
    failures.note(f"budgets: {len(rows)} port groups, {checked} values checked against {len(versions)} budget sets")
    for path in sorted(glob.glob(os.path.join(budgets, "mdf_slice.*.sdc"))):
        failures.check(path in versions, f"{os.path.basename(path)} has no column in budgets.csv")
    for mode, latest in (("func", "v2"), ("shift", "v3")):
        current = f"constraints/mdf_slice.{mode}.sdc"
        path = os.path.join(budgets, f"mdf_slice.{mode}.{latest}.sdc")
        if os.path.isfile(path) and os.path.isfile(current):
            failures.check(budget_statements(path) == budget_statements(current),
                           f"{current} no longer holds the budgets of {os.path.basename(path)}")
    for path in sorted(glob.glob(os.path.join(budgets, "*"))):
        copy = os.path.join(handoff, "budgets", os.path.basename(path))
        failures.check(os.path.isfile(copy) and sha256(copy) == sha256(path), f"budgets/{os.path.basename(path)} "
                       "is not in the hand-off as committed")


def check_flat(failures, handoff, files):
    for name in files:
        path = os.path.join(handoff, "flat", name)
        failures.check(os.path.isfile(path) and os.path.getsize(path) > 0, f"flat/{name} is missing or empty")
    failures.note(f"flat: {len(files)} flat timing reports listed")


def command_check(arguments):
    failures = Failures(arguments.report)
    steps = (
        ("views", lambda: check_present(failures, arguments.handoff)),
        ("sign-off", lambda: check_signed_off(failures, arguments.handoff, arguments.signoff)),
        ("gds", lambda: check_gds(failures, arguments.handoff)),
        ("netlists", lambda: check_netlists(failures, arguments.handoff, arguments.signoff)),
        ("lef", lambda: check_lefs(failures, arguments.handoff, arguments.top_slice_views, arguments.top_def)),
        ("spef", lambda: check_spef(failures, arguments.handoff, arguments.signoff)),
        ("sdc", lambda: check_sdc(failures, arguments.handoff, arguments.signoff)),
        ("liberty", lambda: check_liberty_views(failures, arguments.handoff, arguments.ports, arguments.signoff,
                                                arguments.top_slice_views)),
        ("budgets", lambda: check_budgets(failures, arguments.handoff, arguments.budgets)),
        ("flat", lambda: check_flat(failures, arguments.handoff, arguments.flat_files)),
    )
    for name, step in steps:
        print(f"check: {name}", flush=True)
        try:
            step()
        except (OSError, ValueError, LookupError, IndexError, ImportError) as error:
            failures.fail(f"{name} check could not run: {error}")
    return failures.close("view checks")


# Manifest

def source_commit():
    """The commit of the checkout, which must hold no uncommitted change to a tracked file."""
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.split("\n")
    changed = [line for line in changed if line.strip()]
    return commit, changed


def command_manifest(arguments):
    failures = Failures(None)
    try:
        commit, changed = source_commit()
    except (OSError, subprocess.CalledProcessError) as error:
        raise LookupError(f"no commit for the manifest: {error}")
    failures.check(not changed, f"the checkout has {len(changed)} uncommitted changes, first {changed[:1]}")
    records = {}
    for path in sorted(glob.glob(os.path.join(arguments.records, "*.tsv"))):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    failures.fail(f"{path}: unparsed record")
                    continue
                records[fields[0]] = fields[1:]
    out_name = os.path.relpath(arguments.out, arguments.handoff)
    files = []
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), arguments.handoff)
            if relative != out_name:
                files.append(relative)
    rows = []
    for relative in sorted(files):
        path = os.path.join(arguments.handoff, relative)
        size = os.path.getsize(path)
        failures.check(size > 0, f"{relative} is empty")
        if not failures.check(relative in records, f"{relative} has no record of what made it"):
            continue
        rows.append([relative, str(size), sha256(path)] + records[relative])
    for relative in sorted(set(records) - set(files)):
        failures.fail(f"{relative} was made but is not in the hand-off")
    with open(arguments.out, "w") as handle:
        handle.write(f"# hand-off built at commit {commit}\n")
        handle.write("file\tbytes\tsha256\tscript\tcommand\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    failures.note(f"manifest: {len(rows)} files in {arguments.out}, built at commit {commit}")
    return failures.close("manifest")


def command_liberty_diff(arguments):
    failures = Failures(arguments.report)
    for old_path, new_path in zip(arguments.old, arguments.new):
        (largest, key), count, unmatched = liberty_difference(old_path, new_path)
        failures.note(f"liberty: {new_path} against {old_path}: {count} tables, largest difference "
                      f"{largest:.2f} ps at {describe_arc(key)}, {len(unmatched)} tables in one file only")
        failures.check(largest <= arguments.tolerance and not unmatched,
                       f"{new_path}: arcs differ from {old_path} by {largest:.2f} ps, over {arguments.tolerance} ps")
    return failures.close("liberty difference")


def command_port_slack(arguments):
    failures = Failures(None)
    check_port_slack(failures, arguments.label, arguments.short, arguments.table, arguments.reference,
                     arguments.signoff_timing)
    return failures.close("port slack")


def command_sdc(arguments):
    failures = Failures(None)
    check_one_sdc(failures, arguments.sdc, arguments.label, arguments.signoff_timing)
    return failures.close("standalone SDC")


def command_sdc_corner(arguments):
    failures = Failures(None)
    compare_sdc_corner(failures, arguments.sdc, arguments.label, arguments.signoff_timing, arguments.corner)
    return failures.close(f"standalone SDC at {arguments.corner}")


def command_timing_plant(arguments):
    _, references, _, _ = sdc_delays(arguments.sdc)
    pins = {pin.replace("\\", "") for pin in references}
    if len(pins) != 1:
        raise LookupError(f"{arguments.sdc} names {len(pins)} reference registers, not one")
    pin = pins.pop()
    moved = 0
    with open(arguments.timing) as source, open(arguments.out, "w") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[2].replace("\\", "") == pin:
                before = float(fields[3])
                fields[3] = f"{before + arguments.shift / 1000.0:.6f}"
                line = "\t".join(fields) + "\n"
                moved += 1
            target.write(line)
    if moved != 1:
        raise LookupError(f"{arguments.timing} has {moved} sink lines for {pin}, not one")
    print(f"plant: {pin} clocked {arguments.shift:+g} ps later in {arguments.out}", flush=True)
    return 0


def command_liberty_plant(arguments):
    with open(arguments.liberty) as handle:
        text = handle.read()
    pin = text.find(f'pin("{arguments.pin}")')
    table = text.find(f"{arguments.table}(", pin) if pin >= 0 else -1
    values = text.find("values(", table) if table >= 0 else -1
    if values < 0:
        raise LookupError(f"{arguments.liberty}: no {arguments.table} table on pin {arguments.pin}")
    end = text.index(");", values)
    fields = list(re.finditer(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[values:end]))
    field = fields[len(fields) // 2]
    before = float(field.group(0))
    after = before + arguments.shift
    begin = values + field.start()
    text = text[:begin] + f"{after:g}" + text[values + field.end():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"plant: {arguments.pin} {arguments.table}, value {len(fields) // 2 + 1} of {len(fields)} moved from "
          f"{before:g} to {after:g} ps in {arguments.out}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a netlist that holds one instance of a level's view")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=command_wrapper)

    check = commands.add_parser("check", help="check the views of both levels")
    check.add_argument("--handoff", required=True)
    check.add_argument("--ports", required=True, help="folder of the black-box port timing")
    check.add_argument("--signoff", required=True)
    check.add_argument("--budgets", required=True)
    check.add_argument("--top-slice-views", required=True, help="the slice views that the top was signed off with")
    check.add_argument("--top-def", required=True)
    check.add_argument("--flat-files", nargs="*", default=[])
    check.add_argument("--report")
    check.set_defaults(run=command_check)

    manifest = commands.add_parser("manifest", help="list every file of the hand-off")
    manifest.add_argument("--handoff", required=True)
    manifest.add_argument("--records", required=True)
    manifest.add_argument("--out", required=True)
    manifest.set_defaults(run=command_manifest)

    difference = commands.add_parser("liberty-diff", help="largest arc difference between Liberty files")
    difference.add_argument("--old", nargs="+", required=True)
    difference.add_argument("--new", nargs="+", required=True)
    difference.add_argument("--tolerance", type=float, default=SLICE_ARC_PS, help="ps")
    difference.add_argument("--report")
    difference.set_defaults(run=command_liberty_diff)

    slack = commands.add_parser("port-slack", help="one view's black-box port slack against sign-off")
    slack.add_argument("--label", required=True)
    slack.add_argument("--short", required=True, help="corner: SS, TT or FF")
    slack.add_argument("--table", required=True)
    slack.add_argument("--reference", required=True)
    slack.add_argument("--signoff-timing", required=True)
    slack.set_defaults(run=command_port_slack)

    sdc = commands.add_parser("sdc", help="one standalone SDC against sign-off's record of its mode at SS")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--label", required=True, help="LEVEL.MODE.sdc")
    sdc.add_argument("--signoff-timing", required=True)
    sdc.set_defaults(run=command_sdc)

    corner = commands.add_parser("sdc-corner", help="one standalone SDC's register against sign-off's at a corner")
    corner.add_argument("--sdc", required=True)
    corner.add_argument("--label", required=True, help="LEVEL.MODE.sdc")
    corner.add_argument("--corner", required=True, help="TT or FF")
    corner.add_argument("--signoff-timing", required=True)
    corner.set_defaults(run=command_sdc_corner)

    timing_plant = commands.add_parser("timing-plant", help="a copy of a sign-off timing record with the "
                                       "clock latency of an SDC's reference register moved")
    timing_plant.add_argument("--timing", required=True)
    timing_plant.add_argument("--sdc", required=True)
    timing_plant.add_argument("--shift", type=float, required=True, help="ps")
    timing_plant.add_argument("--out", required=True)
    timing_plant.set_defaults(run=command_timing_plant)

    plant = commands.add_parser("liberty-plant", help="a copy of a Liberty file with one table value moved")
    plant.add_argument("--liberty", required=True)
    plant.add_argument("--pin", required=True)
    plant.add_argument("--table", required=True)
    plant.add_argument("--shift", type=float, required=True, help="ps")
    plant.add_argument("--out", required=True)
    plant.set_defaults(run=command_liberty_plant)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, LookupError, IndexError) as error:
        print(f"FAIL {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
