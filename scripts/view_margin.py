#!/usr/bin/env python3
"""Liberty view margins against sign-off"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_handoff  # noqa: E402

# Tables that carry each kind of port check
TABLES = {
    ("input", "max"): ("setup_rising", None, ("rise_constraint", "fall_constraint"), 1),
    ("input", "min"): ("hold_rising", None, ("rise_constraint", "fall_constraint"), 1),
    ("output", "max"): ("rising_edge", False, ("cell_rise", "cell_fall"), 1),
    ("output", "min"): ("rising_edge", True, ("cell_rise", "cell_fall"), -1),
}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def shift_values(block, table, amount):
    """Add amount to every value of each named table in a timing group."""
    moved = 0
    position = 0
    result = []
    pattern = re.compile(rf"\b{table}\s*\(")
    while True:
        found = pattern.search(block, position)
        if not found:
            break
        values = block.index("values(", found.end())
        end = block.index(");", values)
        result.append(block[position:values])
        result.append(NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.4f}".rstrip("0").rstrip("."),
                                 block[values:end]))
        position = end
        moved += 1
    result.append(block[position:])
    return "".join(result), moved


def shift_port(text, port, direction, side, amount):
    """Move the port's check of one kind by amount ps against the view as written."""
    timing_type, early, tables, sign = TABLES[(direction, side)]
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise LookupError(f"no pin {port} in the view")
    end = block_end(text, start)
    pin = text[start:end]
    parts = []
    position = 0
    moved = 0
    for found in re.finditer(r"\btiming\s*\(\s*\)", pin):
        if found.start() < position:
            continue
        group_end = block_end(pin, found.start())
        group = pin[found.start():group_end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        conditioned = "sdf_cond" in group
        if kind and kind.group(1) == timing_type and (early is None or conditioned == early):
            for table in tables:
                group, count = shift_values(group, table, sign * amount)
                moved += count
        parts.append(pin[position:found.start()])
        parts.append(group)
        position = group_end
    parts.append(pin[position:])
    if moved == 0:
        raise LookupError(f"pin {port} has no {timing_type} tables for {direction} {side}")
    return text[:start] + "".join(parts) + text[end:], moved


def cell_derates(path):
    """The early and late cell delay derates that the level's constraints put on every cell."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$", line)
            if found:
                derates[found.group(1)] = float(found.group(2))
    if set(derates) != {"early", "late"}:
        raise LookupError(f"{path} sets no early and late cell delay derate for every cell")
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the view as the timer wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", help="black-box port slack of the view")
    parser.add_argument("--reference", help="clock arrival at sign-off's reference register")
    parser.add_argument("--signoff-timing", help="sign-off's timing record of the same corner")
    parser.add_argument("--sdc", help="the constraints that time the view, for their cell delay derates")
    parser.add_argument("--guard", type=float, default=0.5, help="ps left pessimistic at each corrected port")
    parser.add_argument("--table", help="margins written, one row a port check")
    parser.add_argument("--shift", nargs=4, metavar=("PORT", "DIRECTION", "SIDE", "PS"),
                        help="move one port check by PS instead, to plant a fault")
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        text = handle.read()

    # Plant a fault on one port
    if arguments.shift:
        port, direction, side, amount = arguments.shift
        text, moved = shift_port(text, port, direction, side, -float(amount))
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"margin: {port} {direction} {side} made {amount} ps better in {moved} tables of {arguments.out}")
        return 0

    # Find each port check that reads better than sign-off, less the guard
    if not (arguments.ports and arguments.reference and arguments.signoff_timing and arguments.table
            and arguments.sdc):
        parser.error("give --ports, --reference, --signoff-timing, --sdc and --table, or --shift")
    derates = cell_derates(arguments.sdc)
    record = check_handoff.read_signoff_timing(arguments.signoff_timing)
    _, differences, unlisted, _ = check_handoff.port_differences(arguments.ports, arguments.reference, record)
    if not differences:
        print(f"margin: FAIL, no port of {arguments.ports} matched the sign-off's record")
        return 1
    margins = []
    for direction, side, port, difference in differences:
        if difference > -arguments.guard:
            margins.append((direction, side, port, math.ceil((difference + arguments.guard) * 100.0) / 100.0))

    # Move those checks by the margin, so that each reads the guard worse than sign-off.
    # The timer derates an output's clock-to-output arcs, so those move by the margin
    # over the derate. Setup and hold constraints are not derated.
    for direction, side, port, margin in margins:
        amount = margin / derates["late" if side == "max" else "early"] if direction == "output" else margin
        text, _ = shift_port(text, port, direction, side, amount)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.table, "w") as handle:
        handle.write("port\tdirection\tside\tmargin_ps\n")
        for direction, side, port, margin in sorted(margins, key=lambda row: -row[3]):
            handle.write(f"{port}\t{direction}\t{side}\t{margin:.2f}\n")
    largest = max(margins, key=lambda row: row[3]) if margins else None
    print(f"margin: {len(differences)} port checks against sign-off, {len(margins)} moved"
          + (f", largest {largest[3]:.2f} ps ({largest[2]} {largest[0]} {largest[1]})" if largest else "")
          + (f", {unlisted} without a figure left as written" if unlisted else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, LookupError, IndexError) as error:
        print(f"margin: FAIL {error}")
        sys.exit(1)
