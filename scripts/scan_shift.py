#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate netlist: every chain, traced and shifted."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

KIT_MODELS = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v')
THRESHOLDS = ('R', 'L', 'SL')
CELL_OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
PATTERN_BITS = 256


class CheckError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]


def parse_expression(tokens, position, ranges):
    """Bits of an expression, most significant first"""
    token = tokens[position]
    if token == '{':
        bits = []
        position += 1
        while tokens[position] != '}':
            part, position = parse_expression(tokens, position, ranges)
            bits.extend(part)
            if tokens[position] == ',':
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base, digits = value[0].lower(), value[1:].replace('_', '')
        if base == 'b':
            text = digits.zfill(int(width))
        else:
            text = format(int(digits, 16 if base == 'h' else 10), f'0{width}b')
        return [f"1'b{c}" for c in text], position + 1
    name = token[1:] if token.startswith('\\') else token
    position += 1
    if tokens[position] == '[':
        first = int(tokens[position + 1])
        if tokens[position + 2] == ':':
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f'{name}[{i}]' for i in range(first, last + step, step)], position + 5
        return [f'{name}[{first}]'], position + 3
    return bits_of(name, ranges), position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r'//[^\n]*', '', text.read())
        tokens = TOKEN.findall(source)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == 'module':
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position += 2
                if tokens[position] == '(':
                    while tokens[position] != ')':
                        position += 1
                position += 2
            elif token == 'endmodule':
                module = None
                position += 1
            elif token in ('input', 'output', 'inout', 'wire'):
                position += 1
                span = None
                if tokens[position] == '[':
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        name = tokens[position].lstrip('\\')
                        if span:
                            module.ranges[name] = span
                        if token != 'wire':
                            module.ports.append(name)
                            module.direction[name] = token
                    position += 1
                position += 1
            elif token == 'assign':
                left, position = parse_expression(tokens, position + 1, module.ranges)
                right, position = parse_expression(tokens, position + 1, module.ranges)
                module.assigns.extend(zip(left, right))
                position += 1
            elif module is not None and tokens[position + 2] == '(':
                master, name = token, tokens[position + 1].lstrip('\\')
                position += 3
                pins = {}
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = tokens[position + 1].lstrip('\\')
                        position += 3
                        bits = []
                        if tokens[position] != ')':
                            bits, position = parse_expression(tokens, position, module.ranges)
                        pins[pin] = bits
                    position += 1
                instance_of = (master, name, pins)
                module.instances.append(instance_of)
                position += 2
            else:
                raise CheckError(f'{path}: cannot read the netlist at "{" ".join(tokens[position:position + 6])}"')
    return modules


# Chains

class Drivers:
    """Driver of every net bit of one module"""

    def __init__(self, module, modules):
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.driver = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    if child.direction.get(pin) != 'output':
                        continue
                    port_bits = bits_of(pin, child.ranges)
                    for port_bit, bit in zip(port_bits, bits):
                        self.driver[bit] = (master, name, port_bit, pins)
                elif pin in CELL_OUTPUTS and len(bits) == 1:
                    self.driver[bits[0]] = (master, name, pin, pins)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit


def trace_back(modules, module_name, out_bit, drivers_of):
    """Flops and inverters from an output port bit back to an input port bit"""
    module = modules[module_name]
    if module_name not in drivers_of:
        drivers_of[module_name] = Drivers(module, modules)
    drivers = drivers_of[module_name]
    flops = []
    inversions = 0
    bit = drivers.resolve(out_bit)
    visited = set()
    while True:
        if bit in visited:
            raise CheckError(f'{module_name}: the path from {out_bit} loops at {bit}')
        visited.add(bit)
        port = bit.split('[')[0]
        if module.direction.get(port) == 'input':
            return flops, inversions, bit
        if bit not in drivers.driver:
            raise CheckError(f'{module_name}: net {bit} on the path from {out_bit} has no driver')
        master, name, pin, pins = drivers.driver[bit]
        if master in modules:
            inner_flops, inner_inversions, inner_in = trace_back(modules, master, pin, drivers_of)
            flops.extend(f'{name}/{flop}' for flop in inner_flops)
            inversions += inner_inversions
            port_name = inner_in.split('[')[0]
            bits = dict(zip(bits_of(port_name, modules[master].ranges), pins.get(port_name, [])))
            if inner_in not in bits:
                raise CheckError(f'{module_name}: {name} has {inner_in} unconnected')
            bit = bits[inner_in]
        elif re.match(r'(BUF|HB)', master):
            bit = pins['A'][0]
        elif re.match(r'(CK)?INV', master):
            inversions += 1
            bit = pins['A'][0]
        elif master.startswith('SDF') and pin == 'QN':
            flops.append(name)
            inversions += 1
            bit = pins['SI'][0]
        else:
            raise CheckError(f'{module_name}: net {bit} on the path from {out_bit} is driven by '
                             f'{name} ({master}), not by a chain cell')
        bit = drivers.resolve(bit)


