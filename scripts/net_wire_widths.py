"""Drawn wire widths of named nets"""

# Run in OpenROAD's Python: openroad -python -exit scripts/net_wire_widths.py -- ARGUMENTS

import argparse
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def add_shape(shape, lengths):
    if shape.isVia():
        return
    box = shape.getBox()
    width = min(box.dx(), box.dy())
    length = max(box.dx(), box.dy()) - width
    key = (shape.getTechLayer().getName(), width)
    lengths[key] = lengths.get(key, 0) + length


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(description="Length of each net's routed wire by layer and drawn width")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--net", action="append", required=True, help="net name, once for each net")
    args = parser.parse_args(arguments)

    # Read the layout
    tech = Tech()
    for path in args.lef:
        print(f"reading {path}", flush=True)
        tech.readLef(path)
    design = Design(tech)
    print(f"reading {args.def_file}", flush=True)
    design.readDef(args.def_file)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    # Sum each net's wire shapes by layer and width, vias left out
    print("net\trule\tlayer\twidth (um)\tlength (um)", flush=True)
    for name in args.net:
        net = block.findNet(name)
        if net is None:
            fail(f"{name} is not in {args.def_file}")
        wire = net.getWire()
        if wire is None:
            fail(f"{name} has no routed wire")
        rule = net.getNonDefaultRule()
        rule_name = rule.getName() if rule else "default"
        lengths = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                add_shape(piece.shape, lengths)
        if not lengths:
            fail(f"{name} has no wire shapes")
        for (layer, width), length in sorted(lengths.items()):
            print(f"{name}\t{rule_name}\t{layer}\t{width / units:.3f}\t{length / units:.1f}", flush=True)


main()
