#!/usr/bin/env python3
"""Built files that a sign-off configuration names"""

import glob
import os
import sys
import tomllib


def load(path, seen):
    if path in seen:
        return {}
    seen.add(path)
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_inputs.py CONFIG")
    config = load(sys.argv[1], set())
    paths = []

    # Files of the level
    for key in ("synth", "def", "gds", "odb"):
        if key in config.get("files", {}):
            paths.append(config["files"][key])

    # Views of macros and blocks
    for macro in config.get("macro", []):
        for key in ("lef", "gds", "netlist"):
            if key in macro:
                paths.append(macro[key])
        lib = macro.get("lib")
        if isinstance(lib, dict):
            paths.extend(lib.values())
        elif isinstance(lib, str):
            paths.append(lib)

    missing = []
    found = []
    for path in paths:
        if not path.startswith("build/"):
            continue
        matches = sorted(glob.glob(path))
        if not matches:
            missing.append(path)
        found.extend(matches)
    if missing:
        sys.exit("signoff inputs: missing " + " ".join(missing))
    if not found:
        sys.exit(f"signoff inputs: {sys.argv[1]} names no built file")
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"signoff inputs: {path} is not a file")
        print(path)


if __name__ == "__main__":
    main()