def scan_flops(modules, name):
    found = []
    for master, instance, pins in modules[name].instances:
        if master in modules:
            found.extend(f'{instance}/{flop}' for flop in scan_flops(modules, master))
        elif master.startswith('SDF'):
            found.append(instance)
    return found


def chains(modules, top):
    module = modules[top]
    if 'scan_out' not in module.ranges or 'scan_in' not in module.ranges:
        raise CheckError(f'{top} has no scan_in or scan_out bus')
    found = []
    drivers_of = {}
    for out_bit in reversed(bits_of('scan_out', module.ranges)):
        index = int(out_bit[len('scan_out['):-1])
        flops, inversions, in_bit = trace_back(modules, top, out_bit, drivers_of)
        if in_bit != f'scan_in[{index}]':
            raise CheckError(f'chain {index}: {out_bit} leads back to {in_bit}')
        if not flops:
            raise CheckError(f'chain {index} holds no flop')
        found.append({'index': index, 'length': len(flops), 'inverts': inversions % 2,
                      'first': flops[-1], 'last': flops[0], 'flops': flops})
    on_chains = [flop for chain in found for flop in chain['flops']]
    if len(on_chains) != len(set(on_chains)):
        raise CheckError('a scan flop is on two chains')
    outside = sorted(set(scan_flops(modules, top)) - set(on_chains))
    if outside:
        raise CheckError(f'{len(outside)} scan flops are on no chain, {outside[0]} the first')
    return found


# Simulation

def cell_models(platform, folder):
    """The kit's models, once under each threshold's cell names"""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for threshold in THRESHOLDS:
        for model in KIT_MODELS:
            with open(os.path.join(platform, 'verilog', 'stdcell', model)) as text:
                source = text.read()
            path = os.path.join(folder, model.replace('_RVT_', f'_{threshold}VT_'))
            with open(path, 'w') as out:
                out.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{threshold}', source))
            paths.append(path)
    return paths


