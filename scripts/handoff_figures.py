#!/usr/bin/env python3
"""Hand-off figures for the integration notes"""

import argparse
import hashlib
import os
import re
import sys
import textwrap

LEVELS = ("mdf_slice", "mdf_top")
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
FLAT_CORNERS = ("SS", "FF")
KINDS = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))

NUMBER = r"[-+]?\d+(?:\.\d+)?"
CHECK_LINES = {
    "spares": re.compile(r"spares: (\w+)/\w+\.spares\.csv lists (\d+) spare cells$"),
    "gds": re.compile(r"gds: (\w+)\.gds (?:is the GDS of the sign-off with verdict \w+|differs from the signed-off GDS"
                      r"|places mdf_slice \d+ times; .*)$"),
    "netlist": re.compile(r"netlist: (\w+)\.v has (\d+) instances, (.+)$"),
    "lef": re.compile(rf"lef: (\w+)\.lef is ({NUMBER}) by ({NUMBER}) um with (\d+) pins$"),
    "spef": re.compile(r"spef: (\w+) slow (\d+) nets, typical (\d+) nets, fast (\d+) nets, .+$"),
    "sdc": re.compile(rf"sdc: (\w+)\.(\w+)\.(?:(typical|fast)\.)?sdc has (\d+) port delays as sign-off read them, "
                      rf"reference (\S+) ({NUMBER}) ps from sign-off's (\S+)$"),
    "sdc_corner": re.compile(rf"sdc: (\w+)\.(\w+)\.sdc at (TT|FF): (\S+) is ({NUMBER}) ps from sign-off's (\S+) "
                             rf"\(({NUMBER}) ps\)$"),
    "session": re.compile(r"liberty: (top's )?(\w+)\.(\w+)\.lib (SS|TT|FF): the whole-level session reads (\d+) "
                          r"port checks .+$"),
    "liberty": re.compile(rf"liberty: (top's )?(\w+)\.(\w+)\.lib (SS|TT|FF) (input|output) (setup|hold): (\d+) ports, "
                          rf"view minus sign-off ({NUMBER}) \((\S+)\) to ({NUMBER}) \((\S+)\) ps, mean ({NUMBER}) ps, "
                          rf"against sign-off or the whole level$"),
    "unlisted": re.compile(r"liberty: (top's )?(\w+)\.(\w+)\.lib (SS|TT|FF): (\d+) port checks have no path in either$"),
    "margins": re.compile(r"liberty: (\w+)\.(\w+)\.lib margins: (.+)$"),
    "budgets": re.compile(r"budgets: (\d+) port groups, (\d+) values checked against (\d+) budget sets$"),
    "flat": re.compile(r"flat: (\d+) flat timing reports listed$"),
    "verdict": re.compile(r"view checks: (PASS|FAIL.*)$"),
}
MARGIN_PART = re.compile(rf"(input|output) (setup|hold) (\d+) ports up to ({NUMBER}) ps \((\S+)\)$")


class Figures:
    """Failures of the reading, each shown once as it is found."""

    def __init__(self):
        self.failed = []

    def fail(self, text):
        self.failed.append(text)
        print(f"FAIL {text}", flush=True)

    def need(self, table, key, text):
        if key not in table:
            self.fail(f"no figure for {text}")
            return None
        return table[key]


def register(pin):
    """A register as the documents name it, without its clock pin and the synthesis cell suffix."""
    name = pin.replace("\\", "")
    if name.endswith("/CLK"):
        name = name[:-4]
    return re.sub(r"\$_\w+_$", "", name)


def path_name(text):
    """A timing path's ends, each without the synthesis cell suffix."""
    start, end = text.split(" to ", 1)
    return " to ".join(literal(re.sub(r"\$_\w+?_(?=/)", "", pin)) for pin in (start, end))


def ps(value, digits=1):
    return f"{value:+,.{digits}f}"


def literal(text):
    return f"``{text}``"


