#!/usr/bin/env python3
"""IR drop shared between the slice and the top"""

import argparse
import json
import os
import sys
import tomllib

FIGURE = "ir_drop_pct"


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def level_limit(path):
    if not os.path.isfile(path):
        fail(f"limits file {path} is missing")
    with open(path, "rb") as limits:
        value = tomllib.load(limits).get("limits", {}).get(FIGURE)
    if value is None:
        fail(f"{path} sets no [limits] {FIGURE}")
    return float(value)


def drop(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}: a whole sign-off run of this level must come first")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} is not readable JSON: {error}")
    name = report.get("name", "?")
    value = report.get("figures", {}).get(FIGURE)
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get(FIGURE)
    if value is None:
        skipped = "ir" in report.get("not_run", [])
        fail(f"{path} ({name}, verdict {report.get('verdict', '?')}) has no figure {FIGURE}"
             + (": its run left the ir check out" if skipped else ""))
    if not isinstance(value, (int, float)):
        fail(f"{path}: {FIGURE} is '{value}', not a number")
    print(f"{name}: {FIGURE} {value:.3f} from {path} (verdict {report.get('verdict', '?')})", flush=True)
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Check that the slice and top drops add up within the total")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-limits", required=True, help="limits file that holds the slice's share")
    parser.add_argument("--top-limits", required=True, help="limits file that holds the top's share")
    parser.add_argument("--total", type=float, required=True, help="largest drop of both levels together, in percent")
    args = parser.parse_args()

    slice_limit = level_limit(args.slice_limits)
    top_limit = level_limit(args.top_limits)
    if slice_limit + top_limit > args.total:
        fail(f"the shares {slice_limit}% and {top_limit}% add up to more than {args.total}%")
    print(f"shares: slice {slice_limit}%, top {top_limit}%, together at most {args.total}%", flush=True)

    slice_drop = drop(args.slice_report)
    top_drop = drop(args.top_report)
    total = slice_drop + top_drop
    results = [
        (slice_drop <= slice_limit, f"slice drop {slice_drop:.3f}% (at most {slice_limit}%)"),
        (top_drop <= top_limit, f"top drop {top_drop:.3f}% (at most {top_limit}%)"),
        (total <= args.total, f"slice and top together {total:.3f}% (at most {args.total}%)"),
    ]
    for passed, message in results:
        print(("pass  " if passed else "FAIL  ") + message, flush=True)
    if not all(passed for passed, _ in results):
        print("IR SHARE FAIL", flush=True)
        sys.exit(1)
    print("IR SHARE PASS", flush=True)


if __name__ == "__main__":
    main()
