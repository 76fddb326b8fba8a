#!/usr/bin/env python3
"""Flat slice port slack against the slice sign-off"""

import argparse
import os
import statistics
import sys

SIDES = (("setup", "max"), ("hold", "min"))


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def number(text):
    return float(text) if text not in ("", None) else None


def read_signoff(path):
    """Worst sign-off slack in ps for each port and side, and the register clock latencies."""
    if not os.path.isfile(path):
        raise LookupError(f"no slice sign-off timing at {path}: run the slice sign-off first")
    outputs = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    ends = {"max": {}, "min": {}}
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
                ends[side][end] = min(slack, ends[side].get(end, slack))
            elif fields[0] == "sink" and len(fields) >= 4:
                sinks.append(float(fields[3]) * 1000.0)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise LookupError(f"the slice sign-off timing at {path} is incomplete")
    if not any(starts[side] for side in starts):
        raise LookupError(f"the slice sign-off timing at {path} holds no slack, as an early run leaves it")
    return {"outputs": outputs, "starts": starts, "ends": ends}, sinks


def read_cones(path):
    cones = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                cones[fields[0]] = [field.replace("\\", "") for field in fields[1:]]
    return cones


def signoff_slack(signoff, cones, side, port, direction):
    """The sign-off slack of a port, and whether it is only a bound from the endpoints behind an input."""
    if direction == "output":
        return signoff["outputs"][side].get(port), False
    if port in signoff["starts"][side]:
        return signoff["starts"][side][port], False
    behind = [signoff["ends"][side][end] for end in cones.get(port, []) if end in signoff["ends"][side]]
    return (min(behind), True) if behind else (None, False)


def compare_run(flat_dir, signoff_dir, mode, corner, limit, report):
    """Compare one mode and corner; return the failing and unchecked counts and the table rows."""
    ports_file = os.path.join(flat_dir, mode, corner, "ports.tsv")
    if not os.path.isfile(ports_file):
        raise LookupError(f"no flat timing at {ports_file}")
    signoff, sinks = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv"))
    cones = read_cones(os.path.join(flat_dir, mode, corner, "cones.tsv"))
    rows = read_rows(ports_file)
    slices = sorted({row["slice"] for row in rows})
    failing = []
    unchecked = []
    bounded = 0
    checked = 0
    summary = []
    print(f"== {mode} {corner}: slice port slack, flat against slice sign-off (ps)", file=report)
    print(f"{'slice':<10} {'port':<24} {'dir':<6} {'setup':>9} {'signoff':>9} {'delta':>8} "
          f"{'hold':>9} {'signoff':>9} {'delta':>8}  status", file=report)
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
                flat = number(row[f"{name}_ps"])
                reference, bound = signoff_slack(signoff, cones, side, port, direction)
                if flat is None and reference is None:
                    cells += ["-", "-", "-"]
                    status = "untimed" if status == "ok" else status
                    continue
                if flat is None or reference is None:
                    cells += [f"{flat:.1f}" if flat is not None else "-",
                              f"{reference:.1f}" if reference is not None else "-", "-"]
                    status = "no flat path" if flat is None else "no sign-off figure"
                    unchecked.append((slice_name, port, name, status))
                    continue
                delta = flat - reference
                checked += 1
                count += 1
                bounded += bound
                cells += [f"{flat:.1f}", f"{reference:.1f}" + ("*" if bound else ""), f"{delta:+.1f}"]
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
    print("* the input is the worst startpoint at none of its endpoints in the sign-off, whose worst slack "
          "behind it stands as a lower bound\n", file=report)

    print(f"\n{mode} {corner}: worst slice port slack and worst change from the slice sign-off (ps)")
    print(f"  {'slice':<10} {'checks':>6} {'fail':>4} {'setup':>8} {'change':>8}  {'at port':<22}"
          f" {'hold':>8} {'change':>8}  at port")
    for slice_name, count, bad, lowest, worst in summary:
        def text(value):
            return f"{value:8.1f}" if value is not None else f"{'-':>8}"
        print(f"  {slice_name:<10} {count:>6} {bad:>4} {text(lowest['setup'])} {text(worst['setup'][0])}  "
              f"{worst['setup'][1]:<22} {text(lowest['hold'])} {text(worst['hold'][0])}  {worst['hold'][1]}")
    for slice_name, port, name, flat, reference, delta in failing[:20]:
        print(f"  FAIL {slice_name}/{port} {name}: flat {flat:.1f}, slice sign-off {reference:.1f}, "
              f"{-delta:.1f} worse than sign-off (limit {limit:g})")
    if len(failing) > 20:
        print(f"  ... and {len(failing) - 20} more failing checks in the report")
    for slice_name, port, name, status in unchecked[:10]:
        print(f"  UNCHECKED {slice_name}/{port} {name}: {status}")
    if bounded:
        print(f"  {bounded} checks of inputs against the worst sign-off slack of their endpoints, a lower bound")
    return checked, failing, unchecked, sinks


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
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--parasitics", default="extracted")
    parser.add_argument("--clocks", default="propagated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimate = args.parasitics != "extracted" or args.clocks != "propagated"
    label = f"parasitics {args.parasitics}, clocks {args.clocks}" + (", figures are estimates" if estimate else "")
    print(f"flat: slice ports against {args.signoff}, {label}")
    checked = 0
    failing = []
    unchecked = []
    errors = []
    with open(args.report, "w") as report:
        print(f"Flat timing of mdf_top, {label}\n", file=report)
        for mode in args.modes.split():
            for corner in args.corners.split():
                try:
                    count, bad, open_items, sinks = compare_run(args.flat, args.signoff, mode, corner,
                                                                args.limit, report)
                    report_clocks(args.flat, mode, corner, sinks, args.clocks, report)
                except LookupError as error:
                    print(f"\n{mode} {corner}: ERROR {error}")
                    print(f"{mode} {corner}: ERROR {error}", file=report)
                    errors.append(f"{mode} {corner}")
                    continue
                checked += count
                failing += [(mode, corner) + item for item in bad]
                unchecked += [(mode, corner) + item for item in open_items]

        passed = not failing and not unchecked and not errors
        verdict = "PASS" if passed else "FAIL"
        line = (f"flat: {verdict} {checked} port checks, {len(failing)} more than {args.limit:g} ps worse than the "
                f"slice sign-off, {len(unchecked)} unchecked, {len(errors)} runs without data ({label})")
        print(f"\n{line}\nflat: full tables in {args.report}")
        print(line, file=report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
