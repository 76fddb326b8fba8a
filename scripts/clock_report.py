#!/usr/bin/env python3
"""Clock tree report of the flat design."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

COLUMNS = ["pin", "direction", "cell", "kind", "level", "depth", "net", "tap", "gate", "driver",
           "late_ps", "early_ps", "slew_ps"]
KINDS = {"port", "trunk buffer", "tree buffer", "clock gate", "register", "SRAM", "slice pin", "other"}
TREE_KINDS = {"trunk buffer", "tree buffer", "clock gate"}
SINK_KINDS = {"register", "SRAM", "other"}
SLICES = 8


class ReportError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing input {path}")
    return path


def read_tsv(path, columns):
    with open(need_file(path), newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise ReportError(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [name for name in columns if name not in header]
    if missing:
        raise ReportError(f"{path}: missing column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    return rows


# Clock tree table of one corner
class Tree:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        self.children = collections.defaultdict(list)
        for number, row in read_tsv(path, COLUMNS):
            where = f"{path}:{number}"
            if row["kind"] not in KINDS:
                raise ReportError(f"{where}: unknown kind {row['kind']!r}")
            if row["direction"] not in ("in", "out"):
                raise ReportError(f"{where}: unknown direction {row['direction']!r}")
            try:
                row["depth"] = int(row["depth"])
                for name in ("late_ps", "early_ps", "slew_ps"):
                    row[name] = float(row[name])
            except ValueError as error:
                raise ReportError(f"{where}: {error}") from None
            if row["pin"] in self.pins:
                raise ReportError(f"{where}: pin {row['pin']} is listed twice")
            self.pins[row["pin"]] = row
            if row["driver"]:
                self.children[row["driver"]].append(row["pin"])
        if "clk" not in self.pins:
            raise ReportError(f"{path}: no row for port clk")
        for row in self.pins.values():
            if row["driver"] and row["driver"] not in self.pins:
                raise ReportError(f"{path}: driver {row['driver']} of {row['pin']} has no row")
        if not any(row["kind"] == "slice pin" for row in self.pins.values()):
            raise ReportError(f"{path}: no slice pin rows")

    def rows(self, kind=None, direction=None, level=None):
        for row in self.pins.values():
            if kind is not None and row["kind"] not in kind:
                continue
            if direction is not None and row["direction"] != direction:
                continue
            if level is not None and not level(row["level"]):
                continue
            yield row


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def is_top(level):
    return level == "top"


def is_slice(level):
    return level != "top"


def local_name(name, level):
    if level != "top" and name.startswith(level + "/"):
        return name[len(level) + 1:]
    return name


def short_cell(cell):
    return cell.replace("_ASAP7_75t_", "_")


# Segments of the tree, each a list of pins taken from the first corner's table
def trunk_order(tree):
    trunk = {row["pin"] for row in tree.rows({"trunk buffer"}, "out")}
    below = {}

    def reaches_slice(pin):
        if pin not in below:
            below[pin] = any(tree.pins[child]["kind"] == "slice pin" or reaches_slice(child)
                             for child in tree.children[pin])
        return below[pin]

    order = []

    def visit(pin):
        inputs = [child for child in tree.children[pin] if tree.pins[child]["kind"] == "trunk buffer"]
        inputs.sort(key=lambda child: (not reaches_slice(child), child))
        for child in inputs:
            output = next(grand for grand in tree.children[child] if grand in trunk)
            order.append(output)
            visit(output)

    visit("clk")
    return order


def build_segments(tree):
    segments = []

    def add(part, label, pins, net_pins=None):
        pins = sorted(pins)
        if pins:
            segments.append({"part": part, "label": label, "pins": pins,
                             "net_pins": sorted(net_pins if net_pins is not None else pins)})

    def input_of(pin):
        return tree.pins[pin]["driver"]

    add("top", "Port clk", ["clk"], [])
    for pin in trunk_order(tree):
        name = instance_of(pin)
        label = f"{name} (tap)" if tree.pins[pin]["tap"] == name else name
        add("top", label, [pin], [input_of(pin)])

    slice_pins = [row["pin"] for row in tree.rows({"slice pin"})]
    taps = sorted({tree.pins[pin]["driver"] for pin in slice_pins})
    add("top", "Row taps", taps, [input_of(pin) for pin in taps])
    roots_in = [pin for pin in tree.pins if tree.pins[pin]["driver"] in slice_pins]
    add("slice", "Slice pins", slice_pins, slice_pins + roots_in)

    slice_depth = {tree.pins[pin]["level"]: tree.pins[pin]["depth"] for pin in slice_pins}
    drives_sink = {row["driver"] for row in tree.rows(SINK_KINDS)}
    levels = collections.defaultdict(list)
    roots, gates, leaves = [], [], []
    for row in tree.rows({"tree buffer", "clock gate"}, "out", is_slice):
        relative = row["depth"] - slice_depth[row["level"]]
        if row["kind"] == "clock gate":
            gates.append(row["pin"])
        elif relative == 1:
            roots.append(row["pin"])
        elif row["pin"] in drives_sink:
            leaves.append(row["pin"])
        else:
            levels[relative].append(row["pin"])
    add("slice", "Slice root buffer", roots, [])
    for relative in sorted(levels):
        add("slice", f"Slice tree level {relative}", levels[relative], [input_of(pin) for pin in levels[relative]])
    add("slice", "Slice clock gates", gates, [input_of(pin) for pin in gates])
    add("slice", "Slice leaf buffers", leaves, [input_of(pin) for pin in leaves])
    add("slice", "Slice flops", [row["pin"] for row in tree.rows({"register"}, level=is_slice)])
    add("slice", "Slice SRAMs", [row["pin"] for row in tree.rows({"SRAM"}, level=is_slice)])

    # Top's own register clusters, by tap and gating
    cluster_taps = sorted({row["tap"] for row in tree.rows({"register"}, level=is_top)})
    for tap in cluster_taps:
        label = "North cluster" if tap not in {instance_of(pin) for pin in taps} else f"Row {tap}"
        cells = [row["pin"] for row in tree.rows({"tree buffer"}, "out", is_top) if row["tap"] == tap]
        gated = [row["pin"] for row in tree.rows({"clock gate"}, "out", is_top) if row["tap"] == tap]
        add("top", f"{label} tree buffers", cells, [input_of(pin) for pin in cells])
        add("top", f"{label} clock gates", gated, [input_of(pin) for pin in gated])
        registers = [row for row in tree.rows({"register"}, level=is_top) if row["tap"] == tap]
        add("top", f"{label} registers, ungated", [row["pin"] for row in registers if not row["gate"]])
        add("top", f"{label} registers, gated", [row["pin"] for row in registers if row["gate"]])
    add("top", "Top SRAMs", [row["pin"] for row in tree.rows({"SRAM"}, level=is_top)])
    add("top", "Other clock loads", [row["pin"] for row in tree.rows({"other"})])
    return segments


# Routed wire of the clock nets in a DEF, per layer
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def parse_routing(text, scale, where):
    lengths = collections.Counter()
    for part in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            raise ReportError(f"{where}: empty routing statement")
        layer = tokens[0]
        body = " ".join(tokens[1:])
        body = re.sub(r"^(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s*", "", body)
        body = re.sub(r"RECT\s*\(\s*[-\d\s]+\)", " ", body)
        previous = None
        position = 0
        for match in POINT.finditer(body):
            between = body[position:match.start()].split()
            position = match.end()
            if between == ["VIRTUAL"]:
                previous = None
            elif between:
                raise ReportError(f"{where}: unparsed routing {' '.join(between)!r} on {layer}")
            x_text, y_text = match.groups()
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None and between != ["VIRTUAL"]:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
        tail = body[position:].split()
        if len(tail) > 1 or (tail and not re.fullmatch(r"[A-Za-z_][\w.\[\]-]*", tail[0])):
            raise ReportError(f"{where}: unparsed routing {' '.join(tail)!r} on {layer}")
    return lengths


def read_def_wires(path, wanted):
    print(f"clock report: reading {len(wanted)} clock nets from {path}", flush=True)
    scale = None
    found = {}
    in_nets = False
    current = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if scale is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if current is None:
                if not stripped.startswith("- "):
                    raise ReportError(f"{path}:{number}: unparsed line in NETS: {stripped[:80]!r}")
                name = stripped.split()[1].replace("\\", "")
                if name in wanted:
                    current = {"name": name, "line": number, "text": []}
                else:
                    current = {"name": None}
            if current["name"] is not None:
                current["text"].append(stripped)
            if stripped.endswith(";"):
                if current["name"] is not None:
                    found[current["name"]] = (current["line"], " ".join(current["text"]))
                current = None
    if scale is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_nets:
        raise ReportError(f"{path}: no NETS section")
    missing = sorted(wanted - set(found))
    if missing:
        raise ReportError(f"{path}: clock nets not found: {', '.join(missing[:5])}")
    wires = {}
    for name, (line, text) in found.items():
        where = f"{path}:{line}"
        text = text.rstrip(";").strip()
        header = re.match(r"-\s+\S+\s+((?:\(\s*[^()]*\)\s*)*)", text)
        rest = text[header.end():]
        routing_at = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        options = rest[:routing_at.start()] if routing_at else rest
        for option in re.findall(r"\+\s*(\S+)(?:\s+[^+\s]+)?", options):
            if option not in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                raise ReportError(f"{where}: unparsed net option {option!r} of {name}")
        leftover = re.sub(r"\+\s*\S+(?:\s+[^+\s]+)?", "", options).strip()
        if leftover:
            raise ReportError(f"{where}: unparsed text {leftover[:60]!r} in net {name}")
        if not routing_at:
            raise ReportError(f"{where}: clock net {name} is not routed")
        wires[name] = parse_routing(rest[routing_at.start():], scale, where)
    return wires


def read_power(path, instances):
    totals = {}
    for number, row in read_tsv(path, ["instance", "cell", "total_w"]):
        if row["instance"] in instances:
            try:
                totals[row["instance"]] = float(row["total_w"])
            except ValueError:
                raise ReportError(f"{path}:{number}: total_w {row['total_w']!r} is not a number") from None
    missing = sorted(instances - set(totals))
    if missing:
        raise ReportError(f"{path}: clock tree cells not in the power table: {', '.join(missing[:5])}")
    return sum(totals.values())


def read_reference(path):
    pins = set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", open(need_file(path)).read()))
    if len(pins) != 1:
        raise ReportError(f"{path}: expected one -reference_pin, found {len(pins)}")
    return pins.pop()


# Figures
def values(tree, pins, field):
    return [tree.pins[pin][field] for pin in pins]


def mean(numbers):
    return statistics.fmean(numbers) if numbers else None


def spread(numbers):
    text = f"{statistics.fmean(numbers):.1f}"
    if len(numbers) > 1:
        text += f" ({min(numbers):.1f}-{max(numbers):.1f})"
    return text


def delay_split(tree, segment):
    """Mean wire delay into the segment's pins and mean cell delay through its cells, late."""
    wire, cell = [], []
    for pin in segment["pins"]:
        row = tree.pins[pin]
        if row["direction"] == "out":
            source = tree.pins[row["driver"]]
            cell.append(row["late_ps"] - source["late_ps"])
            if source["driver"]:
                wire.append(source["late_ps"] - tree.pins[source["driver"]]["late_ps"])
        elif row["driver"]:
            wire.append(row["late_ps"] - tree.pins[row["driver"]]["late_ps"])
    return mean(wire), mean(cell)


