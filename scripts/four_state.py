#!/usr/bin/env python3
"""Four-state run of a bench that samples control outputs after reset; any unknown fails."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--bench', required=True)
    parser.add_argument('--sources', nargs='*', default=[], help='design files')
    parser.add_argument('--lists', nargs='*', default=[], help='file lists of the design')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--sim', required=True, help='simulator command with the top and seed')
    parser.add_argument('--least', type=int, default=400, help='fewest link cycles to check')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    name = os.path.splitext(os.path.basename(args.bench))[0]
    failures = []
    for path in args.sources + args.lists + [args.bench]:
        if not os.path.isfile(path):
            failures.append(f'{path} is missing')
    log_path = os.path.join(args.out, f'{name}.log')
    if not failures:
        os.makedirs(args.out, exist_ok=True)
        files = cell_models(args.platform, os.path.join(args.out, 'cells')) + args.sources
        command = shlex.split(args.sim) + files
        for file_list in args.lists:
            command += ['-f', file_list]
        command.append(args.bench)
        with open(log_path, 'w') as log:
            log.write(' '.join(command) + '\n')
            log.flush()
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
                failures.append(f'the simulation ran past {args.timeout} s')
        with open(log_path, errors='replace') as text:
            log = text.read()
        for line in re.findall(r'^UNKNOWN .*$', log, re.M)[:10]:
            failures.append(line)
        checked = re.search(r'^CHECKED (\d+) link cycles', log, re.M)
        if not checked or int(checked.group(1)) < args.least:
            failures.append(f'fewer than {args.least} link cycles checked')
        if status not in (0, None):
            failures.append(f'the simulator exited with {status}')
        if not re.search(r'^FOUR STATE PASS$', log, re.M):
            failures.append('no FOUR STATE PASS in the log')
        for line in re.findall(r'^(?:UP|CHECKED) .*$', log, re.M):
            print(f'  {line}')
    for failure in failures:
        print(f'  {failure}')
    print(f"four-state {name}: {'FAIL' if failures else 'pass'}, {time.time() - start:.0f} s, log in {log_path}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
