#!/usr/bin/env python3
"""Flat design slack, and flat slice port slack against the slice sign-off"""

import argparse
import math
import os
import statistics
import sys

SIDES = (("setup", "max"), ("hold", "min"))
WORST_COLUMNS = ["side", "group", "slack_ps", "startpoint", "endpoint"]
ALONE_COLUMNS = ["port", "direction", "setup_ps", "hold_ps"]


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def number(text):
    """A finite number, or None for an empty field; anything else raises ValueError."""
    if text in ("", None):
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{text} is not a finite number")
    return value


def read_table(path, columns, what):
    """Rows of a table with exactly these columns; a missing, short or unparsed table raises LookupError."""
    if not os.path.isfile(path):
        raise LookupError(f"no {what} at {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise LookupError(f"{path} has no header {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise LookupError(f"{path}:{line_number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_signoff(path):
    """Worst sign-off slack in ps of each output port and of each input port that starts some endpoint's worst path."""
    if not os.path.isfile(path):
        raise LookupError(f"no slice sign-off timing at {path}: run the slice sign-off first")
    outputs = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    sinks = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                side, is_port, slack = fields[1], fields[3], float(fields[4]) * 1000.0
                end, start = fields[5].replace("\\", ""), fields[6].replace("\\", "")
                if is_port == "1":
                    outputs[side][end] = min(slack, outputs[side].get(end, slack))
                starts[side][start] = min(slack, starts[side].get(start, slack))
            elif fields[0] == "sink" and len(fields) >= 4:
                sinks.append(float(fields[3]) * 1000.0)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise LookupError(f"the slice sign-off timing at {path} is incomplete")
    if not any(starts[side] for side in starts):
        raise LookupError(f"the slice sign-off timing at {path} holds no slack, as an early run leaves it")
    return {"output": outputs, "input": starts}, sinks


def read_alone(path):
    """Worst slack in ps of each port of the slice timed alone, by side."""
    slacks = {"max": {}, "min": {}}
    for row in read_table(path, ALONE_COLUMNS, "slice-alone timing"):
        for name, side in SIDES:
            try:
                slacks[side][row["port"]] = number(row[f"{name}_ps"])
            except ValueError:
                raise LookupError(f"{path}: {name} slack of {row['port']} does not parse") from None
    if not slacks["max"]:
        raise LookupError(f"{path} lists no port")
    return slacks


def read_worst(path):
    """Worst path of every path group by side; both sides must have one."""
    worst = {"max": [], "min": []}
    for row in read_table(path, WORST_COLUMNS, "worst path table"):
        if row["side"] not in worst:
            raise LookupError(f"{path}: unknown side {row['side']}")
        try:
            row["slack_ps"] = number(row["slack_ps"])
            if row["slack_ps"] is None:
                raise ValueError("empty")
        except ValueError:
            raise LookupError(f"{path}: slack of group {row['group']} does not parse") from None
        worst[row["side"]].append(row)
    for side in worst:
        if not worst[side]:
            raise LookupError(f"{path} has no {side} path")
    return worst


def report_design(flat_dir, mode, corner, report):
    """Worst setup and hold of the whole flat design; return the negative groups and the two worst rows."""
    worst = read_worst(os.path.join(flat_dir, mode, corner, "worst.tsv"))
    negative = []
    lines = [f"== {mode} {corner}: worst path of each path group in the flat design (ps)"]
    for name, side in SIDES:
        for row in sorted(worst[side], key=lambda row: row["slack_ps"]):
            lines.append(f"  {name:<6} {row['group']:<14} {row['slack_ps']:9.1f}  {row['startpoint']} to "
                         f"{row['endpoint']}")
            if row["slack_ps"] < 0:
                negative.append((mode, corner, name, row))
    for line in lines:
        print(line, file=report)
    print(file=report)
    return negative, {name: min(worst[side], key=lambda row: row["slack_ps"]) for name, side in SIDES}


def cross_check(signoff, alone, tolerance, mode, corner, report):
    """Difference of the slice-alone session from the sign-off at every port where both give a figure."""
    differences = []
    for name, side in SIDES:
        for direction in ("input", "output"):
            for port, reference in signoff[direction][side].items():
                figure = alone[side].get(port)
                if figure is not None:
                    differences.append((figure - reference, port, name))
    if not differences:
        raise LookupError("the slice-alone session and the sign-off share no port figure")
    largest = max(differences, key=lambda item: abs(item[0]))
    beyond = [item for item in differences if abs(item[0]) > tolerance]
    print(f"== {mode} {corner}: slice alone against the slice sign-off, {len(differences)} port figures, "
          f"largest difference {largest[0]:+.3f} ps ({largest[2]} at {largest[1]}), "
          f"{len(beyond)} beyond {tolerance:g} ps", file=report)
    for difference, port, name in sorted(beyond, key=lambda item: -abs(item[0]))[:20]:
        print(f"  {port:<24} {name:<6} {difference:+.3f}", file=report)
    print(file=report)
    return len(differences), largest, beyond


def reference_slack(signoff, alone, side, port, direction):
    """The slice's own slack of a port: the sign-off's figure, else that of the slice-alone session."""
    figure = signoff[direction][side].get(port)
    if figure is not None:
        return figure, "signoff"
    figure = alone[side].get(port)
    return (figure, "alone") if figure is not None else (None, None)


def compare_run(flat_dir, signoff_dir, alone_dir, mode, corner, limit, report):
    """Compare the slice ports of one mode and corner; return the counts and findings."""
    ports_file = os.path.join(flat_dir, mode, corner, "ports.tsv")
    if not os.path.isfile(ports_file):
        raise LookupError(f"no flat timing at {ports_file}")
    signoff, sinks = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv"))
    alone = read_alone(os.path.join(alone_dir, mode, corner, "port_slack.tsv"))
    rows = read_rows(ports_file)
    slices = sorted({row["slice"] for row in rows})
    failing = []
    unchecked = []
    kinds = {"signoff": 0, "alone": 0}
    worst_change = {"setup": None, "hold": None}
    summary = []
    print(f"== {mode} {corner}: slice port slack, flat against the slice's own (ps)", file=report)
    print(f"{'slice':<10} {'port':<24} {'dir':<6} {'setup':>9} {'slice':>9} {'delta':>8} "
          f"{'hold':>9} {'slice':>9} {'delta':>8}  status", file=report)
    for slice_name in slices:
        worst = {"setup": (None, ""), "hold": (None, "")}
        lowest = {"setup": None, "hold": None}
        count = 0
        bad = 0
        for row in (row for row in rows if row["slice"] == slice_name):
            port, direction = row["port"], row["direction"]
            cells = []
            status = "ok"
            for name, side in SIDES:
                try:
                    flat = number(row[f"{name}_ps"])
                except (ValueError, KeyError):
                    raise LookupError(f"{ports_file}: {name} slack of {slice_name}/{port} does not parse") from None
                reference, kind = reference_slack(signoff, alone, side, port, direction)
                if flat is None and reference is None:
                    cells += ["-", "-", "-"]
                    status = "untimed" if status == "ok" else status
                    continue
                if flat is None or reference is None:
                    cells += [f"{flat:.1f}" if flat is not None else "-",
                              f"{reference:.1f}" if reference is not None else "-", "-"]
                    status = "no flat path" if flat is None else "no slice figure"
                    unchecked.append((slice_name, port, name, status))
                    continue
                delta = flat - reference
                count += 1
                kinds[kind] += 1
                cells += [f"{flat:.1f}", f"{reference:.1f}" + ("*" if kind == "alone" else ""), f"{delta:+.1f}"]
                if lowest[name] is None or flat < lowest[name]:
                    lowest[name] = flat
                if worst[name][0] is None or delta < worst[name][0]:
                    worst[name] = (delta, port)
                if delta < -limit:
                    status = f"FAIL {name}"
                    failing.append((slice_name, port, name, flat, reference, delta))
                    bad += 1
            print(f"{slice_name:<10} {port:<24} {direction:<6} " + " ".join(
                f"{cell:>9}" if index % 3 != 2 else f"{cell:>8}" for index, cell in enumerate(cells))
                + f"  {status}", file=report)
        summary.append((slice_name, count, bad, lowest, worst))
        for name in worst_change:
            delta, port = worst[name]
            if delta is not None and (worst_change[name] is None or delta < worst_change[name][0]):
                worst_change[name] = (delta, f"{slice_name}/{port}")
    print("* the sign-off names the input as no path's startpoint, so the slice-alone session gives its slack\n",
          file=report)

    print(f"\n{mode} {corner}: worst slice port slack and worst change from the slice's own (ps)")
    print(f"  {'slice':<10} {'checks':>6} {'fail':>4} {'setup':>8} {'change':>8}  {'at port':<22}"
          f" {'hold':>8} {'change':>8}  at port")
    for slice_name, count, bad, lowest, worst in summary:
        def text(value):
            return f"{value:8.1f}" if value is not None else f"{'-':>8}"
        print(f"  {slice_name:<10} {count:>6} {bad:>4} {text(lowest['setup'])} {text(worst['setup'][0])}  "
              f"{worst['setup'][1]:<22} {text(lowest['hold'])} {text(worst['hold'][0])}  {worst['hold'][1]}")
    print(f"  references: {kinds['signoff']} checks against the sign-off's figure, {kinds['alone']} against the "
          "slice-alone session")
    for slice_name, port, name, flat, reference, delta in failing[:20]:
        print(f"  FAIL {slice_name}/{port} {name}: flat {flat:.1f}, slice {reference:.1f}, "
              f"{-delta:.1f} worse than the slice's own (limit {limit:g})")
    if len(failing) > 20:
        print(f"  ... and {len(failing) - 20} more failing checks in the report")
    for slice_name, port, name, status in unchecked[:10]:
        print(f"  UNCHECKED {slice_name}/{port} {name}: {status}")
    return kinds, failing, unchecked, worst_change, signoff, alone, sinks


def report_clocks(flat_dir, mode, corner, sinks, clocks, report):
    """Register clock arrival of every slice against the top's registers, and the row taps."""
    path = os.path.join(flat_dir, mode, corner, "clocks.tsv")
    if not os.path.isfile(path):
        raise LookupError(f"no clock arrivals at {path}")
    groups = {}
    for row in read_rows(path):
        groups.setdefault(row["group"], []).append(float(row["arrival_ps"]))
    lines = [f"\n{mode} {corner}: late register clock arrival (ps)"]
    if clocks != "propagated":
        lines.append(f"  clocks are {clocks}, so no arrival is reported")
        for line in lines:
            print(line)
            print(line, file=report)
        return
    top = groups.get("top")
    if not top:
        raise LookupError(f"no top registers in {path}")
    top_mean = statistics.fmean(top)
    lines.append(f"  {'registers':<12} {'flops':>6} {'mean':>8} {'min':>8} {'max':>8} {'mean - top':>11}")
    for name in ["top"] + sorted(name for name in groups if name.startswith("u_slice_")):
        values = groups[name]
        mean = statistics.fmean(values)
        lines.append(f"  {name:<12} {len(values):>6} {mean:8.1f} {min(values):8.1f} {max(values):8.1f} "
                     f"{mean - top_mean:+11.1f}")
    if sinks:
        lines.append(f"  slice alone, mean register latency in its sign-off {statistics.fmean(sinks):.1f}")
    taps = [groups[f"tap_{row}"][0] for row in range(4) if f"tap_{row}" in groups]
    if len(taps) == 4:
        lines.append("  row taps " + " ".join(f"{value:.1f}" for value in taps)
                     + f", spread {max(taps) - min(taps):.1f}")
    else:
        lines.append("  row taps: not all four found in the top netlist")
    for line in lines:
        print(line)
        print(line, file=report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--alone", required=True, help="folder of the slice-alone sessions")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--cross", type=float, default=2.0, help="slice-alone tolerance against the sign-off (ps)")
    parser.add_argument("--parasitics", default="extracted")
    parser.add_argument("--clocks", default="propagated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimate = args.parasitics != "extracted" or args.clocks != "propagated"
    label = f"parasitics {args.parasitics}, clocks {args.clocks}" + (", figures are estimates" if estimate else "")
    print(f"flat: design slack, and slice ports against {args.signoff}, {label}")
    kinds = {"signoff": 0, "alone": 0}
    failing = []
    unchecked = []
    negative = []
    breaches = []
    errors = []
    design = []
    crossed = []
    with open(args.report, "w") as report:
        print(f"Flat timing of mdf_top, {label}\n", file=report)
        for mode in args.modes.split():
            for corner in args.corners.split():
                try:
                    bad_groups, worst = report_design(args.flat, mode, corner, report)
                    found, bad, open_items, change, signoff, alone, sinks = compare_run(
                        args.flat, args.signoff, args.alone, mode, corner, args.limit, report)
                    count, largest, beyond = cross_check(signoff, alone, args.cross, mode, corner, report)
                    report_clocks(args.flat, mode, corner, sinks, args.clocks, report)
                except LookupError as error:
                    print(f"\n{mode} {corner}: ERROR {error}")
                    print(f"{mode} {corner}: ERROR {error}", file=report)
                    errors.append(f"{mode} {corner}")
                    continue
                negative += bad_groups
                for name in kinds:
                    kinds[name] += found[name]
                failing += [(mode, corner) + item for item in bad]
                unchecked += [(mode, corner) + item for item in open_items]
                breaches += [(mode, corner) + item for item in beyond]
                design.append((mode, corner, worst, change))
                crossed.append((mode, corner, count, largest, len(beyond)))

        lines = ["", "Whole flat design, worst slack (ps), and worst change of a slice port from the slice's own (ps)",
                 f"  {'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8} {'port setup':>11} {'port hold':>10}"
                 "  worst setup path; worst hold path"]
        for mode, corner, worst, change in design:
            changes = [f"{change[name][0]:+.1f}" if change[name] else "-" for name in ("setup", "hold")]
            lines.append(f"  {mode:<6} {corner:<6} {worst['setup']['slack_ps']:8.1f} {worst['hold']['slack_ps']:8.1f} "
                         f"{changes[0]:>11} {changes[1]:>10}  {worst['setup']['startpoint']} to "
                         f"{worst['setup']['endpoint']}; {worst['hold']['startpoint']} to {worst['hold']['endpoint']}")
        lines.append(f"Slice alone against the slice sign-off (tolerance {args.cross:g} ps)")
        for mode, corner, count, largest, beyond in crossed:
            lines.append(f"  {mode:<6} {corner:<6} {count:>5} port figures, largest difference {largest[0]:+.3f} ps "
                         f"({largest[2]} at {largest[1]}), {beyond} beyond")
        for mode, corner, name, row in negative:
            lines.append(f"  FAIL {mode} {corner} {name} in group {row['group']}: {row['slack_ps']:.1f} ps, "
                         f"{row['startpoint']} to {row['endpoint']}")
        for mode, corner, difference, port, name in breaches[:20]:
            lines.append(f"  FAIL {mode} {corner} slice alone {port} {name}: {difference:+.3f} ps from the sign-off")
        for line in lines:
            print(line)
            print(line, file=report)

        checked = kinds["signoff"] + kinds["alone"]
        passed = not (failing or unchecked or errors or negative or breaches)
        verdict = "PASS" if passed else "FAIL"
        line = (f"flat: {verdict} {len(negative)} path groups with negative slack, {checked} port checks "
                f"({kinds['signoff']} against the sign-off's figure, {kinds['alone']} against the slice alone), "
                f"{len(failing)} more than {args.limit:g} ps worse than the slice's own, {len(unchecked)} unchecked, "
                f"{len(breaches)} slice-alone figures more than {args.cross:g} ps from the sign-off, "
                f"{len(errors)} runs without data ({label})")
        print(f"\n{line}\nflat: full tables in {args.report}")
        print(line, file=report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