def grid(header, body):
    table = [header] + body
    widths = [max(len(str(line[column])) for line in table) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells):
        return "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)) + " |"

    out = [rule, line(header), rule.replace("-", "=")]
    for cells in body:
        out += [line(cells), rule]
    return "\n".join(out)


def number(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--top-timing", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Check every input before the long reads
    corners = arguments.corners.split()
    for corner in ("SS", "FF"):
        if corner not in corners:
            raise ReportError(f"corner {corner} is not among {arguments.corners}")
    tables = {corner: os.path.join(arguments.dir, corner, "clock_tree.tsv") for corner in corners}
    sdcs = {corner: os.path.join(arguments.top_timing, "func", corner, "effective.sdc") for corner in corners}
    for path in [*tables.values(), *sdcs.values(), arguments.top_def, arguments.slice_def,
                 arguments.top_power, arguments.slice_power]:
        need_file(path)

    # Read the trees and check that every corner holds the same pins
    trees = {}
    for corner in corners:
        print(f"clock report: reading {tables[corner]}", flush=True)
        trees[corner] = Tree(tables[corner])
    first = trees[corners[0]]
    for corner in corners[1:]:
        if set(trees[corner].pins) != set(first.pins):
            raise ReportError(f"{tables[corner]} lists other pins than {tables[corners[0]]}")
    segments = build_segments(first)

    # Measure the routed wire of every segment's nets, one slice copy for slice nets
    top_nets, slice_nets = set(), set()
    segment_nets = []
    for segment in segments:
        nets = set()
        for pin in segment["net_pins"]:
            row = first.pins[pin]
            if not row["net"]:
                raise ReportError(f"{tables[corners[0]]}: pin {pin} has no net")
            if row["level"] == "top" or row["kind"] == "slice pin":
                nets.add(("top", row["net"].replace("\\", "")))
            else:
                nets.add(("slice", local_name(row["net"], row["level"]).replace("\\", "")))
        segment_nets.append(nets)
        top_nets |= {name for level, name in nets if level == "top"}
        slice_nets |= {name for level, name in nets if level == "slice"}
    wires = {"top": read_def_wires(arguments.top_def, top_nets),
             "slice": read_def_wires(arguments.slice_def, slice_nets)}

    # Sum the clock tree cells' power at both levels
    top_cells = {instance_of(row["pin"]) for row in first.rows(TREE_KINDS, "out", is_top)}
    slice_cells = collections.defaultdict(set)
    for row in first.rows(TREE_KINDS, "out", is_slice):
        slice_cells[row["level"]].add(local_name(instance_of(row["pin"]), row["level"]))
    if len(slice_cells) != SLICES:
        raise ReportError(f"{tables[corners[0]]}: clock tree cells in {len(slice_cells)} slices, expected {SLICES}")
    cell_sets = list(slice_cells.values())
    if any(cells != cell_sets[0] for cells in cell_sets):
        raise ReportError(f"{tables[corners[0]]}: the slices hold different clock tree cells")
    print("clock report: reading the power tables", flush=True)
    top_power = read_power(arguments.top_power, top_cells)
    slice_power = read_power(arguments.slice_power, cell_sets[0])
    network_power = top_power + SLICES * slice_power

    references = {corner: read_reference(sdcs[corner]) for corner in corners}
    for corner, pin in references.items():
        if pin not in trees[corner].pins:
            raise ReportError(f"reference register {pin} of {sdcs[corner]} is not in {tables[corner]}")

    # Segment table
    shown = [corner for corner in ("SS", "FF")]
    body = []
    split_body = []
    for segment, nets in zip(segments, segment_nets):
        pins = segment["pins"]
        depths = [first.pins[pin]["depth"] for pin in pins]
        stages = str(min(depths)) if min(depths) == max(depths) else f"{min(depths)}-{max(depths)}"
        cells = collections.Counter(short_cell(first.pins[pin]["cell"]) for pin in pins)
        cell_text = ", ".join(f"{count} {cell}" if count > 1 else cell for cell, count in sorted(cells.items()))
        layers = collections.Counter()
        for level, name in nets:
            layers.update(wires[level][name])
        layer_text = ", ".join(f"{layer} {layers[layer]:.0f}" for layer in sorted(layers) if layers[layer] >= 0.5)
        figures = []
        for corner in shown:
            figures += [spread(values(trees[corner], pins, "late_ps")), spread(values(trees[corner], pins, "early_ps"))]
        body.append([segment["label"], len(pins), stages, cell_text, *figures, layer_text or "none",
                     f"{sum(layers.values()):.0f}"])
        split = []
        for corner in shown:
            wire, cell = delay_split(trees[corner], segment)
            split += [number(wire), number(cell)]
        split_body.append([segment["label"], *split])

    # Wire and cell time from the port to every sink, by level
    def path_split(tree):
        split = {}

        def visit(pin):
            if pin in split:
                return split[pin]
            row = tree.pins[pin]
            if not row["driver"]:
                split[pin] = (0.0, 0.0, 0.0, 0.0)
                return split[pin]
            top_wire, top_cell, slice_wire, slice_cell = visit(row["driver"])
            source = tree.pins[row["driver"]]
            step = row["late_ps"] - source["late_ps"]
            if row["direction"] == "out":
                if row["level"] == "top":
                    top_cell += step
                else:
                    slice_cell += step
            elif source["level"] == "top":
                top_wire += step
            else:
                slice_wire += step
            split[pin] = (top_wire, top_cell, slice_wire, slice_cell)
            return split[pin]

        for pin in tree.pins:
            visit(pin)
        return split

    groups = [("Slice flops", lambda row: row["kind"] == "register" and row["level"] != "top"),
              ("Slice SRAMs", lambda row: row["kind"] == "SRAM" and row["level"] != "top"),
              ("Top registers", lambda row: row["kind"] == "register" and row["level"] == "top")]
    time_body = []
    for corner in shown:
        split = path_split(trees[corner])
        for label, test in groups:
            pins = [row["pin"] for row in trees[corner].pins.values() if test(row)]
            if not pins:
                continue
            parts = [mean([split[pin][index] for pin in pins]) for index in range(4)]
            arrival = mean([trees[corner].pins[pin]["late_ps"] for pin in pins])
            time_body.append([corner, label, number(arrival), *[number(part) for part in parts],
                              number(parts[0] + parts[2]), number(parts[1] + parts[3])])

    # Summary figures per corner
    def group_mean(tree, kind, level, field):
        return mean([row[field] for row in tree.rows({kind}, level=level)])

    summary = []
    slice_tree = []
    for corner in corners:
        tree = trees[corner]
        slice_pin_rows = list(tree.rows({"slice pin"}))
        taps = [tree.pins[row["driver"]]["late_ps"] for row in slice_pin_rows]
        reference = tree.pins[references[corner]]
        summary.append([corner,
                        number(group_mean(tree, "register", is_top, "late_ps")),
                        number(group_mean(tree, "register", is_top, "early_ps")),
                        number(group_mean(tree, "register", is_slice, "late_ps")),
                        number(group_mean(tree, "register", is_slice, "early_ps")),
                        number(reference["late_ps"]), number(reference["early_ps"]),
                        f"{min(taps):.1f}-{max(taps):.1f}"])
        for field in ("late_ps", "early_ps"):
            pin_mean = mean([row[field] for row in slice_pin_rows])
            flop_mean = group_mean(tree, "register", is_slice, field)
            if field == "late_ps":
                late = (pin_mean, flop_mean)
            else:
                early = (pin_mean, flop_mean)
        slice_tree.append([corner, number(late[0]), number(late[1]), number(late[1] - late[0]),
                           number(early[0]), number(early[1]), number(early[1] - early[0])])

    per_slice = []
    for row in sorted(first.rows({"slice pin"}), key=lambda row: row["level"]):
        level = row["level"]
        line = [level, row["driver"].split("/")[0]]
        for corner in shown:
            tree = trees[corner]
            pin = tree.pins[row["pin"]]
            flops = mean([item["late_ps"] for item in tree.rows({"register"}, level=lambda name: name == level)])
            line += [number(pin["late_ps"]), number(pin["early_ps"]), number(flops), number(flops - pin["late_ps"])]
        per_slice.append(line)

    # Write the report
    inverters = sum(1 for row in first.rows(TREE_KINDS, "out") if row["cell"].startswith(("INV", "CKINV")))
    others = len(list(first.rows({"other"})))
    reference_text = ", ".join(f"``{references[corner]}`` at {corner}" for corner in corners)
    text = [
        "Clock tree measurement",
        "======================",
        "",
        "This file is generated by scripts/clock_report.py (``make clock-report``).",
        "",
        f"The clock enters ``mdf_top`` at port ``clk`` and passes the top's trunk to the row taps, which drive "
        f"the slice pins and the top's own register trees. Every figure below comes from the flat timing session "
        f"of the top and its eight slices in the functional mode, with the sign-off netlists and SPEF of both "
        f"levels and propagated clocks, at the corners {', '.join(corners)}. Arrivals are rising clock edges in ps "
        f"with the 5% derate of the constraints, so the early figures are 5% faster and the late ones 5% slower "
        f"than nominal.",
        "",
        "Summary",
        "-------",
        "",
        "The reference register of the top's input delays is the one named by ``-reference_pin`` in the "
        f"sign-off's constraints of each corner: {reference_text}.",
        "",
        grid(["Corner", "Top registers late", "Top registers early", "Slice flops late", "Slice flops early",
              "Reference late", "Reference early", "Row taps late"], summary),
        "",
        "The slice's own tree runs from its ``clk`` pin to the mean of its flops, averaged over the eight copies.",
        "",
        grid(["Corner", "Slice pin late", "Flops late", "Tree late", "Slice pin early", "Flops early",
              "Tree early"], slice_tree),
        "",
        "Clock network power",
        "-------------------",
        "",
        "The clock network power is the sum of the total power (internal, switching of the driven net and "
        "leakage) of the buffers, inverters and clock gates on the clock network of the top plus eight times "
        "those of the slice, from the sign-off power tables at TT on the workload, and it leaves out the "
        "registers and SRAMs.",
        "",
        grid(["Part", "Cells", "Power (mW)"], [
            ["Top", len(top_cells), f"{top_power * 1e3:.3f}"],
            ["One slice", len(cell_sets[0]), f"{slice_power * 1e3:.3f}"],
            ["Top and eight slices", len(top_cells) + SLICES * len(cell_sets[0]), f"{network_power * 1e3:.3f}"],
        ]),
        "",
        "Segments",
        "--------",
        "",
        "Each segment lists the late and early arrival at its pins (the output of a buffer or gate, the clock "
        "pin of a sink), as the mean and, where it holds several pins, the range. Stages count the cells from "
        "the port, the segment's own cell included. Cell names drop ``ASAP7_75t``. The wire is the routed "
        "length in um of the nets that feed the segment, per layer, and a slice segment counts one slice copy. "
        "The slice pins read the arrival at the slice root's input, because the timer has no point of its own "
        "at a hierarchical pin, so their wire holds the top's tap nets and the slice's net to its root.",
        "",
        grid(["Segment", "Pins", "Stages", "Cells", "SS late", "SS early", "FF late", "FF early",
              "Layers (um)", "Wire (um)"], body),
        "",
        "Wire and cell time",
        "------------------",
        "",
        "The late arrival at each group of sinks is split along its path from the port into the wire and cell "
        "delays of each level, as the mean over the group. A wire counts to the level of its driver, so the top's "
        "tap nets and the slice's net to its root count to the top.",
        "",
        grid(["Corner", "Sinks", "Arrival", "Top wire", "Top cells", "Slice wire", "Slice cells", "All wire",
              "All cells"], time_body),
        "",
        "Stage delays",
        "------------",
        "",
        "The late delay of each segment is split into the wire from the driving pin to the segment's input "
        "and the cell from its input to its output, each the mean over the segment's pins.",
        "",
        grid(["Segment", "SS wire", "SS cell", "FF wire", "FF cell"], split_body),
        "",
        "Slices",
        "------",
        "",
        grid(["Slice", "Tap", "SS pin late", "SS pin early", "SS flops late", "SS tree late",
              "FF pin late", "FF pin early", "FF flops late", "FF tree late"], per_slice),
        "",
        f"The tree holds {inverters} inverters and {others} clock loads that are neither registers, SRAMs, "
        f"buffers nor clock gates.",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    part = arguments.report + ".part"
    with open(part, "w") as handle:
        handle.write("\n".join(text))
    os.replace(part, arguments.report)
    print(f"clock report: clock network power {network_power * 1e3:.3f} mW", flush=True)
    print(f"clock report: written to {arguments.report}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"clock report: error: {error}", file=sys.stderr)
        sys.exit(1)
