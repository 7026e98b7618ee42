#!/usr/bin/env python3
"""Hold slack lost between a repaired stage and the extracted layout, endpoint by endpoint."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 3:
                raise SystemExit(f"hold_drift: unreadable line in {path}: {line.strip()}")
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        raise SystemExit(f"hold_drift: {path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="hold_drift.tcl output of the stage whose repair set the margin")
    parser.add_argument("final", help="hold_drift.tcl output of the extracted layout")
    parser.add_argument("--near", type=float, default=16.0, help="stage slack in ps under which an end counts as repaired")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    stage = read_slacks(arguments.stage)
    final = read_slacks(arguments.final)

    # Ends that leave the final list have more slack than its bound, so they gained
    changes = sorted((final[key] - slack, slack, key[1]) for key, slack in stage.items()
                     if key[0] == arguments.corner and slack < arguments.near and key in final)
    if not changes:
        raise SystemExit(f"hold_drift: no {arguments.corner} end under {arguments.near} ps in both lists")
    count = len(changes)
    print(f"{arguments.corner}: {count} ends under {arguments.near} ps at the stage; "
          f"change to the final layout: worst {changes[0][0]:.1f} ps, "
          f"0.1% {changes[int(0.001 * count)][0]:.1f} ps, 1% {changes[int(0.01 * count)][0]:.1f} ps, "
          f"median {changes[count // 2][0]:.1f} ps")
    for change, slack, pin in changes[:arguments.worst]:
        print(f"  {change:6.1f} ps  from {slack:5.1f} ps  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
