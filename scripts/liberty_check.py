#!/usr/bin/env python3
"""Sample arcs of a block's Liberty view and compare them with the block's own timing."""

import argparse
import re
import sys

GROUPS = {
    "phy": re.compile(r"^phy_"),
    "top": re.compile(r"^(tx_|rx_|train_)"),
    "scan": re.compile(r"^scan_"),
}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
}


class LibertyError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(tokens):
    """Groups, simple attributes (name : value ;) and complex ones (name(args);)."""
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced '}'")
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            if end >= len(tokens):
                raise LibertyError(f"unterminated '(' after {name}")
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                position = end + 2 if after == ";" else end + 1
        else:
            raise LibertyError(f"unparsed token {name!r} followed by {following!r}")
    if len(stack) != 1:
        raise LibertyError("unterminated group at the end of the file")
    return root


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(value) for value in arg.split(","))
    return values


def read_liberty(path):
    with open(path) as file:
        root = parse(tokenize(file.read()))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library, found {len(libraries)}")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        indices = [numbers(template.complex.get(f"index_{n}", [[]])[0]) for n in (1, 2)]
        templates[template.args[0]] = list(zip(variables, indices))
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for pin in cells[0].find("pin") + [p for bus in cells[0].find("bus") for p in bus.find("pin")]:
        pins[pin.args[0]] = pin
    return templates, pins


def table_axes(table, templates):
    """{variable: index list} of a table, the table's own indices before its template's."""
    template = table.args[0] if table.args else "scalar"
    if template == "scalar":
        return {}
    if template not in templates:
        raise LibertyError(f"table refers to unknown template {template}")
    axes = {}
    for number, (variable, index) in enumerate(templates[template], start=1):
        own = table.complex.get(f"index_{number}")
        if own:
            index = numbers(own[0])
        if variable:
            axes[variable] = (number, index)
    return axes


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def spread(items, count):
    """Up to count items, evenly spaced and always the first and last."""
    if len(items) <= count:
        return items
    step = (len(items) - 1) / (count - 1)
    return [items[round(n * step)] for n in range(count)]


def plan(liberty, per_group):
    templates, pins = read_liberty(liberty)
    samples = []
    for group, pattern in GROUPS.items():
        for direction in ("input", "output"):
            names = sorted((name for name, pin in pins.items()
                            if pattern.match(name) and pin.attributes.get("direction") == direction
                            and any(timing.attributes.get("timing_type") in CHECKS or
                                    timing.attributes.get("timing_type") == "rising_edge"
                                    for timing in pin.find("timing"))), key=natural)
            if not names:
                raise LibertyError(f"{liberty}: no {direction} of group {group} has a timing arc")
            for name in spread(names, per_group):
                samples.extend(arcs(group, name, pins[name], templates))
    return samples


def arcs(group, name, pin, templates):
    """Three points of every delay and check table of a pin: both ends and the middle.

    Delays are taken at the block's own load only. OpenSTA leaves an output
    port's pin load out of a net with parasitics until the load is larger than
    the net's own capacitance, so it cannot time a load beyond the pin."""
    found = []
    own_cap = float(pin.attributes.get("capacitance", "0"))
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type")
        if kind in CHECKS:
            kind = CHECKS[kind]
        elif kind == "rising_edge":
            kind = "early" if "sdf_cond" in timing.attributes else "late"
        else:
            continue
        clock = timing.attributes.get("related_pin")
        for table in timing.children:
            if table.kind not in TABLES:
                continue
            axes = table_axes(table, templates)
            values = numbers(table.complex.get("values", [[]])[0])
            if kind in ("setup", "hold"):
                clock_axis = axes.get("related_pin_transition")
                other_axis = axes.get("constrained_pin_transition")
            else:
                clock_axis = axes.get("input_net_transition")
                other_axis = axes.get("total_output_net_capacitance")
            if not clock_axis or not other_axis:
                raise LibertyError(f"{name}: {kind} table {table.kind} lacks an expected axis ({axes})")
            size = {clock_axis[0]: len(clock_axis[1]), other_axis[0]: len(other_axis[1])}
            if len(values) != size[1] * size[2]:
                raise LibertyError(f"{name}: {kind} table {table.kind} has {len(values)} values")
            for fraction in (0.0, 0.5, 1.0):
                i = round(fraction * (len(clock_axis[1]) - 1))
                j = round(fraction * (len(other_axis[1]) - 1)) if kind in ("setup", "hold") else 0
                position = {clock_axis[0]: i, other_axis[0]: j}
                value = values[position[1] * size[2] + position[2]]
                other = other_axis[1][j]
                if kind in ("early", "late"):
                    other = max(other - own_cap, 0.0)
                found.append((group, kind, name, clock, TABLES[table.kind],
                               clock_axis[1][i], other, value))
    return found


