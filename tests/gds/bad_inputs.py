#!/usr/bin/env python3
"""Show that the GDS comparison rejects a changed layout and a missing file."""

import argparse
import os
import subprocess
import sys

import klayout.db as layout_db


def compare(old, new):
    result = subprocess.run([sys.executable, "scripts/gds_compare.py", old, new], capture_output=True, text=True)
    print(result.stdout.rstrip(), flush=True)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0

    # Move one shape of the top cell by one database unit
    layout = layout_db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    moved = False
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            shape.transform(layout_db.Trans(1, 0))
            moved = True
            break
        if moved:
            break
    changed = os.path.join(arguments.work, "moved_shape.gds")
    layout.write(changed)
    print(f"bad inputs: one shape of {top.name} moved in {changed}", flush=True)
    if compare(arguments.gds, changed) == 0:
        print("bad inputs: FAIL, the moved shape passed")
        failures += 1

    # Compare against a file that does not exist
    if compare(arguments.gds, os.path.join(arguments.work, "missing.gds")) == 0:
        print("bad inputs: FAIL, a missing file passed")
        failures += 1

    print("bad inputs: PASS, both rejected" if failures == 0 else f"bad inputs: FAIL, {failures} accepted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
