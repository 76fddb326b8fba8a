#!/usr/bin/env python3
"""Threshold voltage of the cells at each layout stage"""

import argparse
import re
import sys

FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
KINDS = (
    (re.compile(r"^ICG"), "clock gate"),
    (re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)"), "register"),
    (re.compile(r"^HB\d"), "delay cell"),
    (re.compile(r"^BUF"), "buffer"),
    (re.compile(r"^INV"), "inverter"),
)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_OUTPUTS = ("Y", "GCLK")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    if not classes:
        fail("no cell in the LEF files")
    return classes


def read_def(path):
    """Instances with their masters, and the instances that drive a clock net"""
    components, clock_drivers = {}, set()
    section, net_text = None, []
    declared = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section, declared = "components", int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                if NET.match(line):
                    net_text = [line]
                else:
                    net_text.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net_text)
                    if "USE CLOCK" in text:
                        for instance, pin in PIN.findall(text.split("+")[0]):
                            if pin in CLOCK_OUTPUTS:
                                clock_drivers.add(instance)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(components):
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components, clock_drivers


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "other"


def kind(master):
    for pattern, name in KINDS:
        if pattern.match(master):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Cells by threshold voltage at each stage, and where SLVT came from")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the class of each master")
    parser.add_argument("--stage", action="append", required=True, help="LABEL=DEF, in flow order")
    args = parser.parse_args()

    classes = read_lef_classes(args.lef)
    previous = None
    print("stage\tcells\tSLVT\tshare\tSLVT in clock tree\tSLVT new\tswapped to SLVT\tswapped from SLVT\t"
          "new SLVT by kind\tswapped to SLVT by kind", flush=True)
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--stage {entry} is not LABEL=DEF")
        components, clock_drivers = read_def(path)
        cells = {}
        for instance, master in components.items():
            if master not in classes:
                fail(f"{path}: master {master} of {instance} is in no LEF")
            if classes[master].startswith("CORE") and not classes[master].startswith(PHYSICAL):
                cells[instance] = master
        if not cells:
            fail(f"{path} has no standard cells")
        slvt = {instance for instance, master in cells.items() if flavour(master) == "SLVT"}
        in_tree = slvt & clock_drivers

        # Compare with the stage before: cells new at this stage, and cells whose flavour changed
        new, swapped_to, swapped_from = set(), set(), set()
        if previous is not None:
            for instance in slvt:
                if instance not in previous:
                    new.add(instance)
                elif flavour(previous[instance]) != "SLVT":
                    swapped_to.add(instance)
            for instance, master in previous.items():
                if flavour(master) == "SLVT" and instance in cells and instance not in slvt:
                    swapped_from.add(instance)

        def by_kind(instances):
            counts = {}
            for instance in instances:
                name = kind(cells[instance].replace("_ASAP7_75t_SL", ""))
                counts[name] = counts.get(name, 0) + 1
            return ", ".join(f"{name} {number}" for name, number in sorted(counts.items(), key=lambda item: -item[1]))

        print(f"{label}\t{len(cells)}\t{len(slvt)}\t{100.0 * len(slvt) / len(cells):.1f}%\t{len(in_tree)}\t"
              f"{len(new)}\t{len(swapped_to)}\t{len(swapped_from)}\t{by_kind(new) or '-'}\t"
              f"{by_kind(swapped_to) or '-'}", flush=True)
        previous = cells


if __name__ == "__main__":
    main()