def compare(plan_path, measured_path, corner, tolerance_pct, tolerance_ps):
    with open(plan_path) as file:
        wanted = [line.split() for line in file if line.strip()]
    measured = {}
    with open(measured_path) as file:
        for line in file:
            if not line.startswith("liberty_check: "):
                continue
            fields = line.split()
            if fields[1] == "measured" and len(fields) == 9:
                measured[tuple(fields[2:8])] = float(fields[8])
            elif fields[1] not in ("done", "error"):
                raise LibertyError(f"unparsed line in {measured_path}: {line.strip()}")
    failures = []
    worst = None
    count = {}
    for fields in wanted:
        group, kind, name, clock, edge, clock_slew, other, value = fields
        key = (kind, name, clock, edge, clock_slew, other)
        if key not in measured:
            failures.append(f"{corner}: {kind} {name} {edge} ({clock_slew} ps, {other}) was not measured")
            continue
        ours = measured[key]
        difference = float(value) - ours
        allowed = max(tolerance_ps, tolerance_pct / 100 * abs(ours))
        count[group] = count.get(group, 0) + 1
        row = (abs(difference), difference, kind, name, edge, clock_slew, other, float(value), ours)
        if worst is None or row[0] > worst[0]:
            worst = row
        if abs(difference) > allowed:
            failures.append(f"{corner}: {kind} {name} {edge} at clock slew {clock_slew} ps and "
                            f"{'load' if kind in ('early', 'late') else 'slew'} {other}: "
                            f"Liberty {float(value):.2f} ps, block {ours:.2f} ps, "
                            f"{difference:+.2f} ps over the allowed {allowed:.2f} ps")
    return wanted, count, worst, failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_plan = commands.add_parser("plan")
    make_plan.add_argument("liberty")
    make_plan.add_argument("--per-group", type=int, default=4)
    check = commands.add_parser("compare")
    check.add_argument("plan")
    check.add_argument("measured")
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance-pct", type=float, default=1.0)
    check.add_argument("--tolerance-ps", type=float, default=0.5)
    arguments = parser.parse_args()

    try:
        if arguments.command == "plan":
            for sample in plan(arguments.liberty, arguments.per_group):
                print(" ".join(str(field) for field in sample))
            return 0
        wanted, count, worst, failures = compare(arguments.plan, arguments.measured, arguments.corner,
                                                 arguments.tolerance_pct, arguments.tolerance_ps)
    except (LibertyError, OSError, ValueError) as error:
        print(f"liberty_check: FAIL: {error}")
        return 1

    for failure in failures:
        print(f"liberty_check: mismatch {failure}")
    if worst is None:
        print(f"liberty_check: {arguments.corner}: nothing was compared")
        return 1
    _, difference, kind, name, edge, clock_slew, other, value, ours = worst
    groups = ", ".join(f"{group} {number}" for group, number in sorted(count.items()))
    print(f"liberty_check: {arguments.corner}: {len(wanted)} values ({groups}), worst {difference:+.3f} ps "
          f"({kind} {name} {edge}, clock slew {clock_slew}, {other}: Liberty {value:.2f}, block {ours:.3f})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
