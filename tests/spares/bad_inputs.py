#!/usr/bin/env python3
"""Bad spare cell layouts against the spare check"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_cells import (CLOCK_PIN, LayoutError, centre, clock_network, is_register, pins_of,  # noqa: E402
                         read_def, read_lefs, read_spare_list, read_used_list)

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


def run_check(def_path, spares_path, used_path, clocking, arguments):
    command = [sys.executable, CHECK, "--def", def_path, "--spares", spares_path, "--used", used_path,
               "--clocking", clocking, "--clock-port", arguments.clock_port, "--reach", str(arguments.reach),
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


def onto_nets(text, moves):
    """The DEF with instance pins moved from their nets, if any, onto others, in one pass: (instance, pin, net)."""
    nets = section(text, "NETS")
    moving = {(instance, pin) for instance, pin, _ in moves}
    arriving = {}
    for instance, pin, net in moves:
        arriving.setdefault(net, []).append(f" ( {instance} {pin} )")
    body = re.compile(r" ?\( (\S+) (\S+) \)").sub(
        lambda match: "" if (match.group(1), match.group(2)) in moving else match.group(0),
        text[nets.start():nets.end()])
    found = set()

    def join(match):
        found.add(match.group(1))
        return match.group(0) + "".join(arriving[match.group(1)])
    body = re.compile(r"^    - (\S+)(?= |$)", re.M).sub(
        lambda match: join(match) if match.group(1) in arriving else match.group(0), body)
    missing = set(arriving) - found
    if missing:
        raise LayoutError(f"the DEF has no net {sorted(missing)[0]}")
    return text[:nets.start()] + body + text[nets.end():]


def onto_net(text, instance, pin, net):
    return onto_nets(text, [(instance, pin, net)])


def add_net(text, name, connections):
    nets = section(text, "NETS")
    count = int(nets.group(1))
    statement = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + \
        " + USE SIGNAL ;\n"
    end = text.index("END NETS", nets.start())
    text = text[:end] + statement + text[end:]
    return re.sub(r"^NETS \d+ ;", f"NETS {count + 1} ;", text, count=1, flags=re.M)


def component_line(text, instance):
    components = section(text, "COMPONENTS")
    match = re.compile(rf"^\s*- {re.escape(instance)} (\S+) .*;\n", re.M).search(text, components.start(),
                                                                                  components.end())
    if not match:
        raise LayoutError(f"{instance} has no component line in the DEF")
    return match


def list_text(header, rows):
    fields = ["instance", "cell", "role", "cluster", "x", "y", "orient", "tie"]
    lines = [header.rstrip("\n"), ",".join(fields)]
    for row in rows:
        lines.append(",".join([row["instance"], row["cell"], row["role"], str(row["cluster"]), f"{row['x']:.3f}",
                               f"{row['y']:.3f}", row["orient"], row["tie"]]))
    return "\n".join(lines) + "\n"


def without_instances(text, names):
    """The DEF without some components and every connection of theirs."""
    components = section(text, "COMPONENTS")
    removed = sum(1 for name in names if name.startswith("spare_"))
    body = re.compile(r"^ *- (spare_\S+) .*;\n", re.M).sub(
        lambda match: "" if match.group(1) in names else match.group(0), text[components.start():components.end()])
    body = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {int(components.group(1)) - removed} ;", body, count=1,
                  flags=re.M)
    text = text[:components.start()] + body + text[components.end():]
    nets = section(text, "NETS")
    body = re.compile(r" ?\( (spare_\S+) (\S+) \)").sub(
        lambda match: "" if match.group(1) in names else match.group(0), text[nets.start():nets.end()])
    return text[:nets.start()] + body + text[nets.end():]


def with_copies(text, spares, rename):
    """The DEF with a second cell beside every spare, on a tie net of its own cluster copy
    and on the clock net of its original."""
    listed = {row["instance"] for row in spares}
    components = section(text, "COMPONENTS")
    extra = []
    for match in re.compile(r"^(\s*- )(spare_\S+)( .*;\n)", re.M).finditer(text, components.start(),
                                                                           components.end()):
        if match.group(2) in listed:
            extra.append(match.group(1) + rename(match.group(2)) + match.group(3))
    end = text.index("END COMPONENTS", components.start())
    text = text[:end] + "".join(extra) + text[end:]
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {int(components.group(1)) + len(extra)} ;", text, count=1,
                  flags=re.M)

    # Give each copied tie net its own net, and join the copies' other pins to the originals' nets
    nets = section(text, "NETS")
    tie_nets = []
    statement = re.compile(r"^    - (spare_\S+tie_net)( .*?)(?= \+ |;\n)", re.M | re.S)
    for match in statement.finditer(text, nets.start(), nets.end()):
        pins = re.findall(r"\( (spare_\S+) (\S+) \)", match.group(2))
        tie_nets.append((rename(match.group(1)), [(rename(instance), pin) for instance, pin in pins]))
    tie_names = {match.group(1) for match in statement.finditer(text, nets.start(), nets.end())}
    body = text[nets.start():nets.end()]
    parts = re.split(r"(?=^    - )", body, flags=re.M)
    for index, part in enumerate(parts):
        name = part.split(None, 2)[1] if part.startswith("    - ") else None
        if name and name not in tie_names:
            parts[index] = re.sub(r"\( (spare_\S+) (\S+) \)",
                                  lambda match: match.group(0) + (f" ( {rename(match.group(1))} {match.group(2)} )"
                                                                  if match.group(1) in listed else ""), part)
    text = text[:nets.start()] + "".join(parts) + text[nets.end():]
    for name, pins in tie_nets:
        text = add_net(text, name, pins)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clocking", required=True)
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--share", type=float, nargs=2, required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    level = arguments.level

    print(f"bad inputs: {level}, the check on {arguments.def_file} as given ({arguments.clocking} clocking)",
          flush=True)
    status, given, verdict = run_check(arguments.def_file, arguments.spares, arguments.used, arguments.clocking,
                                       arguments)
    print(f"bad inputs: {level} as given: {verdict}", flush=True)
    for line in given[:5]:
        print(f"  {line}", flush=True)
    if status != 0:
        print(f"bad inputs: {level} FAIL, the layout as given does not pass the check")
        return 1

    try:
        masters = read_lefs(arguments.lef)
        with open(arguments.spares) as handle:
            header = handle.readline()
        _, spares = read_spare_list(arguments.spares)
        used = read_used_list(arguments.used, spares)
        with open(arguments.def_file) as handle:
            text = handle.read()
        layout = read_def(arguments.def_file, masters)
        return plant(text, layout, masters, header, spares, used, arguments)
    except (OSError, LayoutError) as error:
        print(f"bad inputs: FAIL, {error}")
        return 1


def clusters_within(layout, masters, spares, used, reach):
    """The whole clusters within reach of each register, and each cluster's worst register
    reach with that cluster left out, from each register's two nearest clusters."""
    units = layout["units"]
    components = layout["components"]
    clusters = {}
    for row in spares:
        clusters.setdefault(row["cluster"], []).append(centre(components[row["instance"]], masters, units))
    spent = {row["cluster"] for row in spares if row["instance"] in used}
    registers = [(name, centre(component, masters, units)) for name, component in components.items()
                 if not name.startswith("spare_") and is_register(component["master"], masters)]
    within = {}
    worst = {cluster: 0.0 for cluster in clusters if cluster not in spent}
    for name, (x, y) in registers:
        distances = sorted((max(abs(x - cx) + abs(y - cy) for cx, cy in points), cluster)
                           for cluster, points in clusters.items() if cluster not in spent)
        within[name] = [cluster for distance, cluster in distances if distance <= reach]
        first, second = distances[0], distances[1] if len(distances) > 1 else (float("inf"), None)
        for cluster in worst:
            worst[cluster] = max(worst[cluster], second[0] if cluster == first[1] else first[0])
    return within, worst


