#!/usr/bin/env python3
"""Top hold buffer census"""

import argparse
import collections
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[(){}\[\]:;,.=])
""", re.VERBOSE | re.DOTALL)

HOLD_NAME = re.compile(r"hold\d+")
FOLLOWED = ("BUF", "HB", "INV")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
ROW = re.compile(r"u_row_(\d)|row_rst_n\[(\d)\]")


class CensusError(Exception):
    pass


def read_lef_pins(paths):
    """Signal pins of each macro, with their direction"""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CensusError(f"unparsed netlist line {line}: {text[position:].splitlines()[0].strip()}")
        if match.lastgroup != "space":
            tokens.append((match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, lef_pins):
        self.lef_pins = lef_pins
        self.buses = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        self.lines = path.read_text().splitlines()
        self.parse(tokenize("\n".join(self.lines)))

    def fail(self, line, why):
        raise CensusError(f"unparsed netlist line {line} ({why}): {self.lines[line - 1].strip()}")

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token[0] == "endmodule" and not current:
                statements.append([token])
                continue
            current.append(token)
            if token[0] == ";":
                statements.append(current)
                current = []
        if current:
            self.fail(current[0][1], "statement without an end")
        modules = 0
        for statement in statements:
            word, line = statement[0]
            if word == "module":
                modules += 1
            elif word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                self.assign(statement)
            elif word == "endmodule":
                pass
            elif statement[0][0] in self.lef_pins:
                self.instance(statement)
            else:
                self.fail(line, f"no LEF macro or keyword {word}")
        if modules != 1:
            raise CensusError(f"the netlist holds {modules} modules, and the census reads exactly one")

    def declare(self, statement):
        kind, line = statement[0]
        words = [token[0] for token in statement[1:-1]]
        width = None
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                self.fail(line, "bad range")
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for name in words[::2]:
            if not (TOKEN.fullmatch(name) and TOKEN.fullmatch(name).lastgroup in ("name", "escaped")):
                self.fail(line, f"bad name {name}")
            if width:
                self.buses[name] = width
            if kind != "wire":
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
                    if kind == "input":
                        self.drivers[bit] = ("port", bit)
                    else:
                        self.loads[bit].append(("port", bit))
        if any(word != "," for word in words[1::2]):
            self.fail(line, "bad list")

    def bits_of(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens, position, line):
        """Bits of one expression, most significant first, and the next position"""
        word = tokens[position][0]
        if word == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position, line)
                bits += part
                if tokens[position][0] == "}":
                    return bits, position + 1
                if tokens[position][0] != ",":
                    self.fail(line, "bad concatenation")
                position += 1
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", word):
            digits = word.split("'")[1][1:].replace("_", "")
            return [f"const {digit}" for digit in digits], position + 1
        if not TOKEN.fullmatch(word) or TOKEN.fullmatch(word).lastgroup not in ("name", "escaped"):
            self.fail(line, f"bad connection {word}")
        after = [token[0] for token in tokens[position + 1:position + 6]]
        if after[:1] == ["["] and after[2:3] == ["]"]:
            return [f"{word}[{int(after[1])}]"], position + 4
        if after[:1] == ["["] and after[2:3] == [":"] and after[4:5] == ["]"]:
            high, low = int(after[1]), int(after[3])
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)], position + 6
        return self.bits_of(word), position + 1

    def assign(self, statement):
        line = statement[0][1]
        left, position = self.expression(statement, 1, line)
        if statement[position][0] != "=":
            self.fail(line, "assign without =")
        right, position = self.expression(statement, position + 1, line)
        if statement[position][0] != ";" or len(left) != len(right):
            self.fail(line, "assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, statement):
        (master, line), (name, _) = statement[0], statement[1]
        name = name.lstrip("\\")
        pins = self.lef_pins[master]
        if statement[2][0] != "(":
            self.fail(line, "instance without (")
        position = 3
        connections = {}
        while statement[position][0] != ")":
            if statement[position][0] != "." or statement[position + 2][0] != "(":
                self.fail(line, "bad pin connection")
            pin = statement[position + 1][0]
            position += 3
            bits = []
            if statement[position][0] != ")":
                bits, position = self.expression(statement, position, line)
            if statement[position][0] != ")":
                self.fail(line, f"bad connection of pin {pin}")
            position += 1
            if len(bits) == 1 and pin in pins:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_bit, net in zip(names, bits):
                if pin_bit not in pins:
                    self.fail(line, f"{master} has no signal pin {pin_bit}")
                connections[pin_bit] = net
            if statement[position][0] == ",":
                position += 1
        if statement[position + 1][0] != ";":
            self.fail(line, "instance without ;")
        self.cells[name] = (master, connections)

    def connect(self):
        """Join the pins to their nets, through the assigns"""
        def resolve(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        for port in list(self.ports):
            if self.ports[port] == "output" and port in self.aliases:
                self.loads[resolve(port)].append(("port", port))
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                net = resolve(net)
                connections[pin] = net
                if self.lef_pins[master][pin] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def port_group(port):
    base = port.split("[")[0]
    for prefix in ("bc_", "cfg_", "rsp_", "st_", "in_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def register_place(name):
    match = ROW.search(name)
    if match:
        return f"row {match.group(1) or match.group(2)}"
    return "north cluster"


def slice_row(name):
    index = int(re.search(r"(\d+)$", name).group(1))
    return f"{name} (row {index % 4})"


def classify_end(netlist, cell, pin):
    if cell == "port":
        return f"top output {port_group(pin)}", pin
    master = netlist.cells[cell][0]
    if master == "mdf_slice":
        return f"slice input {port_group(pin)}", f"{slice_row(cell)}/{pin}"
    if master.startswith(SEQUENTIAL):
        kind = pin if pin in ("D", "SI") else "other pin"
        return f"top register {kind}, {register_place(cell)}", f"{cell}/{pin}"
    return "other", f"{cell}/{pin} ({master})"


def classify_start(netlist, cell, pin):
    if cell == "port":
        return f"top input {port_group(pin)}", pin
    if cell is None:
        return "undriven", pin
    master = netlist.cells[cell][0]
    if master == "mdf_slice":
        return f"slice output {port_group(pin)}", f"{slice_row(cell)}/{pin}"
    if master.startswith(SEQUENTIAL):
        return f"top register, {register_place(cell)}", f"{cell}/{pin}"
    return "top logic", f"{cell}/{pin} ({master})"


def followed(netlist, cell):
    return cell != "port" and netlist.cells[cell][0].startswith(FOLLOWED)


def input_net(netlist, cell):
    connections = netlist.cells[cell][1]
    return connections.get("A")


def output_net(netlist, cell):
    connections = netlist.cells[cell][1]
    return connections.get("Y")


def trace_ends(netlist, cell):
    ends = []
    seen = set()
    nets = [output_net(netlist, cell)]
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if followed(netlist, load):
                nets.append(output_net(netlist, load))
            else:
                kind, where = classify_end(netlist, load, pin)
                if kind == "other":
                    kind = "top logic into " + " + ".join(logic_ends(netlist, load))
                ends.append((kind, where))
    return ends


def trace_start(netlist, cell):
    net = input_net(netlist, cell)
    chain = 0
    while True:
        if net is None or net.startswith("const"):
            return "constant", str(net), chain
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven", net, chain
        if driver[0] != "port" and followed(netlist, driver[0]):
            chain += 1
            net = input_net(netlist, driver[0])
            continue
        kind, pin = classify_start(netlist, *driver)
        if kind == "top logic":
            kind = "top logic from " + " + ".join(logic_sources(netlist, driver[0]))
        return kind, pin, chain


def logic_sources(netlist, cell, depth=12):
    """Kinds of start that feed a logic cone, back to registers, ports and slices"""
    kinds = set()
    seen = {cell}
    frontier = [cell]
    for _ in range(depth):
        following = []
        for current in frontier:
            master, connections = netlist.cells[current]
            for pin, net in connections.items():
                if netlist.lef_pins[master][pin] == "output" or net.startswith("const"):
                    continue
                driver = netlist.drivers.get(net)
                if driver is None:
                    continue
                name, driver_pin = driver
                if name == "port" or netlist.cells[name][0] == "mdf_slice" \
                        or netlist.cells[name][0].startswith(SEQUENTIAL):
                    kinds.add(classify_start(netlist, name, driver_pin)[0])
                elif name not in seen:
                    seen.add(name)
                    following.append(name)
        frontier = following
    if frontier:
        kinds.add("deeper logic")
    return sorted(kinds)


def logic_ends(netlist, cell, depth=12):
    """Kinds of end that a logic cone reaches, on to registers, ports and slices"""
    kinds = set()
    seen = {cell}
    frontier = [cell]
    for _ in range(depth):
        following = []
        for current in frontier:
            master, connections = netlist.cells[current]
            for pin, net in connections.items():
                if netlist.lef_pins[master][pin] != "output":
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load == "port" or netlist.cells[load][0] == "mdf_slice" \
                            or netlist.cells[load][0].startswith(SEQUENTIAL):
                        kinds.add(classify_end(netlist, load, load_pin)[0])
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        frontier = following
    if frontier:
        kinds.add("deeper logic")
    return sorted(kinds)


def main():
    parser = argparse.ArgumentParser(description="Sort the top's hold buffers by the ends they pad")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    options = parser.parse_args()

    for path in [options.netlist, *options.lef]:
        if not path.is_file():
            raise CensusError(f"{path} is missing")

    print(f"census: reading {len(options.lef)} LEF files")
    lef_pins = read_lef_pins(options.lef)
    print(f"census: reading {options.netlist}")
    netlist = Netlist(options.netlist, lef_pins)
    netlist.connect()
    slices = sum(1 for master, _ in netlist.cells.values() if master == "mdf_slice")
    print(f"census: {len(netlist.cells)} instances, {slices} of them slices, {len(netlist.ports)} port bits")

    hold_buffers = sorted((name for name in netlist.cells if HOLD_NAME.fullmatch(name)),
                          key=lambda name: int(name[4:]))
    if not hold_buffers:
        raise CensusError(f"{options.netlist} holds no instance named hold<N>")
    print(f"census: {len(hold_buffers)} hold buffers")

    # Classify each hold buffer
    rows = []
    for name in hold_buffers:
        ends = trace_ends(netlist, name)
        end_kinds = sorted({kind for kind, _ in ends}) or ["no load"]
        start_kind, start_pin, chain = trace_start(netlist, name)
        rows.append({
            "hold_buffer": name,
            "cell": netlist.cells[name][0],
            "start": start_kind,
            "start_pin": start_pin,
            "end": " + ".join(end_kinds),
            "ends": len(ends),
            "first_end_pin": ends[0][1] if ends else "",
            "buffers_before": chain,
        })

    # Write the table and the summary
    options.folder.mkdir(parents=True, exist_ok=True)
    table = options.folder / "top_hold_census.tsv"
    with table.open("w") as out:
        out.write("\t".join(rows[0]) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row.values()) + "\n")

    by_end = collections.Counter(row["end"] for row in rows)
    by_start = collections.Counter(row["start"] for row in rows)
    by_pair = collections.Counter((row["start"], row["end"]) for row in rows)
    lines = [f"Top hold buffers of {options.netlist}: {len(rows)}", "", "By end"]
    lines += [f"{count:6d}  {kind}" for kind, count in by_end.most_common()]
    lines += ["", "By start"]
    lines += [f"{count:6d}  {kind}" for kind, count in by_start.most_common()]
    lines += ["", "By start and end"]
    lines += [f"{count:6d}  {start} -> {end}" for (start, end), count in by_pair.most_common()]
    summary = options.folder / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    with (options.folder / "pairs.tsv").open("w") as out:
        out.write("start\tend\thold_buffers\n")
        for (start, end), count in by_pair.most_common():
            out.write(f"{start}\t{end}\t{count}\n")
    print("\n".join(lines))
    print(f"census: wrote {table}, {summary} and {options.folder / 'pairs.tsv'}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"census: FAIL {error}", file=sys.stderr)
        sys.exit(1)