def simple_table(header, rows):
    """An RST simple table whose columns are as wide as their longest cell."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Manifest

def read_manifest(figures, handoff):
    path = os.path.join(handoff, "manifest.tsv")
    print(f"figures: reading {path}", flush=True)
    if not os.path.isfile(path):
        figures.fail(f"no manifest at {path}")
        return None, {}
    commit = None
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            found = re.match(r"# hand-off built at commit ([0-9a-f]{40})$", line)
            if number == 1:
                if found:
                    commit = found.group(1)
                else:
                    figures.fail(f"manifest.tsv line 1 names no commit: {line!r}")
                continue
            if number == 2:
                if line != "file\tbytes\tsha256\tscript\tcommand":
                    figures.fail(f"manifest.tsv line 2 is not the header: {line!r}")
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                figures.fail(f"manifest.tsv line {number} unparsed: {line[:120]!r}")
                continue
            rows[fields[0]] = (int(fields[1]), fields[2])
    if not rows:
        figures.fail("manifest.tsv lists no file")
    print(f"figures: manifest lists {len(rows)} files, built at commit {commit}", flush=True)
    return commit, rows


def open_listed(figures, handoff, manifest, relative):
    """A hand-off file's path, once it is found to be the file that the manifest lists."""
    path = os.path.join(handoff, relative)
    if not os.path.isfile(path):
        figures.fail(f"{relative} is missing from {handoff}")
        return None
    if relative not in manifest:
        figures.fail(f"{relative} is not in the manifest")
        return None
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != manifest[relative][1]:
        figures.fail(f"{relative} differs from the file that the manifest lists")
    return path


# View checks

def read_view_checks(figures, path):
    print(f"figures: reading {path}", flush=True)
    found = {kind: [] for kind in CHECK_LINES}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("FAIL "):
                figures.fail(f"view_checks.rpt line {number} records a failure: {line[5:]}")
                continue
            for kind, pattern in CHECK_LINES.items():
                match = pattern.match(line)
                if match:
                    found[kind].append(match.groups())
                    break
            else:
                figures.fail(f"view_checks.rpt line {number} unparsed: {line[:120]!r}")
    verdicts = [groups[0] for groups in found["verdict"]]
    if verdicts != ["PASS"]:
        figures.fail(f"view_checks.rpt ends in {verdicts or 'no verdict'}, not one PASS")
    return found


def view_table(figures, found):
    lefs = {groups[0]: groups[1:] for groups in found["lef"]}
    netlists = {groups[0]: groups[1] for groups in found["netlist"]}
    spefs = {groups[0]: groups[1:] for groups in found["spef"]}
    spares = {groups[0]: groups[1] for groups in found["spares"]}
    rows = []
    for level in LEVELS:
        lef = figures.need(lefs, level, f"the LEF of {level}")
        instances = figures.need(netlists, level, f"the netlist of {level}")
        spef = figures.need(spefs, level, f"the parasitics of {level}")
        spare = figures.need(spares, level, f"the spare table of {level}")
        if None in (lef, instances, spef, spare):
            continue
        if len(set(spef)) != 1:
            figures.fail(f"{level}: the three parasitics files hold {'/'.join(spef)} nets")
        rows.append([literal(level), f"{float(lef[0]):.3f} x {float(lef[1]):.3f}", f"{int(lef[2]):,}",
                     f"{int(instances):,}", f"{int(spef[0]):,}", f"{int(spare):,}"])
    return simple_table(["Level", "LEF outline (um)", "LEF pins", "Netlist instances", "SPEF nets", "Spare cells"],
                        rows)


# Standalone SDCs

def sdc_references(path):
    """Reference pins and the number of distinct port delays of a written SDC."""
    references = set()
    delays = set()
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if not ports:
                raise ValueError(f"{path}: unparsed delay {line[:120]!r}")
            if reference:
                references.add(reference.group(1).replace("\\", ""))
            side = "max" if " -max" in line else "min"
            for port in ports.group(1).split():
                delays.add((line.split()[0], side, port))
    return references, len(delays)


