#!/usr/bin/env python3
"""Show that the slice's routed scan check rejects a cut chain and a chain that lost its flops or ends."""

import argparse
import os
import re
import subprocess
import sys


def run_check(routed, placed, settings, platform):
    result = subprocess.run([sys.executable, "scripts/check_slice_floorplan.py", "--def", routed, "--placed", placed,
                             "--settings", settings, "--platform", platform], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "check: PASS", "check: FAIL"))]
    print("\n".join(lines[-6:]) or result.stderr.strip().splitlines()[-1], flush=True)
    return result.returncode, result.stdout


def nets_section(text):
    match = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("bad inputs: FAIL, the DEF has no NETS section")
    return match.start(), match.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    check = lambda routed, placed: run_check(routed, placed, arguments.settings, arguments.platform)
    failures = 0

    print("bad inputs: the layouts as given", flush=True)
    status, given = check(arguments.routed, arguments.placed)
    if status != 0:
        print("bad inputs: FAIL, the check does not pass on the layouts as given")
        failures += 1

    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.placed) as handle:
        placed = handle.read()

    # Cut the scan input of the first flop that the routed layout's nets list
    start, end = nets_section(routed)
    section = routed[start:end]
    match = re.search(r"\( ((?!PIN)\S+) SI \)", section)
    if not match:
        sys.exit("bad inputs: FAIL, the routed DEF's nets reach no scan input")
    cut = section[:match.start()] + section[match.end():]
    path = os.path.join(arguments.work, "cut_scan_input.def")
    with open(path, "w") as handle:
        handle.write(routed[:start] + cut + routed[end:])
    print(f"bad inputs: the scan input of {match.group(1)} cut in {path}", flush=True)
    if check(path, arguments.placed)[0] == 0:
        print("bad inputs: FAIL, the cut chain passed")
        failures += 1

    # Swap the names of chain 0's first flop and of a flop of chain 1 in the
    # placed layout, so that the routed chains no longer hold the placed flops
    # and chain 0 no longer starts with its placed first flop
    first = {}
    for chain in (0, 1):
        match = re.search(rf"^pass  chain {chain}: first and last flop as placed \((\S+), ", given, re.M)
        if not match:
            sys.exit(f"bad inputs: FAIL, the check names no first flop of chain {chain}")
        first[chain] = match.group(1)
    names = {first[0]: first[1], first[1]: first[0]}
    pattern = re.compile(r"(?<=[\s(])(" + "|".join(re.escape(name) for name in names) + r")(?=\s)")
    swapped = pattern.sub(lambda found: names[found.group(1)], placed)
    path = os.path.join(arguments.work, "swapped_flops.def")
    with open(path, "w") as handle:
        handle.write(swapped)
    print(f"bad inputs: {first[0]} and {first[1]} swapped in a placed copy {path}", flush=True)
    if check(arguments.routed, path)[0] == 0:
        print("bad inputs: FAIL, the chains with swapped flops passed")
        failures += 1

    # A placed layout that does not exist
    if check(arguments.routed, os.path.join(arguments.work, "missing.def"))[0] == 0:
        print("bad inputs: FAIL, a missing placed layout passed")
        failures += 1

    print("bad inputs: PASS, each bad input rejected" if failures == 0 else f"bad inputs: FAIL, {failures} wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
