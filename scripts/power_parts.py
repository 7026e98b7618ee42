#!/usr/bin/env python3
"""Power of the quads and the top by part in each window, from the cell powers that power_parts.tcl writes."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

STATEMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
NET = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?)$")
CONSTANT = re.compile(r"^\d*'[bdhBDH][0-9a-fA-FxXzZ_]+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)[A-Za-z0-9]*_ASAP7_75t_")
GATE = re.compile(r"^ICG")
QUAD_INSTANCE = re.compile(r"^(u_quad\d+)/(.*)$")
WINDOW_LABELS = {"idle_after": "idle after traffic"}

# Quad register groups by the quad-local register name, first match wins
QUAD_GROUPS = [
    (r"^u_rx_fifo\.rx_word", "FIFO input register"),
    (r"^u_rx_fifo\.g_entry", "FIFO entries"),
    (r"^u_rx_fifo\.", "FIFO pointers and synchronizers"),
    (r"^g_lane\[\d\]\.u_deskew\.g_slot", "deskew window slots"),
    (r"^g_lane\[\d\]\.u_deskew\.(current|previous|aligned)", "deskew current, previous, aligned"),
    (r"^(g_lane\[\d\]\.u_deskew\.(select_index|write_slot)|window_slot)", "deskew word index and write counter"),
    (r"^g_lane\[\d\]\.u_deskew\.zero_run", "quiet-lane counters"),
    (r"^(g_lane\[\d\]\.u_deskew\.(lag|select_bit)|g_lane\[\d\]\.u_train\.|u_train\.)", "training"),
    (r"^u_rx_crc\.copy", "receive CRC beat copies"),
    (r"^u_rx_crc\.", "receive CRC"),
    (r"^u_framer\.(beat0_payload|beat1_payload)", "receive share payload"),
    (r"^u_framer\.", "framing, header and CRC bits"),
    (r"^u_tx\.(output_middle|output_edge|output_sent|phy_tx_data)", "phy_tx_data register"),
    (r"^u_tx\.(edge_bits|edge_bits_late)", "transmit edge bits"),
    (r"^u_tx\.(middle_bits|middle_bits_late)", "transmit middle bits"),
    (r"^u_tx\.", "transmit control and replay index"),
    (r"^u_rx_stripe\.", "receive stripe registers"),
]

# Quad clock branches by the gate's name, in both the branch-gated and the earlier RTL
QUAD_BRANCHES = [
    (r"^u_replay_branch_gate|^u_tx\.u_(replay|index)_gate", "replay"),
    (r"^u_receive_branch_gate|^u_rx_stripe\.", "receive stripe"),
    (r"^u_wide_branch_gate|^u_framer\.u_beat|^u_tx\.u_(middle|middle_late|output)_gate", "wide registers"),
    (r"^u_training_branch_gate|^u_train\.|^u_tx\.u_train", "training"),
    (r"^g_lane\[\d\]\.u_deskew\.", "lane paths"),
    (r"^u_rx_fifo\.g_lane\[\d\]\.u_input_gate", "input register"),
    (r"^u_rx_fifo\.", "FIFO entries"),
    (r"^u_rx_crc\.", "receive CRC copies"),
]

# Top register groups by the register name, first match wins
RX_COLUMN = r"^u_rx\.g_column\[\d+\]\.u_column\."
TX_COLUMN = r"^u_tx\.g_column\[\d+\]\.u_column\."
TOP_GROUPS = [
    (RX_COLUMN + r"crc_positioned\[", "receive column CRC positioned"),
    (RX_COLUMN + r"(header|crc_bits)\[", "receive column header and CRC bits"),
    (RX_COLUMN + r"flit_(valid|payload)\b", "receive column share flags"),
    (RX_COLUMN + r"(input|hold)_payload\[", "receive column input and hold payload"),
    (RX_COLUMN + r"g_class\[", "receive column class egress"),
    (r"^u_rx\.g_column\[", "other receive column registers"),
    (TX_COLUMN + r"edge_bits\[", "transmit column edge bits"),
    (TX_COLUMN + r"middle_bits\[", "transmit column middle bits"),
    (TX_COLUMN + r"[a-e]_(data_)?held\[", "transmit column ingress holds"),
    (TX_COLUMN + r"packed_(cmd|data)\[", "transmit column packed command and data"),
    (r"^u_tx\.g_column\[", "other transmit column registers"),
    (r"^u_tx\.u_crc\.", "transmit CRC"),
    (r"^u_tx\.u_header\.", "transmit header"),
    (r"^u_tx\.u_credit\.", "transmit credit"),
    (r"^u_tx\.u_replay\.", "transmit replay"),
    (r"^u_tx\.u_launch\.", "transmit launch"),
    (r"^u_tx\.u_(arbiter|ingress)\.", "transmit arbiter and ingress"),
    (r"^u_tx\.", "other transmit"),
    (r"^u_rx\.u_store\.g_queue\[", "receive store queues"),
    (r"^u_rx\.u_store\.u_entry_table\.", "receive store entry table"),
    (r"^u_rx\.u_store\.", "receive store control"),
    (r"^u_rx\.u_link\.", "receive link"),
    (r"^u_rx\.u_check\.", "receive check"),
    (r"^u_rx\.u_(egress_control|free_list)\.", "receive egress control and free list"),
    (r"^u_rx\.", "other receive"),
    (r"^u_train\.", "training"),
    (r"^(link_reset_n|quad_reset_n\[|u_link_reset_sync\.|u_apb_reset_sync\.)", "resets and reset synchronizers"),
    (r"^u_apb\.", "APB"),
]

# Top clock branches by the outermost gate's name
TOP_BRANCHES = [
    (RX_COLUMN + r"(u_egress_icg|g_class\[)", "receive class egress"),
    (r"^u_rx\.g_column\[", "receive column"),
    (r"^u_tx\.g_column\[", "transmit column"),
    (r"^u_rx\.u_store\.", "receive store"),
    (r"^u_rx\.", "other receive"),
    (r"^u_tx\.", "other transmit"),
    (r"^u_train\.", "training"),
    (r"^u_apb\.", "APB"),
]

LEVELS = {
    "fsb_quad": {
        "groups": QUAD_GROUPS,
        "branches": QUAD_BRANCHES,
        "clocks": {"link_clk": "link_clk", "rx_clk": "rx_clk"},
    },
    "fsb_link": {
        "groups": TOP_GROUPS,
        "branches": TOP_BRANCHES,
        "clocks": {"link_clk": "link_clk", "apb_clk": "apb_clk", **{f"rx_clk_{lane}": "rx_clk" for lane in range(8)}},
    },
}


def fail(message):
    raise SystemExit(f"power_parts: {message}")


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def first_match(rules, name, default):
    for pattern, label in rules:
        if re.search(pattern, name):
            return label
    return default


def read_module(path, module):
    """Ports of a module and its cells: name to (cell, [(pin, net)])."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {path}")
    header_end = text.find(";", start.end())
    end = text.find("endmodule", header_end)
    if header_end < 0 or end < 0:
        fail(f"module {module} in {path} has no end")

    ports = set()
    cells = {}
    for statement in text[header_end + 1:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            ports.add(unescape(statement.split()[-1]))
            continue
        if keyword in ("wire", "assign"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"cannot parse in {module} of {path}: {statement[:120]}")
        cell, name, pins = match.groups()
        if PIN.sub("", pins).replace(",", "").strip():
            fail(f"cannot parse the pins of {name} in {module} of {path}")
        connections = []
        for pin, value in PIN.findall(pins):
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            for net in value.split(","):
                net = net.strip()
                if not net or CONSTANT.match(net):
                    continue
                if not NET.match(net):
                    fail(f"cannot parse net {net!r} on {name}.{pin} in {module} of {path}")
                connections.append((pin, unescape(net)))
        name = unescape(name)
        if name in cells:
            fail(f"{name} appears twice in {module} of {path}")
        cells[name] = (cell, connections)
    if not cells:
        fail(f"no cells parsed in {module} of {path}")
    return ports, cells


def classify(module, ports, cells, endpoints):
    """Part of every cell of a module. Endpoints map a cell type, macro or block, to its part."""
    rules = LEVELS[module]
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, connections) in cells.items():
        for pin, net in connections:
            if pin in OUTPUT_PINS and cell not in endpoints:
                if net in drivers:
                    fail(f"{module}: net {net} is driven by both {drivers[net]} and {name}")
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    # Every load has a driver, a port or a macro or block on its net
    endpoint_nets = {net for cell, connections in cells.values() if cell in endpoints for _, net in connections}
    for net, loads in sinks.items():
        if net not in drivers and net not in endpoint_nets and re.sub(r"\[\d+\]$", "", net) not in ports:
            fail(f"{module}: net {net} has no driver but drives {loads[0][0]}")

    # Clock trees: each buffer takes the branch of the outermost gate above it
    part = {}
    for root, clock in rules["clocks"].items():
        if root not in sinks:
            fail(f"{module}: clock port {root} has no loads")
        pending = deque([(root, f"{clock} above the gates")])
        while pending:
            net, label = pending.popleft()
            for name, pin in sinks.get(net, []):
                cell, connections = cells[name]
                outputs = dict(connections)
                if TREE_CELL.match(cell) and pin == "A" and name not in part:
                    part[name] = f"clock tree: {label}"
                    pending.append((outputs.get("Y"), label))
                elif GATE.match(cell) and pin == "CLK" and name not in part:
                    part[name] = "clock gate cells"
                    below = label
                    if "above the gates" in label:
                        below = f"under {first_match(rules['branches'], name, 'other gates')} gates"
                    pending.append((outputs.get("GCLK"), below))
    if not any(value.startswith("clock tree") for value in part.values()):
        fail(f"{module}: no clock tree found from {', '.join(rules['clocks'])}")

    # Every register and gate is clocked from the trees
    for name, (cell, connections) in cells.items():
        if not (SEQUENTIAL.match(cell) or GATE.match(cell)):
            continue
        for pin, net in connections:
            if pin in CLOCK_PINS and net not in rules["clocks"] and drivers.get(net) not in part:
                fail(f"{module}: the clock of {name} comes from {drivers.get(net, net)}, not from the clock trees")

    # Logic takes the nearest register, gate, macro or block it feeds
    pending = deque()
    for name, (cell, connections) in cells.items():
        if name in part and part[name] != "clock gate cells":
            continue
        if SEQUENTIAL.match(cell):
            group = first_match(rules["groups"], name, "other registers")
        elif GATE.match(cell):
            group = "clock gate enables"
        elif cell in endpoints:
            group = endpoints[cell]
        else:
            continue
        part.setdefault(name, group)
        for pin, net in connections:
            if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                pending.append((net, group))
    while pending:
        net, group = pending.popleft()
        driver = drivers.get(net)
        if driver is None or driver in part:
            continue
        part[driver] = group
        for pin, source in cells[driver][1]:
            if pin not in OUTPUT_PINS:
                pending.append((source, group))
    for name in cells:
        part.setdefault(name, "outputs and unconnected logic")
    return part