def sdc_table(figures, handoff, manifest, found):
    own = {(groups[0], groups[1], groups[2] or "slow"): groups[3:] for groups in found["sdc"]}
    corners = {(groups[0], groups[1], groups[2]): groups[3:] for groups in found["sdc_corner"]}
    rows = []
    references = {}
    for level in LEVELS:
        for corner, short in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
            for mode in MODES:
                label = f"{level}.{mode}.sdc" if corner == "slow" else f"{level}.{mode}.{corner}.sdc"
                figure = figures.need(own, (level, mode, corner), f"{label} in view_checks.rpt")
                path = open_listed(figures, handoff, manifest, f"{level}/{label}")
                if figure is None or path is None:
                    continue
                count, named, distance, signoff = figure
                print(f"figures: reading {path}", flush=True)
                try:
                    pins, delays = sdc_references(path)
                except ValueError as error:
                    figures.fail(str(error))
                    continue
                if pins != {named.replace("\\", "")} or delays != int(count):
                    figures.fail(f"{label} names {sorted(pins)} with {delays} port delays, "
                                 f"view_checks.rpt {named} with {count}")
                slow = ""
                if corner != "slow":
                    other = figures.need(corners, (level, mode, short), f"{level}.{mode}.sdc at {short} in view_checks.rpt")
                    slow = ps(float(other[1]), 2) if other else ""
                rows.append([literal(label), f"{int(count):,}", short, literal(register(signoff)),
                             ps(float(distance), 2), slow])
                references.setdefault(level, {}).setdefault(short, set()).add(register(named))
    for level, by_corner in references.items():
        for short, names in by_corner.items():
            if len(names) != 1:
                figures.fail(f"{level}: the SDCs of both modes at {short} name {len(names)} registers, not one")
    return references, simple_table(["SDC", "Port delays", "Corner", "Sign-off's reference register",
                                     "SDC's register from it (ps)", "Slow SDC's register from it (ps)"], rows)


# Liberty views

def range_text(low, high):
    return ps(low) if f"{low:.1f}" == f"{high:.1f}" else f"{ps(low)} to {ps(high)}"


def liberty_table(figures, found):
    ranges = {}
    for groups in found["liberty"]:
        flow, level, corner, short, direction, side, ports, low, _, high, _, _ = groups
        ranges[(bool(flow), level, short, direction, side)] = (int(ports), float(low), float(high))
    views = (("hand-off " + literal("mdf_slice"), False, "mdf_slice"), (literal("mdf_top"), False, "mdf_top"),
             ("slice views the top was closed on", True, "mdf_slice"))
    rows = []
    counts = {}
    for title, flow, level in views:
        for number, (corner, short) in enumerate(CORNERS):
            row = [title if number == 0 else "", short]
            for direction, side in KINDS:
                figure = figures.need(ranges, (flow, level, short, direction, side),
                                      f"{'the top' + chr(39) + 's ' if flow else ''}{level}.{corner}.lib {short} "
                                      f"{direction} {side}")
                row.append("" if figure is None else range_text(figure[1], figure[2]))
                if figure is not None:
                    counts.setdefault(level, {})[direction] = figure[0]
            rows.append(row)
    return counts, simple_table(["View", "Corner", "Input setup", "Input hold", "Output setup", "Output hold"], rows)


def margin_table(figures, found):
    margins = {}
    for level, corner, text in found["margins"]:
        kinds = {}
        if text != "none":
            for part in text.split("; "):
                match = MARGIN_PART.match(part)
                if not match:
                    figures.fail(f"{level}.{corner}.lib margins unparsed: {part!r}")
                    continue
                direction, side, ports, largest, port = match.groups()
                kinds[(direction, side)] = f"{int(ports):,}, {float(largest):.1f} ({literal(port)})"
        margins[(level, corner)] = kinds
    rows = []
    for level in LEVELS:
        for number, (corner, short) in enumerate(CORNERS):
            kinds = figures.need(margins, (level, corner), f"the margins of {level}.{corner}.lib")
            if kinds is None:
                continue
            rows.append([literal(level) if number == 0 else "", short]
                        + [kinds.get(kind, "none") for kind in KINDS])
    return simple_table(["View", "Corner", "Input setup", "Input hold", "Output setup", "Output hold"], rows)


