#!/usr/bin/env python3
"""Bad spare cell layouts against the spare check"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_cells import LayoutError, read_lefs, read_spare_list  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


def run_check(def_path, spares_path, arguments):
    command = [sys.executable, CHECK, "--def", def_path, "--spares", spares_path, "--reach", str(arguments.reach),
               "--share", str(arguments.share[0]), str(arguments.share[1])]
    for lef in arguments.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = [line for line in lines if line.startswith("FAIL")]
    verdict = next((line for line in reversed(lines) if line.startswith("spares: PASS") or
                    line.startswith("spares: FAIL")), result.stderr.strip()[-200:] or "no verdict")
    return result.returncode, failed, verdict


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;.*?^END {name}$", text, re.S | re.M)
    if not match:
        raise LayoutError(f"the DEF has no {name} section")
    return match


def without_connections(text, instance, pins):
    """The DEF with the connections of an instance's pins taken off its nets."""
    nets = section(text, "NETS")
    pattern = re.compile(rf" ?\( {re.escape(instance)} ({'|'.join(re.escape(pin) for pin in pins)}) \)")
    body, count = pattern.subn("", text[nets.start():nets.end()])
    return text[:nets.start()] + body + text[nets.end():], count


def net_of_pin(text, instance, pin):
    """The name of the net that holds an instance pin, and where its statement begins."""
    nets = section(text, "NETS")
    match = re.compile(rf"\( {re.escape(instance)} {re.escape(pin)} \)").search(text, nets.start(), nets.end())
    if not match:
        raise LayoutError(f"{instance}/{pin} is on no net")
    start = text.rfind("\n    - ", nets.start(), match.start()) + 1
    return text[start:].split(None, 2)[1], start


def component_line(text, instance):
    components = section(text, "COMPONENTS")
    match = re.compile(rf"^\s*- {re.escape(instance)} (\S+) .*;\n", re.M).search(text, components.start(),
                                                                                  components.end())
    if not match:
        raise LayoutError(f"{instance} has no component line in the DEF")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--share", type=float, nargs=2, required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    level = arguments.level

    print(f"bad inputs: {level}, the check on {arguments.def_file} as given", flush=True)
    status, given, verdict = run_check(arguments.def_file, arguments.spares, arguments)
    print(f"bad inputs: {level} as given: {verdict}", flush=True)
    for line in given[:5]:
        print(f"  {line}", flush=True)

    try:
        masters = read_lefs(arguments.lef)
        _, spares = read_spare_list(arguments.spares)
        with open(arguments.def_file) as handle:
            text = handle.read()
    except (OSError, LayoutError) as error:
        print(f"bad inputs: FAIL, {error}")
        return 1
    try:
        return plant(text, masters, spares, given, arguments)
    except LayoutError as error:
        print(f"bad inputs: FAIL, {error}")
        return 1


