#!/usr/bin/env python3
"""Idle and load power of the quads by part, from the cell powers that power_parts.tcl writes."""

import argparse
import csv
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TREE_CELL = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_")
GATE = re.compile(r"^ICG")

# Register groups by the quad-local register name, first match wins
GROUPS = [
    (r"^u_rx_fifo\.rx_word", "FIFO input register"),
    (r"^u_rx_fifo\.g_entry", "FIFO entries"),
    (r"^u_rx_fifo\.", "FIFO pointers and synchronizers"),
    (r"^g_lane\[\d\]\.u_deskew\.g_slot", "deskew window slots"),
    (r"^g_lane\[\d\]\.u_deskew\.(current|previous|aligned)", "deskew current, previous, aligned"),
    (r"^(g_lane\[\d\]\.u_deskew\.(select_index|write_slot)|window_slot)", "deskew word index and write counter"),
    (r"^g_lane\[\d\]\.u_deskew\.zero_run", "quiet-lane counters"),
    (r"^(g_lane\[\d\]\.u_deskew\.(lag|select_bit)|g_lane\[\d\]\.u_train\.|u_train\.)", "training"),
    (r"^u_rx_crc\.", "receive CRC"),
    (r"^u_framer\.(beat0_payload|beat1_payload)", "receive share payload"),
    (r"^u_framer\.", "framing, header and CRC bits"),
    (r"^u_tx\.(output_middle|output_edge|output_sent|phy_tx_data)", "phy_tx_data register"),
    (r"^u_tx\.(edge_bits|edge_bits_late)", "transmit edge bits"),
    (r"^u_tx\.(middle_bits|middle_bits_late)", "transmit middle bits"),
    (r"^u_tx\.", "transmit control and replay index"),
    (r"^u_rx_stripe\.", "receive stripe registers"),
]

# Clock branches by the gate's name, in both the branch-gated and the earlier RTL
BRANCHES = [
    (r"^u_replay_branch_gate|^u_tx\.u_(replay|index)_gate", "replay"),
    (r"^u_receive_branch_gate|^u_rx_stripe\.", "receive stripe"),
    (r"^u_wide_branch_gate|^u_framer\.u_beat|^u_tx\.u_(middle|middle_late|output)_gate", "wide registers"),
    (r"^u_training_branch_gate|^u_train\.|^u_tx\.u_train", "training"),
    (r"^g_lane\[\d\]\.u_deskew\.", "lane paths"),
    (r"^u_rx_fifo\.", "FIFO entries"),
]


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def register_group(name):
    for pattern, group in GROUPS:
        if re.search(pattern, name):
            return group
    return "other registers"


def branch_of(name):
    for pattern, branch in BRANCHES:
        if re.search(pattern, name):
            return branch
    return "other gates"


def read_quad(path):
    """Cells of module fsb_quad: name to (cell, {pin: net})."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+fsb_quad\b", text, re.M)
    if not start:
        raise SystemExit(f"power_parts: no module fsb_quad in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[unescape(name)] = (cell, {pin: unescape(net) for pin, net in PIN.findall(pins)})
    if not cells:
        raise SystemExit(f"power_parts: no cells parsed in {path}")
    return cells


def classify(cells, macros):
    """Part of every cell of the quad."""
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and cell not in macros:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    part = {}

    # Clock trees: each buffer takes the branch of the outermost gate above it
    for root in ("link_clk", "rx_clk"):
        pending = deque([(root, f"{root} above the gates")])
        while pending:
            net, label = pending.popleft()
            for name, pin in sinks.get(net, []):
                cell, pins = cells[name]
                if TREE_CELL.match(cell) and pin == "A" and name not in part:
                    part[name] = f"clock tree: {label}"
                    pending.append((pins.get("Y"), label))
                elif GATE.match(cell) and pin == "CLK" and name not in part:
                    part[name] = "clock gate cells"
                    below = label if "above the gates" not in label else f"under {branch_of(name)} gates"
                    pending.append((pins.get("GCLK"), below))
    if not any(value.startswith("clock tree") for value in part.values()):
        raise SystemExit("power_parts: no clock tree found from link_clk or rx_clk")

    # Registers, gates and memories are endpoints; logic takes the nearest one it feeds
    pending = deque()
    for name, (cell, pins) in cells.items():
        if name in part and part[name] != "clock gate cells":
            continue
        if SEQUENTIAL.match(cell):
            group = register_group(name)
        elif GATE.match(cell):
            group = "clock gate enables"
        elif cell in macros:
            group = "memory inputs"
        else:
            continue
        part.setdefault(name, group)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin not in ("CLK", "clk"):
                pending.append((net, group))
    while pending:
        net, group = pending.popleft()
        driver = drivers.get(net)
        if driver is None or driver in part:
            continue
        part[driver] = group
        for pin, source in cells[driver][1].items():
            if pin not in OUTPUT_PINS:
                pending.append((source, group))
    for name, (cell, _) in cells.items():
        part.setdefault(name, "outputs and unconnected logic")
    return part


def read_powers(path):
    powers = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            powers[unescape(row["instance"])] = (row["cell"], float(row["total_w"]))
    if not powers:
        raise SystemExit(f"power_parts: {path} is empty")
    return powers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="folder with cells.idle.tsv and cells.load.tsv")
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("-o", "--output", required=True, help="table of parts, tab-separated")
    args = parser.parse_args()

    cells = read_quad(args.quad_netlist)
    part = classify(cells, set(args.macros))
    sums = {window: defaultdict(float) for window in ("idle", "load")}
    totals = {window: defaultdict(float) for window in ("idle", "load")}
    missing = set()
    for window in ("idle", "load"):
        for instance, (cell, watts) in read_powers(Path(args.cells) / f"cells.{window}.tsv").items():
            if cell in args.macros:
                continue
            match = re.match(r"^(u_quad\d+)/(.*)$", instance)
            if not match:
                totals[window]["top"] += watts
                continue
            local = match.group(2)
            if local not in part:
                missing.add(local)
                continue
            sums[window][part[local]] += watts
            totals[window]["quads"] += watts
    if missing:
        raise SystemExit(f"power_parts: {len(missing)} quad cells not in the netlist, e.g. {sorted(missing)[:3]}")

    rows = sorted(sums["idle"], key=lambda key: -sums["idle"][key])
    with open(args.output, "w") as table:
        table.write("part\tquads_idle_mw\tquads_load_mw\n")
        for key in rows:
            table.write(f"{key}\t{1e3 * sums['idle'][key]:.3f}\t{1e3 * sums['load'][key]:.3f}\n")
        for key in ("quads", "top"):
            table.write(f"total {key}\t{1e3 * totals['idle'][key]:.3f}\t{1e3 * totals['load'][key]:.3f}\n")
    width = max(len(key) for key in rows) + 2
    print(f"{'part':<{width}} {'idle mW':>9} {'load mW':>9}")
    for key in rows:
        print(f"{key:<{width}} {1e3 * sums['idle'][key]:9.3f} {1e3 * sums['load'][key]:9.3f}")
    for key in ("quads", "top"):
        print(f"{'total ' + key:<{width}} {1e3 * totals['idle'][key]:9.3f} {1e3 * totals['load'][key]:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