# Flat timing and the scan enable pass

def flat_table(figures, path):
    print(f"figures: reading {path}", flush=True)
    with open(path) as handle:
        lines = handle.read().splitlines()
    runs = {}
    verdict = None
    try:
        start = lines.index("Whole flat design, worst slack (ps), and worst change of a slice port from the slice's own (ps)")
    except ValueError:
        figures.fail("flat_timing.rpt has no summary of the whole flat design")
        start = None
    if start is not None:
        if not lines[start + 1].split()[:4] == ["mode", "corner", "setup", "hold"]:
            figures.fail(f"flat_timing.rpt summary header unparsed: {lines[start + 1]!r}")
        for line in lines[start + 2:]:
            if not line.startswith("  ") or line.startswith("Slice alone"):
                break
            match = re.match(rf"\s+(func|shift)\s+(SS|FF)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                             r"(.+?); (.+)$", line)
            if not match:
                figures.fail(f"flat_timing.rpt summary line unparsed: {line[:120]!r}")
                continue
            runs[match.group(1), match.group(2)] = match.groups()[2:]
    for line in lines:
        match = re.match(r"flat: (PASS|FAIL)\b.*?(\d+) port checks .*?, (\d+) more than 20 ps worse", line)
        if match:
            verdict = match.groups()
    if verdict is None:
        figures.fail("flat_timing.rpt has no verdict line with its port checks")
    rows = []
    for mode in MODES:
        for corner in FLAT_CORNERS:
            run = figures.need(runs, (mode, corner), f"flat {mode} {corner} in flat_timing.rpt")
            if run is None:
                continue
            setup, hold, _, _, setup_path, hold_path = run
            rows.append([mode, corner, ps(float(setup)), ps(float(hold)), path_name(setup_path),
                         path_name(hold_path)])
    return verdict, simple_table(["Mode", "Corner", "Setup (ps)", "Hold (ps)", "Worst setup path",
                                  "Worst hold path"], rows)


def scan_enable_table(figures, handoff, manifest):
    rows = []
    for corner in FLAT_CORNERS:
        relative = f"flat/scan_enable/{corner}/scan_enable.tsv"
        path = open_listed(figures, handoff, manifest, relative)
        if path is None:
            continue
        print(f"figures: reading {path}", flush=True)
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split("\t")[:6] != ["kind", "side", "pins", "reached", "negative", "slack_ps"]:
            figures.fail(f"{relative} header unparsed")
            continue
        checks = {}
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) < 7 or fields[1] not in ("max", "min") or not re.fullmatch(NUMBER, fields[5]):
                figures.fail(f"{relative} line unparsed: {line[:120]!r}")
                continue
            checks[fields[0], fields[1]] = fields
        for kind, title in (("scan_flop", "scan flops"), ("clock_gate", "clock gates")):
            setup = figures.need(checks, (kind, "max"), f"{kind} setup in {relative}")
            hold = figures.need(checks, (kind, "min"), f"{kind} hold in {relative}")
            if setup is None or hold is None:
                continue
            failing = int(setup[4]) + int(hold[4])
            rows.append([corner, title, f"{int(setup[3]):,} of {int(setup[2]):,}", ps(float(setup[5]), 2),
                         ps(float(hold[5]), 2), str(failing)])
    return simple_table(["Corner", "Enables", "Pins reached", "Setup (ps)", "Hold (ps)", "Failing pins"], rows)


# Document