def plant(text, masters, spares, given, arguments):
    level = arguments.level
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    gates = [row for row in spares if row["role"] == "gate"]
    flops = [row for row in spares if row["role"] == "flop"]
    if len(gates) < 4 or not flops:
        print(f"bad inputs: FAIL, the spare list has {len(gates)} gates and {len(flops)} flops, too few to plant faults")
        return 1
    inputs = lambda row: [pin for pin, direction in masters[row["cell"]]["pins"].items() if direction == "INPUT"]
    outputs = lambda row: [pin for pin, direction in masters[row["cell"]]["pins"].items() if direction == "OUTPUT"]

    # Check each copy as soon as it is made, and require the planted fault among the new failures
    cases = []

    def attempt(name, description, copy, spares_path, expected):
        def_path = arguments.def_file
        if copy is not None:
            def_path = os.path.join(arguments.work, f"{name}.def")
            with open(def_path, "w") as handle:
                handle.write(copy)
        print(f"bad inputs: {level}, {description} ({def_path})", flush=True)
        status, failed, verdict = run_check(def_path, spares_path, arguments)
        new = [line for line in failed if line not in given]
        for line in new[:4]:
            print(f"  {line}", flush=True)
        rejected = status != 0 and any(expected in line for line in new)
        if rejected:
            print(f"bad inputs: {level}, {name} rejected: {verdict}", flush=True)
        else:
            print(f"bad inputs: FAIL, {level} {name} was not rejected for '{expected}' ({verdict})", flush=True)
        if copy is not None:
            os.remove(def_path)
        cases.append(rejected)

    # Remove a spare gate and its connections
    removed = gates[0]["instance"]
    line = component_line(text, removed)
    copy = text[:line.start()] + text[line.end():]
    count = int(section(copy, "COMPONENTS").group(1))
    copy = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", copy, count=1, flags=re.M)
    copy, _ = without_connections(copy, removed, list(masters[gates[0]["cell"]]["pins"]))
    attempt("removed_spare", f"{removed} removed", copy, arguments.spares, f"{removed}: missing from the DEF")

    # Untie one input of another gate
    untied, pin = gates[1]["instance"], inputs(gates[1])[0]
    copy, count = without_connections(text, untied, [pin])
    if count != 1:
        print(f"bad inputs: FAIL, {untied}/{pin} is on {count} nets in the DEF as given")
        return 1
    attempt("untied_input", f"input {pin} of {untied} taken off its tie net", copy, arguments.spares,
            f"{untied}: input {pin} is unconnected")

    # Move a spare flop by four sites
    moved = flops[0]["instance"]
    line = component_line(text, moved)
    placement = re.search(r"\( (-?\d+) (-?\d+) \)", line.group(0))
    shifted = line.group(0)[:placement.start()] + \
        f"( {int(placement.group(1)) + round(0.216 * units)} {placement.group(2)} )" + line.group(0)[placement.end():]
    copy = text[:line.start()] + shifted + text[line.end():]
    attempt("moved_spare", f"{moved} moved 0.216 um east", copy, arguments.spares, f"{moved}: moved")

    # Connect a spare gate's output to a functional net
    driving, output = gates[2]["instance"], outputs(gates[2])[0]
    nets = section(text, "NETS")
    functional = re.compile(r"^    - ((?!spare_)\S+) (\( (?!PIN )(?!spare_)\S+ \S+ \).*\+ USE SIGNAL)", re.M)
    match = functional.search(text, nets.start(), nets.end())
    if not match:
        print("bad inputs: FAIL, the DEF has no functional net to connect")
        return 1
    copy, _ = without_connections(text, driving, [output])
    match = functional.search(copy, section(copy, "NETS").start())
    copy = copy[:match.start(2)] + f"( {driving} {output} ) " + copy[match.start(2):]
    attempt("driving_output", f"output {output} of {driving} put on the functional net {match.group(1)}", copy,
            arguments.spares, f"{driving}: output {output} drives net {match.group(1)}")

    # Resize a spare gate to another drive of the same function
    resized = gates[3]
    function = re.match(r"^(.*?)x\w+?(_ASAP7_\w+)$", resized["cell"])
    others = sorted(name for name in masters if function and name != resized["cell"] and
                    name.startswith(function.group(1) + "x") and name.endswith(function.group(2)) and
                    set(masters[name]["pins"]) == set(masters[resized["cell"]]["pins"]))
    if others:
        line = component_line(text, resized["instance"])
        copy = text[:line.start()] + line.group(0).replace(f" {resized['cell']} ", f" {others[0]} ", 1) + \
            text[line.end():]
        attempt("resized_spare", f"{resized['instance']} resized to {others[0]}", copy, arguments.spares,
                f"{resized['instance']}: resized")
    else:
        print(f"bad inputs: no other drive of {resized['cell']} in the LEFs, so no resized copy", flush=True)

    # Move a gate input of another cluster onto the first cluster's tie net
    crossing = next((row for row in gates if row["cluster"] != gates[0]["cluster"]), None)
    if crossing:
        pin = inputs(crossing)[0]
        copy, _ = without_connections(text, crossing["instance"], [pin])
        tie_net, start = net_of_pin(copy, gates[0]["instance"], inputs(gates[0])[0])
        head = f"    - {tie_net} "
        copy = copy[:start] + head + f"( {crossing['instance']} {pin} ) " + copy[start + len(head):]
        attempt("crossed_tie", f"input {pin} of {crossing['instance']} moved to the tie net {tie_net} of cluster "
                f"{gates[0]['cluster']}", copy, arguments.spares,
                f"tie net {tie_net} reaches {crossing['instance']}/{pin}")
    else:
        print("bad inputs: the spare list has one cluster, so no crossed tie copy", flush=True)

    # Take a spare flop off its clock net
    unclocked = flops[-1]["instance"]
    copy, _ = without_connections(text, unclocked, ["CLK"])
    attempt("unclocked_flop", f"clock pin of {unclocked} taken off its net", copy, arguments.spares,
            f"{unclocked}: clock pin CLK is unconnected")

    # A spare list that does not exist
    attempt("missing_list", "a spare list that does not exist", None,
            os.path.join(arguments.work, "missing.csv"), "is missing")

    wrong = cases.count(False)
    if wrong:
        print(f"bad inputs: {level} FAIL, {wrong} of {len(cases)} bad inputs not rejected")
        return 1
    print(f"bad inputs: {level} PASS, each of {len(cases)} bad inputs rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
