#!/usr/bin/env python3
"""Activity windows and the idle-to-load verdict for power_ratio.sh."""

import argparse
import csv
import re
import sys
from pathlib import Path

NET_LINE = re.compile(r"^\s*\((\S+?)((?:\s*\([A-Z][A-Z0-9]*\s+-?\d+\))+)\)\s*$")
FIELD = re.compile(r"\(([A-Z][A-Z0-9]*)\s+(-?\d+)\)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPECIAL = re.compile(r"([\[\]])")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_")


class Failure(Exception):
    pass


def read_saif(path):
    """Duration and the fields of every net, keyed by its instance path and name."""
    duration = None
    nets = {}
    path_stack = []
    in_net = False
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                path_stack.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif path_stack:
                    path_stack.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed line: {text[:80]}")
                fields = {key: int(value) for key, value in FIELD.findall(match.group(2))}
                nets[(tuple(path_stack), unescape(match.group(1)))] = fields
            elif text.startswith("(") and not text.startswith(("(SAIF", "(DIRECTION", "(PROGRAM", "(DIVIDER",
                                                                  "(TIMESCALE", "(DESIGN", "(DATE", "(VENDOR",
                                                                  "(VERSION")):
                raise Failure(f"{path}:{number}: unparsed line: {text[:80]}")
    if duration is None:
        raise Failure(f"{path}: no DURATION")
    if path_stack or in_net:
        raise Failure(f"{path}: ends inside an instance")
    return duration, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def netlist_modules(paths):
    """Each module's instances, with their masters and pin connections."""
    modules = {}
    current = None
    statement = ""
    header = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    current = line.split()[1].split("(")[0]
                    modules[current] = []
                    statement = ""
                    continue
                if line.startswith("endmodule"):
                    current = None
                    continue
                if current is None:
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                match = header.match(text)
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    continue
                pins = {}
                for pin, net in connection.findall(match.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    elif net:
                        pins[pin] = net.lstrip("\\").strip()
                modules[current].append((match.group(2).lstrip("\\"), match.group(1), pins))
    return modules


def window(args):
    start, before = read_saif(args.start)
    end, after = read_saif(args.end)
    if end <= start:
        raise Failure(f"{args.end} ends at {end}, not after {args.start} at {start}")
    duration = end - start
    scope = tuple(args.scope.split("."))

    def activity(key):
        fields = after.get(key)
        old = before.get(key)
        if fields is None or old is None:
            return None
        delta = {field: fields[field] - old.get(field, 0) for field in fields}
        if any(value < 0 for value in delta.values()):
            raise Failure(f"{'.'.join(key[0])}.{key[1]} goes back between the two runs")
        return delta

    # The simulator traces nets only, so each cell pin takes its net's activity.
    # It writes one name for nets of the same value, such as the two ends of a
    # buffer or a net and the quad port that it meets, so a net missing from
    # the file takes the activity of the net that it equals.
    modules = netlist_modules(args.netlists)
    equal = {}
    for module, instances in modules.items():
        for instance, master, connections in instances:
            if BUFFER.match(master) and "A" in connections and "Y" in connections:
                equal.setdefault(module, {}).setdefault(connections["Y"], []).append(("", connections["A"]))
            if master in modules:
                for pin, net in connections.items():
                    equal.setdefault(module, {}).setdefault(net, []).append((instance, pin))
                    equal.setdefault(master, {}).setdefault(pin, []).append(("..", net))

    def traced(path, module, net, seen=()):
        delta = activity((path, net))
        if delta is not None or (path, net) in seen:
            return delta
        for where, name in equal.get(module, {}).get(net, []):
            if where == "..":
                if len(path) <= len(scope) or not parents.get(path):
                    continue
                found = traced(path[:-1], parents[path], name, seen + ((path, net),))
            elif where:
                found = traced(path + (where,), child_module[(module, where)], name, seen + ((path, net),))
            else:
                found = traced(path, module, name, seen + ((path, net),))
            if found is not None:
                return found
        return None

    child_module = {(module, instance): master for module, instances in modules.items()
                    for instance, master, _ in instances if master in modules}
    parents = {}
    places = []
    for entry in args.place:
        path, _, module = entry.partition("=")
        if module not in modules:
            raise Failure(f"no module {module} in {' '.join(args.netlists)}")
        places.append((tuple(path.split(".")), module))
    tree = {}
    missing = []
    pins = 0
    while places:
        path, module = places.pop()
        own = [(name, activity((path, name))) for (where, name) in after if where == path]
        tree[path] = [(name, delta) for name, delta in own if delta is not None]
        for instance, master, connections in modules[module]:
            if master in modules:
                places.append((path + (instance,), master))
                parents[path + (instance,)] = module
                continue
            entries = []
            for pin, net in connections.items():
                delta = traced(path, module, net)
                if delta is None:
                    missing.append(f"{'.'.join(path)}.{net}")
                    continue
                entries.append((pin, delta))
                pins += 1
            tree[path + (instance,)] = entries
    if not pins:
        raise Failure(f"no cell pin under {args.scope}")
    # A few nets that logic optimization merged into others are left to the
    # power tool's default activity.
    if missing:
        share = 100.0 * len(missing) / (pins + len(missing))
        print(f"power_ratio: {len(missing)} cell pins ({share:.3f}%) sit on nets without activity, "
              f"{', '.join(sorted(set(missing))[:3])} among them")
        if share > args.missing_pct:
            raise Failure(f"over {args.missing_pct}% of the cell pins have no activity")

    # Nested instances as the reader wants them. It takes brackets escaped and
    # other characters of escaped names as they are.
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_ratio.py")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})"]
    open_path = ()
    for path in sorted(tree):
        if path[:len(scope)] != scope:
            raise Failure(f"{'.'.join(path)} lies outside {args.scope}")
        common = 0
        while common < min(len(open_path), len(path)) and open_path[common] == path[common]:
            common += 1
        lines.extend(")" for _ in range(len(open_path) - common))
        for depth in range(common, len(path)):
            lines.append(f"(INSTANCE {escape(path[depth])}")
        open_path = path
        lines.append("(NET")
        for name, delta in tree[path]:
            values = " ".join(f"({field} {value})" for field, value in delta.items())
            lines.append(f"({escape(name)} {values})")
        lines.append(")")
    lines.extend(")" for _ in open_path)
    lines.append(")")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"power_ratio: {pins} cell pins over {duration / 1000:.0f} ns in {args.output}")


