#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L|R)\b")
SCAN_FLOP = re.compile(r"^SDFH")
# Spare flops stay off the chains, their SI and SE tied, until an ECO uses one
SPARE = re.compile(r"^spare_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SAMPLE = re.compile(r"^SCAN (\d+) ([01xXzZ]+)$")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def step(message):
    print(message, flush=True)


def base_name(master):
    return CELL_SUFFIX.sub("", master)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.width:
            return [name]
        return bit_names(name, *self.width[name])


def bit_names(name, high, low):
    direction = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + direction, direction)]


def constant_bits(word):
    size, value = word.split("'")
    digits = value[1:].replace("_", "").lower()
    if value[0].lower() == "b":
        bits = digits.zfill(int(size))
    elif re.fullmatch(r"[0-9a-f]+", digits):
        bits = bin(int(digits, 16 if value[0].lower() == "h" else 10))[2:].zfill(int(size))
    else:
        fail(f"constant {word} is not read")
    return [f"1'b{bit}" for bit in bits[-int(size):]]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_modules(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    with open(path) as netlist:
        words = list(tokens(netlist.read()))
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            fail(f"{path}: expected '{word}', read '{words[position]}' near word {position}")
        position += 1

    def expression(module):
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            result = []
            while True:
                result += expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        position += 1
        if re.match(r"\d+'", word):
            return constant_bits(word)
        if position < len(words) and words[position] == "[":
            position += 1
            high = int(words[position])
            position += 1
            low = high
            if words[position] == ":":
                low = int(words[position + 1])
                position += 2
            expect("]")
            return bit_names(word, high, low)
        return module.bits(word)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        position += 2
        if words[position] == "(":
            while words[position] != ")":
                position += 1
                if words[position] not in (",", ")"):
                    module.ports.append(words[position])
            position += 1
        expect(";")
        while words[position] != "endmodule":
            keyword = words[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if words[position] == "[":
                    span = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while True:
                    name = words[position]
                    position += 1
                    if span:
                        module.width[name] = span
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                master = keyword
                name = words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if words[position] == ")" else expression(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances[name] = (master, pins)
        position += 1
        modules[module.name] = module
    return modules


def read_outputs(model_files):
    outputs = {}
    defined = {}
    for path in model_files:
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            # A module given twice would be taken by file order
            if match.group(1) in defined:
                fail(f"module {match.group(1)} is defined in both {defined[match.group(1)]} and {path}")
            defined[match.group(1)] = path
            name = base_name(match.group(1))
            found = re.findall(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)[;)]",
                               match.group(2))
            outputs.setdefault(name, set()).update(
                item.strip() for group in found for item in group.split(",") if item.strip())
    return outputs


def block_bits(block, pins):
    """Pairs of block pin bit and net, for buses joined whole or bit by bit"""
    pairs = []
    for pin, nets in pins.items():
        if pin in block.direction:
            pairs += zip(block.bits(pin), nets)
        elif nets:
            pairs.append((pin, nets[0]))
    return pairs


class Netlist:
    """One module, its nets joined through assigns, and the driver of each net"""

    def __init__(self, module, outputs, blocks):
        self.module = module
        self.parent = {}
        for target, source in module.aliases.items():
            self.join(target, source)
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                for pin_bit, net in block_bits(blocks[master], pins):
                    if blocks[master].direction.get(pin_bit.split("[")[0]) == "output":
                        self.driver[self.find(net)] = (name, pin_bit)
                continue
            cell_outputs = outputs.get(base_name(master))
            if cell_outputs is None:
                continue
            for pin, nets in pins.items():
                if pin in cell_outputs and nets:
                    self.driver[self.find(nets[0])] = (name, pin)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def pin_net(self, instance, pin, blocks):
        master, pins = self.module.instances[instance]
        if master in blocks:
            nets = dict(block_bits(blocks[master], pins))
            return self.find(nets[pin]) if pin in nets else None
        nets = pins.get(pin)
        return self.find(nets[0]) if nets else None


def trace(netlist, chain, blocks, block_chains):
    """Walk back from scan_out[chain] to scan_in[chain], counting flops and inversions"""
    module = netlist.module
    port_out = f"scan_out[{chain}]"
    port_in = f"scan_in[{chain}]"
    if port_out not in module.bits("scan_out") or port_in not in module.bits("scan_in"):
        fail(f"{module.name} has no port {port_out} or {port_in}")
    inputs = {netlist.find(bit) for port, kind in module.direction.items() if kind == "input"
              for bit in module.bits(port)}
    start = netlist.find(port_in)
    net = netlist.find(port_out)
    flops, inversions, latches, segments, seen = 0, 0, 0, [], set()
    while net != start:
        if net in inputs:
            fail(f"chain {chain} starts at input {net}, not at {port_in}")
        if net.startswith("1'b"):
            fail(f"chain {chain} is tied to {net} after {flops} flops")
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in netlist.driver:
            fail(f"chain {chain}: net {net} has no driver after {flops} flops")
        instance, pin = netlist.driver[net]
        master = module.instances[instance][0]
        cell = base_name(master)
        if master in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                fail(f"chain {chain} enters {instance} at {pin}, not at a scan output")
            inner = block_chains[master][int(match.group(1))]
            flops += inner["flops"]
            inversions += inner["inversions"]
            latches += inner["latches"]
            segments.append(f"{instance}/{match.group(1)}")
            net = netlist.pin_net(instance, f"scan_in[{match.group(1)}]", blocks)
        elif SCAN_FLOP.match(cell):
            if pin != "QN":
                fail(f"chain {chain} leaves {instance} ({master}) at {pin}")
            flops += 1
            inversions += 1
            net = netlist.pin_net(instance, "SI", blocks)
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.pin_net(instance, "A", blocks)
        elif BUFFER.match(cell):
            net = netlist.pin_net(instance, "A", blocks)
        elif LATCH.match(cell):
            latches += 1
            net = netlist.pin_net(instance, "D", blocks)
        else:
            fail(f"chain {chain} passes {instance} ({master}), which is no scan flop, buffer, inverter or latch")
        if net is None:
            fail(f"chain {chain}: {instance} ({master}) has its input unconnected")
    segments.reverse()
    return {"flops": flops, "inversions": inversions, "latches": latches, "segments": segments}


def count_scan_flops(module, blocks, block_flops):
    """Scan flops of a module and its blocks, and the spare flops left off the chains"""
    total, spares = 0, 0
    for name, (master, _) in module.instances.items():
        if master in blocks:
            total += block_flops[master][0]
            spares += block_flops[master][1]
        elif SCAN_FLOP.match(base_name(master)):
            if SPARE.match(name.lstrip("\\")):
                spares += 1
            else:
                total += 1
    return total, spares


def pattern(length):
    walking_one = [1] + [0] * length
    alternating = [(index + 1) % 2 for index in range(length + 2)]
    walking_zero = [0] + [1] * length
    return walking_one + alternating + walking_zero


def write_netlist_copy(source, target):
    with open(source) as original, open(target, "w") as copy:
        copy.write(CELL_SUFFIX.sub("_ASAP7_75t_R", original.read()))


def write_bench(path, module, chains, cycles, period_ns, stimulus_path):
    half = period_ns / 2.0
    connections = []
    for port in module.ports:
        kind = module.direction.get(port)
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif kind == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n        ".join(connections)
    with open(path, "w") as bench:
        bench.write(f"""// Scan shift bench, generated
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int CYCLES = {cycles};

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [0:CYCLES-1];

    {module.name} dut (
        {joined}
    );

    // Sample scan_out ahead of each rising edge, then present the next bit
    initial begin
        $readmemb("{stimulus_path}", stimulus);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = stimulus[cycle];
            #{half:.3f};
            $display("SCAN %0d %b", cycle, scan_out);
            clk = 1'b1;
            #{half:.3f};
            clk = 1'b0;
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
""")


def shift_period(limits_path):
    if not os.path.isfile(limits_path):
        fail(f"limits file {limits_path} is missing")
    with open(limits_path, "rb") as limits:
        data = tomllib.load(limits)
    for clock in data.get("timing", {}).get("clock", []):
        if "shift" in clock.get("modes", []):
            return float(clock["period_ns"])
    fail(f"{limits_path} gives no clock for the shift mode")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the level under test")
    parser.add_argument("--top", required=True, help="module to simulate")
    parser.add_argument("--block", action="append", default=[],
                        help="gate-level netlist of a hardened block instantiated in the top")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--model", action="append", required=True,
                        help="cell or macro model file; no module may be defined in two of them")
    parser.add_argument("--limits", required=True, help="limits file with the shift clock")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; it reads FOLDER/files.f and runs scan_shift_tb")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    folder = os.path.abspath(args.folder)
    period_ns = shift_period(args.limits)
    step(f"shift period {period_ns} ns from {args.limits}")

    # Read the cell models
    model_files = [os.path.abspath(path) for path in args.model]
    for path in model_files:
        if not os.path.isfile(path):
            fail(f"model file {path} is missing")
    outputs = read_outputs(model_files)
    step(f"read {len(outputs)} cell and macro models from {len(model_files)} files")

    # Trace the chains of each hardened block
    blocks, block_chains, block_flops = {}, {}, {}
    for path in args.block:
        step(f"reading block netlist {path}")
        modules = read_modules(path)
        for name, module in modules.items():
            blocks[name] = module
            netlist = Netlist(module, outputs, {})
            chains = len(module.bits("scan_in"))
            block_chains[name] = [trace(netlist, chain, {}, {}) for chain in range(chains)]
            block_flops[name] = count_scan_flops(module, {}, {})
            for chain, found in enumerate(block_chains[name]):
                step(f"  {name} chain {chain}: {found['flops']} scan flops, {found['inversions']} inversions, "
                     f"{found['latches']} latches")

    # Trace the chains of the level under test
    step(f"reading netlist {args.netlist}")
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist} holds no module {args.top}")
    module = modules[args.top]
    if len(module.bits("scan_in")) != args.chains or len(module.bits("scan_out")) != args.chains:
        fail(f"{args.top} has {len(module.bits('scan_in'))} scan inputs and {len(module.bits('scan_out'))} "
             f"scan outputs, expected {args.chains}")
    netlist = Netlist(module, outputs, blocks)
    chains = []
    for chain in range(args.chains):
        found = trace(netlist, chain, blocks, block_chains)
        chains.append(found)
        through = f" through {' '.join(found['segments'])}" if found["segments"] else ""
        step(f"chain {chain}: {found['flops']} scan flops, {found['inversions']} inversions, "
             f"{found['latches']} latches{through}")
    total, spares = count_scan_flops(module, blocks, block_flops)
    chained = sum(found["flops"] for found in chains)
    # Every scan flop must lie on a chain, and a spare flop may where an ECO stitched it in
    if not total <= chained <= total + spares:
        fail(f"{chained} flops lie on the chains, for {total} scan flops and {spares} spare flops")
    step(f"{chained} flops lie on the chains, for {total} scan flops and {spares} spare flops")

    # Write the stimulus, netlist copies, file list and bench
    patterns = [pattern(found["flops"]) for found in chains]
    cycles = max(found["flops"] + len(bits) for found, bits in zip(chains, patterns))
    stimulus_path = os.path.join(folder, "stimulus.mem")
    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            row = [str(bits[cycle]) if cycle < len(bits) else "0" for bits in patterns]
            stimulus.write("".join(reversed(row)) + "\n")
    # Cell names lose their threshold flavour, since the models come in one flavour only
    files = list(model_files)
    for index, path in enumerate([args.netlist] + args.block):
        copy = os.path.join(folder, f"netlist{index}.v")
        write_netlist_copy(path, copy)
        files.append(copy)
    bench_path = os.path.join(folder, "scan_shift_tb.sv")
    write_bench(bench_path, module, args.chains, cycles, period_ns, stimulus_path)
    files.append(bench_path)
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    step(f"bench written: {cycles} shift cycles at {period_ns} ns")

    # Run the simulator
    log_path = os.path.join(folder, "simulate.log")
    step(f"running the simulator, log {log_path}")
    start = time.time()
    samples = {}
    done = False
    trouble = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(args.simulate), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                if time.time() - start > args.timeout:
                    process.kill()
                    fail(f"the simulation ran past {args.timeout} s")
                if line == "SCAN DONE":
                    done = True
                    continue
                if line.startswith("SCAN"):
                    match = SAMPLE.match(line)
                    if not match or len(match.group(2)) != args.chains:
                        fail(f"unreadable sample line: {line}")
                    cycle = int(match.group(1))
                    samples[cycle] = match.group(2).lower()
                    if cycle % 5000 == 0 and cycle:
                        step(f"  cycle {cycle} of {cycles}, {time.time() - start:.0f} s")
                elif re.search(r"\berror\b|\bfatal\b|%Error", line, re.I):
                    trouble.append(line)
            process.wait(timeout=max(1, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {args.timeout} s")
    step(f"simulation ended after {time.time() - start:.1f} s with exit code {process.returncode}")
    if trouble:
        for line in trouble[:5]:
            print(f"  {line}")
        fail("the simulator reported errors")
    if process.returncode != 0:
        fail(f"the simulator exited with {process.returncode}")
    if not done or len(samples) != cycles:
        fail(f"the bench stopped after {len(samples)} of {cycles} cycles")

    # Compare each chain's output with its input, delayed by its length
    failed = 0
    for chain, (found, bits) in enumerate(zip(chains, patterns)):
        length = found["flops"]
        parity = found["inversions"] % 2
        checked, mismatches, unknown, first_known = 0, [], 0, None
        for cycle in range(cycles):
            seen = samples[cycle][args.chains - 1 - chain]
            if first_known is None and seen in "01":
                first_known = cycle
            if cycle < length:
                continue
            source = cycle - length
            expected = (bits[source] if source < len(bits) else 0) ^ parity
            checked += 1
            if seen not in "01":
                unknown += 1
            if seen != str(expected):
                mismatches.append((cycle, seen, expected))
        verdict = "pass" if not mismatches else "FAIL"
        step(f"{verdict}  chain {chain}: {length} cycles from scan_in to scan_out, "
             f"{'inverted' if parity else 'not inverted'}, {checked} cycles compared, "
             f"{len(mismatches)} mismatches, {unknown} unknown, first known output at cycle {first_known}")
        for cycle, seen, expected in mismatches[:3]:
            print(f"      cycle {cycle}: read {seen}, expected {expected}")
        failed += bool(mismatches)

    if failed:
        fail(f"{failed} of {args.chains} chains of {args.top} do not shift")
    print(f"SCAN SHIFT PASS  {args.top}: {args.chains} chains, {chained} scan flops, {cycles} cycles")


if __name__ == "__main__":
    main()