def read_powers(path):
    """Cell type and total power of every leaf cell."""
    if not path.is_file():
        fail(f"{path} is missing")
    powers = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
            fail(f"{path} has no instance, cell and total_w columns")
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                fail(f"{path} line {number} has {len(row)} fields, not {len(reader.fieldnames)}")
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"{path} line {number}: total_w {row['total_w']!r} is not a number")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{path} line {number}: total_w is {watts}")
            name = unescape(row["instance"])
            if name in powers:
                fail(f"{path} line {number}: {name} appears twice")
            powers[name] = (row["cell"], watts)
    if not powers:
        fail(f"{path} is empty")
    return powers


def totals_of(totals, owner, windows):
    return {window: totals[window][owner] for window in windows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="folder with cells.WINDOW.tsv of each window")
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("-o", "--output", required=True, help="table of parts, tab-separated")
    args = parser.parse_args()
    macros = set(args.macros)
    Path(args.output).unlink(missing_ok=True)

    # Parts of each level
    quad_ports, quad_cells = read_module(args.quad_netlist, "fsb_quad")
    quad_part = classify("fsb_quad", quad_ports, quad_cells, {macro: "memory inputs" for macro in macros})
    top_ports, top_cells = read_module(args.top_netlist, "fsb_link")
    top_part = classify("fsb_link", top_ports, top_cells,
                        {"fsb_quad": "quad inputs", **{macro: "memory inputs" for macro in macros}})
    quads = sorted((name for name, (cell, _) in top_cells.items() if cell == "fsb_quad"),
                   key=lambda name: int(re.sub(r"\D", "", name) or -1))
    if not quads or not all(re.match(r"^u_quad\d+$", name) for name in quads):
        fail(f"the top's quad instances are {quads}, not u_quad0 and on")
    expected = {quad: set(quad_cells) for quad in quads}
    expected["top"] = {name for name, (cell, _) in top_cells.items() if cell != "fsb_quad"}
    netlists = {quad: quad_cells for quad in quads}
    netlists["top"] = top_cells

    # Cell powers booked to parts, and each level's total from every row
    sums = defaultdict(lambda: defaultdict(float))
    totals = defaultdict(lambda: defaultdict(float))
    for window in args.windows:
        powers = read_powers(Path(args.cells) / f"cells.{window}.tsv")
        seen = defaultdict(set)
        missing = []
        for instance, (cell, watts) in powers.items():
            match = QUAD_INSTANCE.match(instance)
            if match:
                owner, local = match.groups()
            elif "/" in instance:
                fail(f"{window}: {instance} is in no level")
            else:
                owner, local = "top", instance
            if owner not in netlists:
                fail(f"{window}: {instance} is in {owner}, which the top does not instantiate")
            if local not in netlists[owner]:
                missing.append(instance)
                continue
            listed = netlists[owner][local][0]
            if listed != cell:
                fail(f"{window}: {instance} is {cell} in the cell powers but {listed} in the netlist")
            seen[owner].add(local)
            if cell in macros:
                continue
            level, part = ("quads", quad_part[local]) if owner != "top" else ("top", top_part[local])
            totals[window][owner] += watts
            if owner != level:
                totals[window][level] += watts
            totals[window]["all"] += watts
            sums[(level, part)][window] += watts
        if missing:
            fail(f"{window}: {len(missing)} cells are not in the netlists, e.g. {', '.join(sorted(missing)[:3])}")
        for owner, names in expected.items():
            if seen[owner] != names:
                absent = sorted(names - seen[owner])
                fail(f"{window}: {len(absent)} cells of {owner} have no power, e.g. {', '.join(absent[:3])}")

        # Parts and quads add up to the totals
        for level in ("quads", "top"):
            booked = sum(watts[window] for (owner, _), watts in sums.items() if owner == level)
            if abs(booked - totals[window][level]) > 1e-9:
                fail(f"{window}: parts of {level} add up to {booked:.9e} W, not {totals[window][level]:.9e} W")
        by_quad = sum(totals[window][quad] for quad in quads)
        if abs(by_quad - totals[window]["quads"]) > 1e-9:
            fail(f"{window}: the quads add up to {by_quad:.9e} W, not {totals[window]['quads']:.9e} W")

    # Rows in mW, parts by idle power
    rows = []
    for level in ("quads", "top"):
        parts = sorted((part for owner, part in sums if owner == level),
                       key=lambda part: -sums[(level, part)][args.windows[0]])
        rows += [(level, part, sums[(level, part)]) for part in parts]
        rows.append((level, "total", totals_of(totals, level, args.windows)))
        if level == "quads":
            rows += [(quad, "total", totals_of(totals, quad, args.windows)) for quad in quads]
    rows.append(("all", "total", totals_of(totals, "all", args.windows)))

    with open(args.output, "w") as table:
        table.write("\t".join(["level", "part"] + [f"{window}_mw" for window in args.windows]) + "\n")
        for level, part, watts in rows:
            table.write("\t".join([level, part] + [f"{1e3 * watts[window]:.3f}" for window in args.windows]) + "\n")
    labels = [WINDOW_LABELS.get(window, window) for window in args.windows]
    widths = [max(len(label), 9) for label in labels]
    part_width = max(len(part) for _, part, _ in rows)
    headings = " ".join(f"{label:>{width}}" for label, width in zip(labels, widths))
    print(f"{'level':<8} {'part':<{part_width}}  {headings}")
    print(f"{'':<8} {'':<{part_width}}  " + " ".join(f"{'mW':>{width}}" for width in widths))
    for level, part, watts in rows:
        figures = " ".join(f"{1e3 * watts[window]:{width}.3f}" for window, width in zip(args.windows, widths))
        print(f"{level:<8} {part:<{part_width}}  {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
