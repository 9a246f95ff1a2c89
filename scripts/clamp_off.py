#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = {
    'slow': ('mos_ss', 125, 1.08),
    'typical': ('mos_tt', 25, 1.20),
    'fast': ('mos_ff', -40, 1.32),
}
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}
PASSING = re.compile(r'sg13g2_(buf|dlygate\w*|inv)_\d+$')
CLAMPS = {'and': 0, 'nand': 1}
IGNORED = {'sg13g2_antennanp'}
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2')

# The clamp gates alone, with the partition on either input, for comparison with the netlist's paths.
ALONE = [((), cell, pin) for cell in ('sg13g2_and2_1', 'sg13g2_and2_2') for pin in ('A', 'B')]


def read_netlist(path):
    text = re.sub(r'//.*', '', open(path).read())
    module = text[text.index('module'):]
    cells = {}
    for statement in module.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {pin: ' '.join(net.split()) for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells


def partition_outputs(path):
    text = open(path).read()
    outputs = []
    for bits, name in re.findall(r'^\s*output\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;', text, re.M):
        if bits:
            high, low = map(int, re.findall(r'\d+', bits))
            outputs += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
        else:
            outputs.append(name)
    return outputs


def bits_of(connection):
    # A bus pin of the partition is joined to a concatenation, most significant bit first.
    connection = connection.strip()
    if connection.startswith('{'):
        return [' '.join(part.split()) for part in connection.strip('{}').split(',')]
    return [connection]


def trace_paths(top, partition, instance):
    cells = read_netlist(top)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    macro_pins = cells[instance][1]
    widths = collections.Counter(re.sub(r'\[\d+\]$', '', bit) for bit in partition_outputs(partition))
    paths = collections.Counter()
    problems = []
    for port, width in widths.items():
        nets = bits_of(macro_pins.get(port, ''))
        if len(nets) != width:
            problems.append(f'{instance}/{port}: {len(nets)} nets for {width} bits')
            continue
        for bit, net in zip(range(width - 1, -1, -1), nets):
            name = f'{port}[{bit}]' if width > 1 or '[' in net else port
            chain = []
            while True:
                sinks = [(load, pin) for load, pin in loads[net] if cells[load][0] not in IGNORED and load != instance]
                if len(sinks) != 1:
                    problems.append(f'{name}: {len(sinks)} loads at net {net}')
                    break
                load, pin = sinks[0]
                cell, pins = cells[load]
                if PASSING.match(cell):
                    chain.append(cell)
                    net = pins.get('X', pins.get('Y'))
                    continue
                kind = re.match(r'sg13g2_([a-z]+)\d', cell)
                if not kind or kind.group(1) not in CLAMPS:
                    problems.append(f'{name}: ends at {cell} {load}')
                    break
                paths[(tuple(chain), cell, pin)] += 1
                break
    return paths, problems


def subckt_pins(cells):
    pins = {}
    for line in open(os.path.join(KIT, 'libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice')):
        words = line.split()
        if len(words) > 2 and words[0].lower() == '.subckt' and words[1] in cells:
            pins[words[1]] = words[2:]
    return pins


def deck_paths(paths):
    cells = {cell for chain, clamp, pin in paths for cell in chain + (clamp,)}
    order = subckt_pins(cells)
    lines = []
    for index, (chain, clamp, pin) in enumerate(paths):
        supply = f'vdd{index}'
        lines.append(f'* path {index}: {" ".join(chain + (clamp,))} at {pin}')
        lines.append(f'V{supply} {supply} 0 {{supply}}')
        net = 'partition'
        for stage, cell in enumerate(chain):
            after = f'p{index}s{stage}'
            nets = {'A': net, 'X': after, 'Y': after, 'VDD': supply, 'VSS': 'vss'}
            lines.append(f'X{index}s{stage} ' + ' '.join(nets[p] for p in order[cell]) + f' {cell}')
            net = after
        nets = {'X': f'out{index}', 'Y': f'out{index}', 'VDD': supply, 'VSS': 'vss'}
        for other in order[clamp]:
            if other not in nets:
                nets[other] = net if other == pin else 'clamp'
        lines.append(f'X{index}c ' + ' '.join(nets[p] for p in order[clamp]) + f' {clamp}')
    vectors = ' '.join(f'v(out{index}) i(Vvdd{index})' for index in range(len(paths)))
    return '\n'.join(lines), vectors


def run_corner(corner, template, paths, folder, clamp_level):
    section, temperature, supply = CORNERS[corner]
    work = os.path.join(folder, corner)
    os.makedirs(work, exist_ok=True)
    shutil.copy(os.path.join(KIT, 'libs.tech/ngspice/.spiceinit'), work)
    body, vectors = deck_paths(paths)
    if clamp_level is not None:
        body = body.replace(' clamp ', f' clamp_{clamp_level} ')
        body += f'\nVopen clamp_{clamp_level} 0 {{supply}}'
    deck = template
    for field, value in (('SECTION', section), ('TEMPERATURE', temperature), ('SUPPLY', supply),
                         ('PATHS', body), ('RESULT', 'sweep.txt'), ('VECTORS', vectors)):
        deck = deck.replace(f'@{field}@', str(value))
    open(os.path.join(work, 'clamp_off.sp'), 'w').write(deck)
    environment = dict(os.environ, PDK='ihp-sg13g2', OMP_NUM_THREADS='1')
    with open(os.path.join(work, 'ngspice.log'), 'w') as log:
        status = subprocess.run(['ngspice', '-b', 'clamp_off.sp'], cwd=work, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    result = os.path.join(work, 'sweep.txt')
    if status != 0 or not os.path.exists(result):
        return corner, None
    rows = [list(map(float, line.split())) for line in open(result) if line.strip()]
    figures = []
    for index in range(len(paths)):
        output = [row[4 * index + 1] for row in rows]
        current = [-row[4 * index + 3] for row in rows]
        peak = max(range(len(rows)), key=lambda step: current[step])
        figures.append((current[peak], rows[peak][0], min(output), max(output)))
    return corner, (supply, figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='build/enforcer/final.v')
    parser.add_argument('--partition', default='build/inspect/final.v')
    parser.add_argument('--instance', default='u_inspect')
    parser.add_argument('--deck', default='scripts/clamp_off.sp')
    parser.add_argument('--out', default='build/clamp_off')
    parser.add_argument('--limit', type=float, default=1.0, help='microamperes an output may draw')
    parser.add_argument('--open', action='store_true', help='hold the clamp control at its open level')
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.partition, arguments.deck):
        if not os.path.exists(path):
            print(f'clamp_off: FAIL {path} does not exist')
            return 1
    traced, problems = trace_paths(arguments.top, arguments.partition, arguments.instance)
    for problem in problems:
        print(f'clamp_off: FAIL path {problem}')
    paths = list(traced) + [alone for alone in ALONE if alone not in traced]
    outputs = sum(traced.values())
    template = open(arguments.deck).read()

    # CORNERS
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = dict(pool.map(lambda corner: run_corner(corner, template, paths, arguments.out,
                                                          'open' if arguments.open else None), CORNERS))
    status = 1 if problems or not outputs else 0
    lines = [f'clamp_off: {outputs} outputs of {arguments.instance} on {len(traced)} kinds of path']
    for corner in CORNERS:
        if results[corner] is None:
            print(f'clamp_off: FAIL {corner}: ngspice did not finish, see {arguments.out}/{corner}/ngspice.log')
            status = 1
            continue
        supply, figures = results[corner]
        lines.append(f'corner {corner} {supply} V')
        lines.append(f'  {"count":>5} {"peak uA":>10} {"at V":>5} {"out min":>8} {"out max":>8}  path')
        total = 0.0
        for (chain, clamp, pin), (current, at, low, high) in zip(paths, figures):
            count = traced.get((chain, clamp, pin), 0)
            total += count * current
            level = supply * CLAMPS[re.match(r'sg13g2_([a-z]+)', clamp).group(1)]
            held = abs(low - level) < 0.1 * supply and abs(high - level) < 0.1 * supply
            lines.append(f'  {count:>5} {current * 1e6:>10.5f} {at:>5.2f} {low:>8.4f} {high:>8.4f}  '
                         f'{" ".join(c[7:] for c in chain + (clamp,))} at {pin}')
            if count and not held:
                print(f'clamp_off: FAIL {corner}: output of {clamp} at {pin} leaves {level:.2f} V '
                      f'({low:.3f} to {high:.3f} V)')
                status = 1
            if count and current * 1e6 > arguments.limit:
                print(f'clamp_off: FAIL {corner}: {count} outputs through '
                      f'{" ".join(c[7:] for c in chain + (clamp,))} draw {current * 1e6:.2f} uA each')
                status = 1
        worst = max(current for (path, (current, *rest)) in zip(paths, figures) if traced.get(path))
        alone = max(current for (path, (current, *rest)) in zip(paths, figures) if path in ALONE)
        lines.append(f'  worst output {worst * 1e6:.5f} uA, all {outputs} {total * 1e6:.2f} uA; '
                     f'clamp gate alone {alone * 1e6:.5f} uA, x{outputs} {alone * outputs * 1e6:.4f} uA')
    summary = '\n'.join(lines)
    print(summary)
    open(os.path.join(arguments.out, 'summary.txt'), 'w').write(summary + '\n')
    print(f'clamp_off: {"PASS" if status == 0 else "FAIL"}')
    return status


if __name__ == '__main__':
    sys.exit(main())