def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def write_document(arguments, commit, manifest, references, counts, flat_verdict, tables):
    folders = {}
    for relative in manifest:
        folder = relative.split("/")[0] if "/" in relative else "."
        folders[folder] = folders.get(folder, 0) + 1
    parts = ", ".join(f"{count} in ``{folder}/``" for folder, count in sorted(folders.items()) if folder != ".")
    short = commit[:7]
    script = "scripts/handoff_figures.py"
    verdict, port_checks, worse = flat_verdict
    lines = [
        f".. Generated by {script} (make handoff-figures) from {arguments.handoff},",
        f"   the hand-off that make handoff built at commit {commit}.",
        "   Do not edit by hand.",
        "",
        "Hand-off figures",
        "~~~~~~~~~~~~~~~~",
        "",
    ]
    lines += paragraph(
        f"The figures below were written by ``{script}`` (``make handoff-figures``) from the hand-off in "
        f"``{arguments.handoff}``, which ``make handoff`` built at commit {short}. They are read from its "
        "``manifest.tsv``, its ``view_checks.rpt``, the twelve standalone SDCs and the flat timing reports, "
        "and every file read matched its sha256 in the manifest. The view checks of this hand-off end in PASS.")
    lines += paragraph(f"The manifest lists {len(manifest)} files: {parts}, and {folders.get('.', 0)} beside "
                       "the folders.")
    lines += tables["views"] + [""]
    picks = "; ".join(
        f"{level.replace('mdf_', '')}: " + ", ".join(f"{literal(sorted(references[level][short])[0])} at {short}"
                                                    for short in ("SS", "TT", "FF"))
        for level in LEVELS)
    lines += paragraph(
        "Each standalone SDC counts every port delay of its mode from the register that sign-off counted "
        f"them from at its corner ({picks}). The table gives how far the SDC's register lies from sign-off's "
        "by mean clock latency in sign-off's own record of that corner, and for the typical and fast corners "
        "how far the slow corner's SDC would lie, positive when the SDC's register is later.")
    lines += tables["sdc"] + [""]
    lines += paragraph(
        "Each Liberty view was timed as a black box against sign-off at every port, after its margins. "
        f"The slice has {counts['mdf_slice']['input']:,} inputs and {counts['mdf_slice']['output']:,} outputs "
        f"timed, and the top {counts['mdf_top']['input']:,} and {counts['mdf_top']['output']:,}. Each figure "
        "is view minus sign-off in ps, so a negative figure is pessimistic.")
    lines += tables["liberty"] + [""]
    lines += paragraph("The margins that the views' generator put on the ports are given as the number of ports "
                       "and the largest margin in ps, with its port:")
    lines += tables["margins"] + [""]
    lines += paragraph(
        "The hand-off's ``flat/`` folder holds copies of the reports of the build's flat run "
        f"(``make flat-timing``). That run ends in {verdict}, with {int(worse):,} of {int(port_checks):,} slice port checks more "
        "than 20 ps worse than the slice's own sign-off. Its worst slack in each mode and corner:")
    lines += tables["flat"] + [""]
    lines += paragraph("The scan enable pass times ``scan_en`` free at the shift period, from the pin to every "
                       "scan flop and clock gate:")
    lines += tables["scan_enable"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"figures: wrote {arguments.out} from the hand-off built at commit {short}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder, with its manifest.tsv")
    parser.add_argument("--out", required=True, help="the RST file to write")
    arguments = parser.parse_args()
    figures = Figures()

    # Manifest and view checks
    commit, manifest = read_manifest(figures, arguments.handoff)
    checks = open_listed(figures, arguments.handoff, manifest, "view_checks.rpt") if manifest else None
    if commit is None or checks is None:
        print("figures: FAIL, nothing written", flush=True)
        return 1
    found = read_view_checks(figures, checks)

    # Tables of the views
    tables = {"views": view_table(figures, found)}
    references, tables["sdc"] = sdc_table(figures, arguments.handoff, manifest, found)
    counts, tables["liberty"] = liberty_table(figures, found)
    tables["margins"] = margin_table(figures, found)

    # Flat reports
    flat_path = open_listed(figures, arguments.handoff, manifest, "flat/flat_timing.rpt")
    flat_verdict, tables["flat"] = flat_table(figures, flat_path) if flat_path else (None, [])
    tables["scan_enable"] = scan_enable_table(figures, arguments.handoff, manifest)

    if figures.failed:
        print(f"figures: FAIL, {len(figures.failed)} failures, {arguments.out} not written", flush=True)
        return 1
    write_document(arguments, commit, manifest, references, counts, flat_verdict, tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())
