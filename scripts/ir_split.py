#!/usr/bin/env python3
"""Static IR drop of each level against its share of the whole budget."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

RAIL_ITEM = re.compile(r"^drop/(\S+)$")
RAIL_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def latest_runs(pattern):
    """The newest report of each design whose ir check ran, with its drop per rail."""
    found = {}
    for path in glob.glob(pattern):
        with open(path) as text:
            report = json.load(text)
        check = report.get("checks", {}).get("ir", {})
        if check.get("status") not in ("pass", "fail"):
            continue
        rails = {}
        for item in check.get("items", []):
            rail = RAIL_ITEM.match(item.get("name", ""))
            value = RAIL_TEXT.match(item.get("text", ""))
            if rail and value:
                rails[rail.group(1)] = float(value.group(1))
        if not rails:
            raise ValueError(f"{path}: the ir check has no drop per rail")
        worst = report.get("figures", {}).get("ir_drop_pct")
        if worst is None:
            raise ValueError(f"{path}: no ir_drop_pct")
        entry = {"path": path, "time": os.path.getmtime(path), "rails": rails, "worst": worst,
                 "inputs": report.get("inputs", {})}
        name = report.get("top") or report.get("name")
        if name not in found or entry["time"] > found[name]["time"]:
            found[name] = entry
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff/*/report.json")
    parser.add_argument("--share", action="append", required=True, metavar="LEVEL=PCT",
                        help="a level's share of the budget, in percent of the supply")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="the level's current layout, which its report must have read")
    parser.add_argument("--budget-pct", type=float, required=True)
    args = parser.parse_args()

    shares = {}
    for entry in args.share:
        level, _, value = entry.partition("=")
        shares[level] = float(value)
    layouts = dict(entry.split("=", 1) for entry in args.layout)
    if sum(shares.values()) > args.budget_pct + 1e-9:
        print(f"ir_split: FAIL: the shares add up to {sum(shares.values()):g}%, over {args.budget_pct:g}%")
        return 1

    try:
        runs = latest_runs(args.reports)
    except (OSError, ValueError) as error:
        print(f"ir_split: FAIL: {error}")
        return 1

    failures = []
    totals = {}
    print(f"{'level':<10} {'share':>7} {'rail':<5} {'drop':>8}  run")
    for level, share in shares.items():
        run = runs.get(level)
        if run is None:
            failures.append(f"{level} has no sign-off report with an IR result")
            print(f"{level:<10} {share:6.2f}%  {'-':<5} {'-':>8}  none")
            continue
        layout = layouts.get(level)
        if layout:
            if not os.path.exists(layout):
                failures.append(f"{level}: missing {layout}")
            elif run["inputs"].get(layout) != sha256(layout):
                failures.append(f"{level}: {run['path']} was run on another {layout}")
        for rail, drop in sorted(run["rails"].items()):
            print(f"{level:<10} {share:6.2f}%  {rail:<5} {drop:7.3f}%  {os.path.dirname(run['path'])}")
            totals[rail] = totals.get(rail, 0.0) + drop
            if drop > share:
                failures.append(f"{level} drops {drop:.3f}% on {rail}, over its share of {share:g}%")
    for rail, total in sorted(totals.items()):
        print(f"{'sum':<10} {args.budget_pct:6.2f}%  {rail:<5} {total:7.3f}%")
        if total > args.budget_pct:
            failures.append(f"the levels drop {total:.3f}% on {rail} together, over {args.budget_pct:g}%")

    for failure in failures:
        print(f"ir_split: {failure}")
    print(f"ir_split: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