def plant(text, layout, masters, header, spares, used, arguments):
    level = arguments.level
    clocking = arguments.clocking
    units = layout["units"]
    free = [row for row in spares if row["instance"] not in used]
    gates = [row for row in free if row["role"] == "gate"]
    flops = [row for row in free if row["role"] == "flop"]
    if len(gates) < 4 or not flops:
        print(f"bad inputs: FAIL, the spare list has {len(gates)} free gates and {len(flops)} free flops, "
              "too few to plant faults")
        return 1
    inputs = lambda row: [pin for pin, direction in masters[row["cell"]]["pins"].items() if direction == "INPUT"]
    outputs = lambda row: [pin for pin, direction in masters[row["cell"]]["pins"].items() if direction == "OUTPUT"]
    network = clock_network(layout, masters, arguments.clock_port)
    net_of = pins_of(layout)
    tie_of = {row["instance"]: net_of.get((row["instance"], outputs(row)[0])) for row in spares if row["role"] == "tie"}

    # Check each copy as soon as it is made: a bad copy must fail with the planted fault
    # among the new failures, and a good copy must pass
    cases = []

    def attempt(name, description, copy, expected, spares_text=None, used_text=None, scheme=None, missing=None):
        def_path, spares_path, used_path = arguments.def_file, arguments.spares, arguments.used
        written = []
        for content, suffix in ((copy, "def"), (spares_text, "spares.csv"), (used_text, "used_spares.csv")):
            if content is None:
                continue
            path = os.path.join(arguments.work, f"{name}.{suffix}")
            with open(path, "w") as handle:
                handle.write(content)
            written.append(path)
            if suffix == "def":
                def_path = path
            elif suffix == "spares.csv":
                spares_path = path
            else:
                used_path = path
        if missing == "spares":
            spares_path = os.path.join(arguments.work, "missing.csv")
        elif missing == "used":
            used_path = os.path.join(arguments.work, "missing_used.csv")
        scheme = scheme or clocking
        print(f"bad inputs: {level}, {description} ({scheme} clocking)", flush=True)
        status, failed, verdict = run_check(def_path, spares_path, used_path, scheme, arguments)
        new = failed
        for line in new[:4]:
            print(f"  {line}", flush=True)
        if len(new) > 4:
            print(f"  ... {len(new) - 4} more", flush=True)
        if expected is None:
            right = status == 0
            outcome = "passed" if right else "was rejected, though it is good"
        else:
            right = status != 0 and any(expected in line for line in new)
            outcome = "rejected" if right else f"was not rejected for '{expected}'"
        print(f"bad inputs: {level}, {name} {outcome}: {verdict}", flush=True)
        if not right:
            print(f"bad inputs: FAIL, {level} {name}", flush=True)
        for path in written:
            os.remove(path)
        cases.append((name, right, len(new) if expected is not None else 0))

    # Remove a spare gate and its connections
    removed = gates[0]["instance"]
    line = component_line(text, removed)
    copy = text[:line.start()] + text[line.end():]
    count = int(section(copy, "COMPONENTS").group(1))
    copy = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", copy, count=1, flags=re.M)
    copy, _ = without_connections(copy, removed, list(masters[gates[0]["cell"]]["pins"]))
    attempt("removed_spare", f"{removed} removed", copy, f"{removed}: missing from the DEF")

    # Untie one input of another gate
    untied, pin = gates[1]["instance"], inputs(gates[1])[0]
    copy, count = without_connections(text, untied, [pin])
    if count != 1:
        print(f"bad inputs: FAIL, {untied}/{pin} is on {count} nets in the DEF as given")
        return 1
    attempt("untied_input", f"input {pin} of {untied} taken off its tie net", copy,
            f"{untied}: input {pin} is unconnected")

    # Untie each data input of a spare flop that the cell has
    for pin in [pin for pin in inputs(flops[0]) if pin != CLOCK_PIN]:
        copy, _ = without_connections(text, flops[0]["instance"], [pin])
        attempt(f"untied_flop_{pin}", f"flop input {pin} of {flops[0]['instance']} taken off its tie net", copy,
                f"{flops[0]['instance']}: input {pin} is unconnected")

    # Move a spare flop by four sites
    moved = flops[0]["instance"]
    line = component_line(text, moved)
    placement = re.search(r"\( (-?\d+) (-?\d+) \)", line.group(0))
    shifted = line.group(0)[:placement.start()] + \
        f"( {int(placement.group(1)) + round(0.216 * units)} {placement.group(2)} )" + line.group(0)[placement.end():]
    copy = text[:line.start()] + shifted + text[line.end():]
    attempt("moved_spare", f"{moved} moved 0.216 um east", copy, f"{moved}: moved")

    # Connect a spare gate's output to a functional net
    functional = sorted((name for name, connections in layout["nets"].items()
                         if not name.startswith("spare_") and name not in network
                         and layout["net_use"].get(name, "SIGNAL") == "SIGNAL"
                         and len(connections) >= 3 and all(instance != "PIN" for instance, _ in connections)
                         and all(not instance.startswith("spare_") for instance, _ in connections)),
                        key=lambda name: (len(layout["nets"][name]), name))
    if not functional:
        print("bad inputs: FAIL, the DEF has no functional net to connect")
        return 1
    signal = functional[0]
    driving, output = gates[2]["instance"], outputs(gates[2])[0]
    copy = onto_net(text, driving, output, signal)
    attempt("driving_output", f"output {output} of {driving} put on the functional net {signal}", copy,
            f"{driving}: output {output} drives net {signal}")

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
        attempt("resized_spare", f"{resized['instance']} resized to {others[0]}", copy,
                f"{resized['instance']}: resized")
    else:
        print(f"bad inputs: no other drive of {resized['cell']} in the LEFs, so no resized copy", flush=True)

    # Move a gate input of another cluster onto the first cluster's tie net
    crossing = next((row for row in gates if row["cluster"] != gates[0]["cluster"]), None)
    if crossing:
        pin = inputs(crossing)[0]
        tie_net = tie_of[gates[0]["tie"]]
        copy = onto_net(text, crossing["instance"], pin, tie_net)
        attempt("crossed_tie", f"input {pin} of {crossing['instance']} moved to the tie net {tie_net} of cluster "
                f"{gates[0]['cluster']}", copy, f"tie net {tie_net} reaches {crossing['instance']}/{pin}")
    else:
        print("bad inputs: the spare list has one cluster, so no crossed tie copy", flush=True)

    # Take a spare flop off its clock net
    unclocked = flops[-1]["instance"]
    copy, _ = without_connections(text, unclocked, [CLOCK_PIN])
    attempt("unclocked_flop", f"clock pin of {unclocked} taken off its net", copy,
            f"{unclocked}: clock pin CLK is unconnected")

    # Clock a spare flop against the scheme: behind a clock gate, on a signal net, on an inner tree net
    clocked = flops[1]["instance"]
    gated = sorted(net for net, node in network.items() if node["gate"] and node["driver"] == node["gate"])
    inner = sorted(net for net, node in network.items() if node["driver"] and not node["gate"] and node["feeds_tree"])
    against = {"tied": "not on its cluster's tie net"}
    for scheme in sorted({clocking, "leaf"}):
        if gated:
            copy = onto_net(text, clocked, CLOCK_PIN, gated[0])
            attempt(f"gated_clock_{scheme}", f"clock pin of {clocked} on the clock gate's net {gated[0]}", copy,
                    against.get(scheme, "behind the clock gate"), scheme=scheme)
        else:
            print(f"bad inputs: FAIL, {level} has no clock gate")
            return 1
        copy = onto_net(text, clocked, CLOCK_PIN, signal)
        attempt(f"signal_clock_{scheme}", f"clock pin of {clocked} on the signal net {signal}", copy,
                against.get(scheme, "which is not on the clock network"), scheme=scheme)
    if inner:
        copy = onto_net(text, clocked, CLOCK_PIN, inner[0])
        attempt("inner_clock_leaf", f"clock pin of {clocked} on the tree net {inner[0]}, which drives buffers", copy,
                "not on a leaf net", scheme="leaf")
    if clocking != "tied":
        attempt("untied_clock", "the layout as given checked under the tied scheme", None,
                "not on its cluster's tie net", scheme="tied")

    # Good copies: every flop clock on its tie net under the tied scheme, and the layout as
    # given under the leaf scheme where its flops hang on ungated leaves
    copy = onto_nets(text, [(row["instance"], CLOCK_PIN, tie_of[row["tie"]]) for row in flops])
    attempt("tied_clocks", f"every free flop's clock pin on its cluster's tie net ({len(flops)} flops)", copy, None,
            scheme="tied")
    if clocking == "tree":
        attempt("as_given_leaf", "the layout as given checked under the leaf scheme", None, None, scheme="leaf")

    # Too few spares: drop the last-placed clusters, which were added for the share
    area = lambda master: masters[master]["size"][0] * masters[master]["size"][1]
    components = layout["components"]
    cell_area = sum(area(component["master"]) for component in components.values()
                    if masters[component["master"]]["class"].startswith("CORE"))
    clusters = sorted({row["cluster"] for row in free})
    dropped = set()
    spare_area = sum(area(row["cell"]) for row in free)
    while clusters and spare_area / (cell_area - sum(area(row["cell"]) for row in spares
                                                     if row["instance"] in dropped)) >= arguments.share[0] / 100:
        cluster = clusters.pop()
        names = {row["instance"] for row in free if row["cluster"] == cluster}
        dropped |= names
        spare_area -= sum(area(row["cell"]) for row in free if row["instance"] in names)
    copy = without_instances(text, dropped)
    kept = [row for row in spares if row["instance"] not in dropped]
    attempt("share_low", f"the last {len({row['cluster'] for row in free}) - len(clusters)} clusters removed from "
            "the DEF and the list", copy, "outside", spares_text=list_text(header, kept))

    # Too many spares: a copy of every cluster beside it
    offset = max(row["cluster"] for row in spares) + 1
    rename = lambda name: "spare_extra_" + name[len("spare_"):]
    copy = with_copies(text, spares, rename)
    doubled = spares + [dict(row, instance=rename(row["instance"]), cluster=row["cluster"] + offset,
                             tie=rename(row["tie"]) if row["tie"] else "") for row in spares]
    attempt("share_high", f"a copy of each of the {offset} clusters placed on it", copy, "outside",
            spares_text=list_text(header, doubled))

    # Clusters moved beyond reach: every whole cluster within reach of the register that has fewest
    within, worst = clusters_within(layout, masters, spares, used, arguments.reach)
    register, moving = min(within.items(), key=lambda item: (len(item[1]), item[0]))
    die = layout["die"]
    shifts = {}
    for cluster in moving:
        members = [row for row in spares if row["cluster"] == cluster]
        middle_x = sum(row["x"] for row in members) / len(members) * units
        middle_y = sum(row["y"] for row in members) / len(members) * units
        shift_x = (die[2] - die[0]) // 2 * (1 if middle_x < (die[0] + die[2]) / 2 else -1)
        shift_y = (die[3] - die[1]) // 2 * (1 if middle_y < (die[1] + die[3]) / 2 else -1)
        shifts[cluster] = (shift_x - shift_x % round(0.054 * units), shift_y - shift_y % round(0.270 * units))
    components_part = section(text, "COMPONENTS")
    members = {row["instance"]: shifts[row["cluster"]] for row in spares if row["cluster"] in shifts}

    def shift(match):
        x, y = members[match.group(2)]
        return f"{match.group(1)}( {int(match.group(3)) + x} {int(match.group(4)) + y} )"
    body = re.compile(r"^( *- (spare_\S+) .*?)\( (-?\d+) (-?\d+) \)", re.M).sub(
        lambda match: shift(match) if match.group(2) in members else match.group(0),
        text[components_part.start():components_part.end()])
    copy = text[:components_part.start()] + body + text[components_part.end():]
    moved_rows = [dict(row, x=row["x"] + members[row["instance"]][0] / units,
                       y=row["y"] + members[row["instance"]][1] / units) if row["instance"] in members else row
                  for row in spares]
    attempt("cluster_far", f"{len(moving)} clusters ({', '.join(str(cluster) for cluster in moving)}) moved by half "
            f"the die in the DEF and the list, every whole cluster within {arguments.reach:g} um of {register}",
            copy, "from the farthest cell of the nearest complete cluster", spares_text=list_text(header, moved_rows))

    # Used spares in the cluster whose loss keeps the nearest clusters closest
    spare_cluster = min(worst.items(), key=lambda item: item[1])[0]
    members = [row for row in free if row["cluster"] == spare_cluster]
    buffer = next(row for row in members if row["role"] == "gate" and len(inputs(row)) == 1
                  and row["cell"].startswith("BUF"))
    nand = next(row for row in members if row["role"] == "gate" and len(inputs(row)) == 2)
    used_header = "# Spare cells of this level that an ECO has used\ninstance,change\n"

    used_text = used_header + f"{nand['instance']},planted\n"
    attempt("used_tied", f"{nand['instance']} named as used while still on its tie", None,
            f"{nand['instance']}: used by planted, yet every input is still on its tie", used_text=used_text)

    copy = onto_nets(text, [(nand["instance"], pin, signal) for pin in inputs(nand)])
    attempt("used_no_load", f"{nand['instance']} named as used, inputs on {signal}, output free", copy,
            f"{nand['instance']}: used by planted, yet it drives no load", used_text=used_text)

    # A good ECO: the spare buffer put in front of one load of a functional net
    load = next((instance, pin) for instance, pin in layout["nets"][signal]
                if masters[components[instance]["master"]]["pins"].get(pin) == "INPUT")
    copy = onto_net(text, buffer["instance"], inputs(buffer)[0], signal)
    copy, _ = without_connections(copy, load[0], [load[1]])
    copy = add_net(copy, "eco_buffered", [(buffer["instance"], outputs(buffer)[0]), load])
    attempt("used_buffer", f"{buffer['instance']} named as used, buffering {signal} to {load[0]}/{load[1]}",
            copy, None, used_text=used_header + f"{buffer['instance']},planted\n")

    # Lists that do not exist
    attempt("missing_list", "a spare list that does not exist", None, "is missing", missing="spares")
    attempt("missing_used_list", "a used spare list that does not exist", None, "is missing", missing="used")

    wrong = [name for name, right, _ in cases if not right]
    print(f"bad inputs: {level} verdicts")
    for name, right, count in cases:
        print(f"  {name:20s} {'as expected' if right else 'WRONG'}, {count} new failure lines")
    if wrong:
        print(f"bad inputs: {level} FAIL, {len(wrong)} of {len(cases)} copies not judged as expected "
              f"({', '.join(wrong)})")
        return 1
    print(f"bad inputs: {level} PASS, each of {len(cases)} copies judged as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