def netlist_cells(paths):
    """Each module's instances and their masters, from structural Verilog."""
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    current = line.split()[1].split("(")[0]
                    modules[current] = []
                elif line.startswith("endmodule"):
                    current = None
                elif current:
                    match = instance.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                        modules[current].append((match.group(2).lstrip("\\"), match.group(1)))
    return modules


def read_table(path):
    if not path.exists():
        raise Failure(f"missing {path}")
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def judge(args):
    out = Path(args.out)
    rows = read_table(out / "power.tsv")
    if not rows:
        raise Failure(f"{out / 'power.tsv'} is empty")
    windows = {}
    for line in (out / "windows.txt").read_text().split("\n"):
        if line.strip():
            name, test, start, end = line.split()
            windows[name] = (test, int(start), int(end))

    power = {}
    for row in rows:
        key = (row["window"], row["level"])
        if float(row["annotated_pct"]) < args.annotated_pct:
            raise Failure(f"{row['level']}: only {row['annotated_pct']}% of pins annotated in the "
                          f"{row['window']} window (at least {args.annotated_pct}%)")
        power[key] = float(row["standard_cells_w"])
    levels = sorted({level for _, level in power}, key=lambda name: (name == "top", name))
    totals = {"idle": 0.0, "load": 0.0, "idle_after": 0.0}
    for name in totals:
        if name not in windows:
            raise Failure(f"windows.txt has no {name} window")
    table = []
    for level in levels:
        for name in totals:
            if (name, level) not in power:
                raise Failure(f"no {name} power for {level} in power.tsv")
            totals[name] += power[(name, level)]
        table.append((level, power[("idle", level)], power[("load", level)], power[("idle_after", level)]))

    print("power_ratio: standard-cell power at the typical corner, macros left out")
    for name, (test, start, end) in sorted(windows.items()):
        print(f"  {name} window: test={test}, {start} to {end} ns")
    print(f"  {'level':<10} {'idle mW':>9} {'load mW':>9} {'idle/load':>9} {'after mW':>9} {'after/load':>10}")
    for level, idle, load, after in table:
        print(f"  {level:<10} {idle * 1e3:9.3f} {load * 1e3:9.3f} {100 * idle / load:8.1f}% "
              f"{after * 1e3:9.3f} {100 * after / load:9.1f}%")
    ratio = 100 * totals["idle"] / totals["load"]
    after_ratio = 100 * totals["idle_after"] / totals["load"]
    print(f"  {'sum':<10} {totals['idle'] * 1e3:9.3f} {totals['load'] * 1e3:9.3f} {ratio:8.1f}% "
          f"{totals['idle_after'] * 1e3:9.3f} {after_ratio:9.1f}%")
    print(f"power_ratio: idle after traffic at {after_ratio:.1f}% of full load, for information")
    leakage = {name: sum(float(row["leakage_w"]) for row in rows if row["window"] == name) for name in totals}
    print(f"  leakage in these figures: {leakage['idle'] * 1e3:.3f} mW idle, {leakage['load'] * 1e3:.3f} mW load")

    # Flops whose clock pin toggles in the idle window
    _, idle_nets = read_saif(out / "idle.saif")
    modules = netlist_cells(args.netlists)
    scope = ("power_ratio_top", "bench", "dut")
    places = []
    if "fsb_link" in modules:
        places.append(("top", scope, "fsb_link"))
        quads = [name for name, master in modules["fsb_link"] if master == "fsb_quad"]
    else:
        quads = [f"u_quad{number}" for number in range(8)]
    places.extend(("quads", scope + (quad,), "fsb_quad") for quad in quads)
    flops = {}
    for level, path, module in places:
        for name, master in modules.get(module, []):
            if not FLOP.match(master):
                continue
            clock = idle_nets.get((path + (name,), "CLK"))
            if clock is None:
                raise Failure(f"no activity for {'/'.join(path + (name,))}/CLK in the idle window")
            counts = flops.setdefault(level, [0, 0])
            counts[0 if clock.get("TC", 0) > 0 else 1] += 1
    print("  flops at idle:")
    print(f"  {'level':<10} {'clocked':>9} {'not':>9} {'clocked':>9}")
    for level, (clocked, still) in flops.items():
        print(f"  {level:<10} {clocked:9d} {still:9d} {100 * clocked / (clocked + still):8.1f}%")
    with open(out / "flops.tsv", "w") as table_file:
        table_file.write("level\tclocked\tnot_clocked\n")
        for level, (clocked, still) in flops.items():
            table_file.write(f"{level}\t{clocked}\t{still}\n")

    print((out / "source.txt").read_text().strip())
    if not args.top_routed:
        print(f"power_ratio: FAIL: the top is not routed; the quads alone idle at {ratio:.1f}% of load "
              f"(at most {args.limit_pct}% for the whole)")
        return 1
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"power_ratio: {verdict}: idle at {ratio:.1f}% of full load (at most {args.limit_pct}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    part = commands.add_parser("window", help="activity between the ends of two runs")
    part.add_argument("start")
    part.add_argument("end")
    part.add_argument("--scope", required=True, help="instance path of the design, dot-separated")
    part.add_argument("--netlists", nargs="+", required=True)
    part.add_argument("--place", action="append", required=True, metavar="PATH=MODULE",
                      help="a netlist module and the instance path where it stands")
    part.add_argument("--missing-pct", type=float, default=0.1,
                      help="share of cell pins that may lack activity")
    part.add_argument("-o", "--output", required=True)
    part = commands.add_parser("judge", help="the ratio against its limit")
    part.add_argument("out")
    part.add_argument("--limit-pct", type=float, required=True)
    part.add_argument("--annotated-pct", type=float, default=99.0)
    part.add_argument("--top-routed", type=int, choices=(0, 1), required=True)
    part.add_argument("--netlists", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return window(args) or 0 if args.command == "window" else judge(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"power_ratio: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
