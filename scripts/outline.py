#!/usr/bin/env python3
"""Quad outline and utilization at the floorplan and in the final database."""

import argparse
import os
import shlex
import subprocess
import sys


def measure(command, database, top, netlist, seconds):
    if not os.path.exists(database):
        raise RuntimeError(f"missing {database}")
    environment = dict(os.environ, OUTLINE_DB=database, OUTLINE_TOP=top, OUTLINE_NETLIST=netlist or "")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl")
    result = subprocess.run(shlex.split(command) + [script], env=environment, capture_output=True, text=True,
                            timeout=seconds)
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("outline: "):
            key, _, value = line[len("outline: "):].partition(" ")
            figures[key] = value
    if result.returncode != 0 or "done" not in figures:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise RuntimeError(f"reading {database} failed:\n{tail}")
    if figures.get("top") != top:
        raise RuntimeError(f"{database} holds {figures.get('top')}, not {top}")
    return {key: float(value) for key, value in figures.items() if key not in ("top", "done", "error")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="fsb_quad")
    parser.add_argument("--utilization-pct", type=float, default=54.0)
    parser.add_argument("--utilization-margin-pct", type=float, default=1.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    try:
        floorplan = measure(args.command, args.floorplan, args.top, args.netlist, args.seconds)
        final = measure(args.command, args.final, args.top, None, args.seconds)
    except (RuntimeError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"outline: FAIL: {error}")
        return 1

    rows = []
    failures = 0

    def check(name, ok, text):
        nonlocal failures
        rows.append(("ok  " if ok else "FAIL", name, text))
        failures += not ok

    core = floorplan["core_width_um"] * floorplan["core_height_um"]
    start = 100 * floorplan["netlist_um2"] / core
    check("starting utilization", floorplan["netlist_unknown_masters"] == 0
          and abs(start - args.utilization_pct) <= args.utilization_margin_pct,
          f"{start:.2f}% (synthesized {floorplan['netlist_um2']:.1f} um2 over the core's {core:.1f} um2; "
          f"{args.utilization_pct:g} +/- {args.utilization_margin_pct:g})")
    for part in ("die", "core"):
        for stage, figures in (("floorplan", floorplan), ("final", final)):
            aspect = figures[f"{part}_height_um"] / figures[f"{part}_width_um"]
            check(f"{part} aspect, {stage}", abs(aspect / args.aspect - 1) * 100 <= args.aspect_tolerance_pct,
                  f"{figures[f'{part}_width_um']:.3f} x {figures[f'{part}_height_um']:.3f} um, height/width "
                  f"{aspect:.3f} ({args.aspect:g} +/- {args.aspect_tolerance_pct:g}%)")
    same = all(abs(floorplan[key] - final[key]) < 0.001
               for key in ("die_width_um", "die_height_um", "core_width_um", "core_height_um"))
    check("outline kept", same, "the final die and core are those of the floorplan" if same
          else "the final die or core differs from the floorplan's")
    for stage, figures in (("floorplan", floorplan), ("final", final)):
        used = 100 * (figures["cells_um2"] + figures["macros_um2"]) / core
        rows.append(("    ", f"utilization, {stage}", f"{used:.2f}% (cells {figures['cells_um2']:.1f} um2, "
                     f"macros {figures['macros_um2']:.1f} um2, taps and fill left out)"))

    for status, name, text in rows:
        print(f"{status}  {name:<24} {text}")
    print(f"outline: {'PASS' if failures == 0 else 'FAIL'}: {failures} of the targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