def pattern(length, index, seed):
    walking_one = [1 if i % 17 == 0 else 0 for i in range(64)]
    walking_zero = [0 if i % 19 == 0 else 1 for i in range(64)]
    toggle = [(i // 2) % 2 for i in range(32)]
    draw = random.Random(seed * 1000 + index)
    bits = walking_one + walking_zero + toggle
    bits += [draw.randint(0, 1) for _ in range(length - len(bits))]
    return bits[:length]


def bench(module, found, clocks, held_high, seed):
    cycles = max(chain['length'] for chain in found) + PATTERN_BITS
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;', '  logic clock = 0;',
             '  always #5 clock = ~clock;',
             f"  logic [{len(bits_of('scan_in', module.ranges)) - 1}:0] scan_in = 'x;",
             f'  wire [{len(bits_of("scan_out", module.ranges)) - 1}:0] scan_out;',
             f'  localparam int CYCLES = {cycles};', '  int failures = 0;']
    for chain in found:
        bits = pattern(cycles, chain['index'], seed)
        text = ''.join(str(b) for b in reversed(bits))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain['index']} = {cycles}'b{text};")
    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f'.{port}(clock)')
        elif port in ('scan_in', 'scan_out'):
            connections.append(f'.{port}({port})')
        elif module.direction[port] == 'input':
            connections.append(f".{port}({'1' if port in held_high else '0'})")
    lines.append(f'  {module.name} dut (')
    lines.append(',\n'.join(f'    {c}' for c in connections))
    lines.append('  );')
    lines.append('  task automatic judge(int index, int length, bit inverts, bit [CYCLES-1:0] sent, '
                 'ref bit [CYCLES-1:0] seen_known, ref bit [CYCLES-1:0] seen_value);')
    lines.append('    int mismatches = 0, unknown = 0, first = -1, known = -1;')
    lines.append('    for (int j = CYCLES - 1; j >= 0; j--) if (seen_known[j]) known = j;')
    lines.append('    for (int j = length; j < CYCLES; j++) begin')
    lines.append('      if (!seen_known[j]) unknown++;')
    lines.append('      if (!seen_known[j] || seen_value[j] != (sent[j - length] ^ inverts)) begin')
    lines.append('        mismatches++;')
    lines.append('        if (first < 0) first = j;')
    lines.append('      end')
    lines.append('    end')
    lines.append('    $display("CHAIN %0d length %0d inverts %0d checked %0d mismatches %0d unknown %0d first %0d known %0d",'
                 ' index, length, inverts, CYCLES - length, mismatches, unknown, first, known);')
    lines.append('    if (mismatches || known != length) failures++;')
    lines.append('  endtask')
    for chain in found:
        lines.append(f"  bit [CYCLES-1:0] known_{chain['index']}, value_{chain['index']};")
    lines.append('  initial begin')
    lines.append('    @(negedge clock);')
    lines.append('    for (int j = 0; j < CYCLES; j++) begin')
    for chain in found:
        i = chain['index']
        lines.append(f'      known_{i}[j] = !$isunknown(scan_out[{i}]);')
        lines.append(f'      value_{i}[j] = scan_out[{i}];')
        lines.append(f'      scan_in[{i}] = PATTERN_{i}[j];')
    lines.append('      @(negedge clock);')
    lines.append('    end')
    for chain in found:
        i = chain['index']
        lines.append(f"    judge({i}, {chain['length']}, {chain['inverts']}, PATTERN_{i}, known_{i}, value_{i});")
    lines.append('    if (failures) $error("SCAN FAIL: %0d chains", failures);')
    lines.append('    else $display("SCAN PASS");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', cycles


def judge_log(log_path, found, status):
    with open(log_path, errors='replace') as text:
        log = text.read()
    results = {}
    for match in re.finditer(r'^CHAIN (\d+) length (\d+) inverts (\d) checked (\d+) mismatches (\d+) '
                             r'unknown (\d+) first (-?\d+) known (-?\d+)', log, re.M):
        results[int(match.group(1))] = [int(g) for g in match.groups()[1:]]
    failures = []
    for chain in found:
        result = results.get(chain['index'])
        if result is None:
            failures.append(f"chain {chain['index']}: no result in the log")
            chain['result'] = 'no result'
            continue
        length, inverts, checked, mismatches, unknown, first, known = result
        chain['checked'] = checked
        if length != chain['length'] or checked <= 0:
            failures.append(f"chain {chain['index']}: the log does not match the chain")
        if mismatches:
            failures.append(f"chain {chain['index']}: {mismatches} of {checked} bits wrong "
                            f"({unknown} unknown), first at shift {first}")
        if known != length:
            failures.append(f"chain {chain['index']}: the first known bit comes out after {known} shifts, "
                            f"not {length}")
        chain['result'] = 'fail' if mismatches or known != length else 'pass'
    if status != 0:
        failures.append(f'the simulator exited with {status}')
    if not re.search(r'^SCAN PASS$', log, re.M):
        failures.append('no SCAN PASS in the log')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True,
                        help='netlist files, the top level and the partitions it instantiates')
    parser.add_argument('--top', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--high', nargs='*', default=['scan_en', 'test_mode', 'link_rst_n', 'apb_rst_n'],
                        help='inputs held at 1; every other input is held at 0')
    parser.add_argument('--models', nargs='*', default=[], help='macro models')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--sim', required=True, help='simulator command with the top scan_shift_tb and a seed')
    parser.add_argument('--seed', type=int, default=1, help='seed of the random part of the pattern')
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        for path in args.netlist + args.models:
            if not os.path.isfile(path):
                raise CheckError(f'{path} is missing')
        modules = parse_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError(f'no module {args.top} in {" ".join(args.netlist)}')
        found = chains(modules, args.top)
        for chain in found:
            print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, "
                  f"{'inverting' if chain['inverts'] else 'not inverting'}, {chain['first']} to {chain['last']}")
        text, cycles = bench(modules[args.top], found, set(args.clocks), set(args.high), args.seed)
        bench_path = os.path.join(args.out, 'scan_shift_tb.sv')
        with open(bench_path, 'w') as out:
            out.write(text)
        files = cell_models(args.platform, os.path.join(args.out, 'cells'))
        files += [os.path.abspath(p) for p in args.models + args.netlist] + [os.path.abspath(bench_path)]
        with open(os.path.join(args.out, 'files.f'), 'w') as out:
            out.write('\n'.join(files) + '\n')
        command = shlex.split(args.sim) + ['-f', os.path.join(args.out, 'files.f')]
        log_path = os.path.join(args.out, 'sim.log')
        print(f'shifting {cycles} cycles: log in {log_path}')
        with open(log_path, 'w') as log:
            log.write(' '.join(command) + '\n')
            log.flush()
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f'the simulation ran past {args.timeout} s')
        failures = judge_log(log_path, found, status)
    except CheckError as error:
        print(f'scan shift of {args.top}: FAIL: {error}')
        return 1
    seconds = time.time() - start
    for failure in failures:
        print(f'  {failure}')
    print(f"scan shift of {args.top}: {'FAIL' if failures else 'pass'}, {len(found)} chains, "
          f"{sum(c['length'] for c in found)} flops, {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
