#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

DUT_SCOPE = ('power_window_tb', 'bench', 'dut')
HARNESS_SCOPE = ('power_window_tb',)
TIMER_SCOPE = 'power_window_tb/bench/dut'
MIN_ANNOTATED = 0.95

# north ports and PHY pins that must hold one value through the idle window
QUIET_PORTS = {'tx_valid': '0', 'tx_cfg': '0', 'rx_valid': '0', 'rx_cfg': '0', 'tx_cfg_ready': '1'}
QUIET_BUSES = {'rx_credit': '0', 'tx_credit': '0'}
QUIET_PHY_PINS = {'link_up': '1'}
IDLE_FLIT_PINS = ('tx_start', 'rx_start')

# clock pins of the memories with the pins that tell an access at the pulse; a port with a write
# enable of its own reads when it is low
MACRO_PORTS = {
    'fakeregfile_64x64': [('wclk', 'wen_in', None, 'write'), ('rclk', 'ren_in', None, 'read')],
    'fakeram_256x64': [('clk', 'ce_in', 'we_in', None)],
}

BUFFER = re.compile(r'(BUF|INV|HB|CKINV)')

ROLE_ROWS = [
    'logic from synthesis', 'clock gates', 'clock tree', 'port buffers', 'scan enable tree', 'tie cells',
    'setup repair, added', 'setup repair, resized', 'hold repair, added', 'hold repair, resized',
    'design repair, added', 'design repair, resized', 'taps and end caps', 'filler', 'decap', 'other',
]


class Failure(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def run(command, log, wall, env=None):
    started = time.time()
    with open(log, 'w') as stream:
        try:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT, timeout=wall,
                                    env=None if env is None else {**os.environ, **env})
        except subprocess.TimeoutExpired:
            raise Failure(f'{command.split()[0]} stopped after {wall} s, see {log}')
    if result.returncode != 0:
        raise Failure(f'{command.split()[0]} exited {result.returncode}, see {log}')
    return time.time() - started


# the bench passes as make bench judges it: exit 0, no failing line, and BENCH PASS as its last
# line before the simulator's own closing lines
def bench_verdict(log):
    lines = Path(log).read_text(errors='replace').splitlines()
    if any('BENCH FAIL' in line for line in lines):
        raise Failure(f'the bench failed, see {log}')
    own = [line for line in lines if line.strip() and not line.startswith(('FIGURE ', '- ', 'power_window: '))]
    if not own or own[-1] != 'BENCH PASS':
        raise Failure(f'no BENCH PASS as the bench\'s last line, see {log}')
    figures = {}
    ended = None
    for line in lines:
        if line.startswith('FIGURE '):
            name, value = line.split()[1:3]
            figures[name] = value
        match = re.fullmatch(r'power_window: run ended at ([\d.]+) ns in cycle (\d+)', line)
        if match:
            ended = (float(match.group(1)), int(match.group(2)))
    if ended is None:
        raise Failure(f'the harness did not report the end of the run, see {log}')
    return figures, ended


# value changes of the chosen nets of a dump, read in one pass
class Dump:
    def __init__(self, path, wanted):
        self.path = path
        self.scale = None
        self.variables = collections.defaultdict(dict)
        self.codes = set()
        self.events = {}
        self.first = None
        self.last = None
        self.read(wanted)

    def header(self, stream):
        scope = []
        pending = ''
        for number, line in enumerate(stream, 1):
            words = (pending + ' ' + line).split()
            if not words:
                continue
            if words[0].startswith('$') and words[-1] != '$end' and words[0] != '$enddefinitions':
                pending = ' '.join(words)
                continue
            pending = ''
            keyword = words[0]
            if keyword == '$scope':
                scope.append(words[2])
            elif keyword == '$upscope':
                scope.pop()
            elif keyword == '$var':
                if len(words) < 6:
                    raise Failure(f'{self.path}: unparsed line {number}: {line.strip()}')
                code, name = words[3], plain(words[4])
                width = int(words[2])
                msb = lsb = None
                if len(words) == 7:
                    bounds = re.fullmatch(r'\[(\d+)(?::(\d+))?\]', words[5])
                    if not bounds:
                        raise Failure(f'{self.path}: unparsed line {number}: {line.strip()}')
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
                self.variables[tuple(scope)][name] = (code, width, msb, lsb)
                self.codes.add(code)
            elif keyword == '$timescale':
                match = re.fullmatch(r'(\d+)\s*(s|ms|us|ns|ps|fs)', ' '.join(words[1:-1]))
                if not match:
                    raise Failure(f'{self.path}: unparsed time scale: {line.strip()}')
                self.scale = int(match.group(1)) * {'s': 1e12, 'ms': 1e9, 'us': 1e6, 'ns': 1e3, 'ps': 1.0,
                                                    'fs': 1e-3}[match.group(2)]
            elif keyword == '$enddefinitions':
                if self.scale is None:
                    raise Failure(f'{self.path}: no time scale')
                return number
            elif keyword in ('$date', '$version', '$comment'):
                continue
            else:
                raise Failure(f'{self.path}: unparsed line {number}: {line.strip()}')
        raise Failure(f'{self.path}: no end of the definitions')

    def read(self, wanted):
        try:
            stream = open(self.path)
        except OSError as error:
            raise Failure(f'no dump: {error}')
        with stream:
            number = self.header(stream)
            codes = {self.code(scope, name, label)[0] for scope, name, label in wanted}
            self.events = {code: [] for code in codes}
            now = None
            for number, line in enumerate(stream, number + 1):
                head = line[0] if line else ''
                if head == '#':
                    now = int(line[1:])
                    if self.first is None:
                        self.first = now
                    elif now < self.last:
                        raise Failure(f'{self.path}: time goes back at line {number}')
                    self.last = now
                elif head in '01xzXZ' and head:
                    code = line[1:].rstrip('\n')
                    if code not in self.codes:
                        raise Failure(f'{self.path}: undeclared signal at line {number}: {line.strip()}')
                    if code in codes:
                        self.events[code].append((now, head.lower()))
                elif head in 'bBrR' and head:
                    words = line.split()
                    if len(words) != 2 or words[1] not in self.codes:
                        raise Failure(f'{self.path}: unparsed line {number}: {line.strip()}')
                    if words[1] in codes:
                        self.events[words[1]].append((now, words[0][1:].lower()))
                elif line.startswith(('$dumpvars', '$end', '$dumpall', '$comment')) or not line.strip():
                    continue
                else:
                    raise Failure(f'{self.path}: unparsed line {number}: {line.strip()}')
        if self.first is None:
            raise Failure(f'{self.path}: no value changes')

    def code(self, scope, name, label=None):
        variables = self.variables.get(tuple(scope), {})
        if name in variables:
            return variables[name][0], None
        bit = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if bit and bit.group(1) in variables:
            code, width, msb, lsb = variables[bit.group(1)]
            index = int(bit.group(2))
            if msb is not None and min(msb, lsb) <= index <= max(msb, lsb):
                return code, (msb - index if msb >= lsb else index - msb, width)
        raise Failure(f'the dump {self.path} has no signal for {label or name} ({name} in {".".join(scope)})')

    def changes(self, scope, name):
        code, bit = self.code(scope, name)
        if bit is None:
            return self.events[code]
        position, width = bit
        picked = []
        for moment, value in self.events[code]:
            padded = value.rjust(width, value[0] if value[0] in 'xz' else '0')
            picked.append((moment, padded[position]))
        return picked


class Signal:
    def __init__(self, changes, label):
        if not changes:
            raise Failure(f'{label} has no value in the dump')
        self.times = [moment for moment, _ in changes]
        self.values = [value for _, value in changes]

    def at(self, moment):
        index = bisect.bisect_right(self.times, moment) - 1
        return self.values[max(index, 0)]

    def before(self, moment):
        index = bisect.bisect_left(self.times, moment) - 1
        return self.values[max(index, 0)]

    def inside(self, start, end):
        low = bisect.bisect_right(self.times, start)
        high = bisect.bisect_left(self.times, end)
        return list(zip(self.times[low:high], self.values[low:high]))

    def rises(self, low, high, closed_high=False):
        found = []
        for index in range(1, len(self.times)):
            moment = self.times[index]
            if moment < low or moment > high or (moment == high and not closed_high):
                continue
            if self.values[index] == '1' and self.values[index - 1] != '1':
                found.append(moment)
        return found


def read_nets(path):
    pins = collections.defaultdict(dict)
    drivers = {}
    with open(path) as listing:
        for line in listing:
            kind, owner, pin, direction, net = line.rstrip('\n').split('\t')
            owner, net = plain(owner), plain(net)
            if kind == 'port':
                if direction == 'INPUT':
                    drivers[net] = ('port', owner)
                continue
            pins[owner][pin] = (direction, net)
            if direction == 'OUTPUT':
                drivers[net] = (owner, pin)
    return pins, drivers


def read_roles(path):
    roles = {}
    with open(path) as listing:
        for line in listing:
            name, master, role = line.rstrip('\n').split('\t')
            roles[name] = (master, role)
    return roles


# a register is behind a clock gate when an ICG drives its clock pin through buffers and inverters
def gated_registers(registers, pins, drivers, masters):
    gated = set()
    for name in registers:
        net = pins[name].get('CLK', (None, None))[1]
        for _ in range(64):
            owner, _pin = drivers.get(net, ('port', None))
            if owner == 'port':
                break
            master = masters.get(owner, '')
            if master.startswith('ICG'):
                gated.add(name)
                break
            if not BUFFER.match(master):
                break
            inputs = [net for direction, net in pins[owner].values() if direction == 'INPUT']
            if len(inputs) != 1:
                break
            net = inputs[0]
    return gated


def clock_pins_of(master):
    if master in MACRO_PORTS:
        return [clock for clock, *_ in MACRO_PORTS[master]]
    return ['CLK']


def unit_of(name):
    parts = name.split('.')
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    return 'top level'


def unit_kind(unit):
    return re.sub(r'\[\d+\]', '[*]', unit)


# Liberty groups of a memory view, enough for the internal power of its clock pins
def liberty_groups(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;]?)|([A-Za-z_][\w.]*)\s*:\s*([^;]*);|(\}))')
    root = {'kind': 'root', 'args': '', 'children': [], 'attributes': {}}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == '':
            break
        match = token.match(text, position)
        if not match:
            raise Failure(f'unparsed Liberty text near "{text[position:position + 40].strip()}"')
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise Failure('unbalanced braces in a Liberty file')
        elif match.group(4):
            stack[-1]['attributes'][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == '{':
            group = {'kind': match.group(1), 'args': match.group(2).strip().strip('"'), 'children': [],
                     'attributes': {}}
            stack[-1]['children'].append(group)
            stack.append(group)
        else:
            stack[-1]['attributes'][match.group(1)] = match.group(2).strip()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def table_value(group, at):
    values = numbers(group['attributes'].get('values', ''))
    index = numbers(group['attributes'].get('index_1', ''))
    if len(values) == 1:
        return values[0]
    if len(values) != len(index) or not values:
        raise Failure(f'a {group["kind"]} table without a matching index_1')
    if at <= index[0]:
        return values[0]
    if at >= index[-1]:
        return values[-1]
    step = bisect.bisect_right(index, at)
    share = (at - index[step - 1]) / (index[step] - index[step - 1])
    return values[step - 1] + share * (values[step] - values[step - 1])


# energy of one pulse, a rise and a fall, on each memory clock pin, as a function of its slews in ns
def clock_energies(paths, masters):
    energies = {}
    for path in paths:
        root = liberty_groups(Path(path).read_text())
        for library in root['children']:
            attributes = library['attributes']
            time_unit = re.fullmatch(r'(\d+)\s*(ns|ps)', attributes.get('time_unit', ''))
            load_unit = numbers(attributes.get('capacitive_load_unit', ''))
            load_scale = re.search(r'(pf|ff)', attributes.get('capacitive_load_unit', '').lower())
            voltage = re.fullmatch(r'(\d+)\s*(mV|V)', attributes.get('voltage_unit', ''))
            if not (time_unit and load_unit and load_scale and voltage):
                raise Failure(f'{path}: no time, load or voltage unit')
            ns_per_unit = int(time_unit.group(1)) * (1.0 if time_unit.group(2) == 'ns' else 1e-3)
            volts = int(voltage.group(1)) * (1.0 if voltage.group(2) == 'V' else 1e-3)
            joules = load_unit[0] * (1e-12 if load_scale.group(1) == 'pf' else 1e-15) * volts * volts
            for cell in library['children']:
                if cell['kind'] != 'cell' or cell['args'] not in masters:
                    continue
                for pin in cell['children']:
                    if pin['kind'] != 'pin' or pin['attributes'].get('clock') != 'true':
                        continue
                    powers = [group for group in pin['children'] if group['kind'] == 'internal_power']
                    if len(powers) != 1:
                        raise Failure(f'{path}: {cell["args"]} pin {pin["args"]} has {len(powers)} internal power '
                                      'groups, and this check weighs exactly one')
                    tables = {table['kind']: table for table in powers[0]['children']}
                    if set(tables) != {'rise_power', 'fall_power'}:
                        raise Failure(f'{path}: {cell["args"]} pin {pin["args"]} lacks a rise or fall energy')

                    def energy(rise_ns, fall_ns, tables=tables, scale=ns_per_unit, joules=joules):
                        return joules * (table_value(tables['rise_power'], rise_ns / scale) +
                                         table_value(tables['fall_power'], fall_ns / scale))
                    energies[(cell['args'], pin['args'])] = (energy, path)
    for master, ports in MACRO_PORTS.items():
        if master not in masters:
            continue
        for clock, *_ in ports:
            if (master, clock) not in energies:
                raise Failure(f'no Liberty view gives the energy of {master} pin {clock}')
    return energies


# the part of a dump from start to end, which opens with every value held at start
def window_dump(source, target, start, end):
    values = {}
    written = False
    with open(source) as stream, open(target, 'w') as out:
        for line in stream:
            out.write(line)
            if line.startswith('$enddefinitions'):
                break
        now = None
        for line in stream:
            head = line[0] if line else ''
            if head == '#':
                now = int(line[1:])
                if now > start and not written:
                    out.write(f'#{start}\n$dumpvars\n')
                    out.writelines(f'{value}{code}\n' if len(value) == 1 else f'{value} {code}\n'
                                   for code, value in values.items())
                    out.write('$end\n')
                    written = True
                if now >= end:
                    break
                if written:
                    out.write(line)
            elif head in '01xzXZ' and head:
                if written:
                    out.write(line)
                else:
                    values[line[1:].rstrip('\n')] = head
            elif head in 'bBrR' and head:
                if written:
                    out.write(line)
                else:
                    value, code = line.split()
                    values[code] = value
        if not written:
            out.write(f'#{start}\n$dumpvars\n')
            out.writelines(f'{value}{code}\n' if len(value) == 1 else f'{value} {code}\n'
                           for code, value in values.items())
            out.write('$end\n')
        out.write(f'#{end}\n')


def read_timer(folder, log):
    reports = Path(folder)
    text = Path(log).read_text(errors='replace')
    if 'power_window: timer done' not in text:
        raise Failure(f'the timer did not finish, see {log}')
    clock_line = re.search(r'power_window: clock pins of registers and memories (\d+), read from the dump (\d+)', text)
    if not clock_line:
        raise Failure(f'no count of clock pins in {log}')

    counts = {}
    for line in (reports / 'annotation.txt').read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r'(\w[\w ]*?)\s+(\d+)', line.strip())
        if not match:
            raise Failure(f'{reports / "annotation.txt"}: unparsed line: {line}')
        counts[match.group(1)] = int(match.group(2))
    if 'unannotated' not in counts or sum(counts.values()) == 0:
        raise Failure(f'{reports / "annotation.txt"}: no count of annotated pins')

    bare = []
    lines = (reports / 'parasitics.txt').read_text().splitlines()
    found = None
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r'Found (\d+) (partially )?unannotated drivers\.', line.strip())
        if match:
            if not match.group(2):
                found = int(match.group(1))
            continue
        match = re.fullmatch(r'bare (\S+) loads (\d+) density (\S+)', line.strip())
        if not match:
            raise Failure(f'{reports / "parasitics.txt"}: unparsed line: {line}')
        bare.append((match.group(1), int(match.group(2)), float(match.group(3))))
    if found is None:
        raise Failure(f'{reports / "parasitics.txt"}: no count of drivers without parasitics')

    try:
        groups = json.loads((reports / 'groups.json').read_text())
        instances = json.loads((reports / 'instances.json').read_text())
        clock_only = json.loads((reports / 'clock_only.json').read_text())
    except (OSError, ValueError) as error:
        raise Failure(f'unreadable power report in {folder}: {error}')
    for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Total'):
        if group not in groups or set(groups[group]) != {'internal', 'switching', 'leakage', 'total'}:
            raise Failure(f'{reports / "groups.json"}: no group {group}')
    power = {}
    for entry in instances:
        power[plain(entry['name'])] = {key: entry[key] for key in ('internal', 'switching', 'leakage', 'total')}
    clock_pins = {plain(entry['name']): entry['internal'] for entry in clock_only}

    slews = {}
    density = {}
    for line in (reports / 'clock_pins.txt').read_text().splitlines():
        words = line.split('\t')
        if len(words) != 6:
            raise Failure(f'{reports / "clock_pins.txt"}: unparsed line: {line}')
        slews[plain(words[0])] = (float(words[1]), float(words[2]))
        density[plain(words[0]).rsplit('/', 1)[0]] = float(words[3])
    return {'counts': counts, 'clock_pins_total': int(clock_line.group(1)), 'clock_pins_read': int(clock_line.group(2)),
            'bare': bare, 'bare_total': found, 'groups': groups, 'instances': power, 'clock_only': clock_pins,
            'slews': slews, 'clock_density': density}


def table(rows, header, out):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    numeric = [all(re.fullmatch(r'[-+]?[\d.,]+%?|-|', str(row[index])) for row in rows) for index in range(len(header))]
    line = '  '.join(f'{{:>{widths[index]}}}' if numeric[index] else f'{{:<{widths[index]}}}'
                     for index in range(len(header)))
    out.append(line.format(*header).rstrip())
    out.append('  '.join('-' * width for width in widths))
    for row in rows:
        out.append(line.format(*row).rstrip())
    out.append('')


def mw(watts):
    return f'{watts * 1e3:.3f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='folder with 6_final.v, 6_final.spef and 6_final.sdc')
    parser.add_argument('--design', required=True)
    parser.add_argument('--stage', action='append', default=[], metavar='LABEL=ODB')
    parser.add_argument('--synth-netlist', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--macro-lib', action='append', required=True)
    parser.add_argument('--sim-file', action='append', default=[])
    parser.add_argument('--sim-build')
    parser.add_argument('--sim-run')
    parser.add_argument('--bench-args', default='')
    parser.add_argument('--timer', required=True)
    parser.add_argument('--vcd-options', default='', help="the timer's options for reading a dump of nets")
    parser.add_argument('--dump', help='an existing dump of the workload, in place of a new simulation')
    parser.add_argument('--sim-log', help='the log of the run that wrote --dump')
    parser.add_argument('--period-ns', type=float, required=True)
    parser.add_argument('--window-cycles', type=int, default=256)
    parser.add_argument('--window-end', type=int, default=0, help='cycles from the last clock edge of the run')
    parser.add_argument('--max-workload-mw', type=float)
    parser.add_argument('--max-idle-controlled-mw', type=float)
    parser.add_argument('--no-pulse-without-access', action='store_true')
    parser.add_argument('--wall', type=int, default=900)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        failed = check(args)
    except Failure as error:
        print(f'power_window: FAIL, {error}')
        sys.exit(1)
    sys.exit(1 if failed else 0)


def check(args):
    work = Path(args.work)
    layout = Path(args.layout)
    netlist, spef, sdc = (layout / name for name in ('6_final.v', '6_final.spef', '6_final.sdc'))
    for path in [netlist, spef, sdc, Path(args.synth_netlist), Path(args.limits)] + \
                [Path(item.split('=', 1)[-1]) for item in args.stage] + \
                [Path(file) for file in args.lef + args.lib + args.macro_lib]:
        if not path.exists():
            raise Failure(f'no file {path}')
    if not args.stage:
        raise Failure('no stage databases given')
    work.mkdir(parents=True, exist_ok=True)
    print(f'power_window: layout {layout}')

    # roles of the cells, from the stage databases
    roles_dir = work / 'roles'
    roles_dir.mkdir(exist_ok=True)
    for index, item in enumerate(args.stage):
        label, database = item.split('=', 1)
        env = {'ROLE_ODB': database, 'ROLE_CELLS': str(roles_dir / f'{label}.txt'),
               'ROLE_NETS': str(roles_dir / 'nets.txt') if index == len(args.stage) - 1 else ''}
        run(f'{args.timer} flow/cell_roles.tcl', roles_dir / f'{label}.log', args.wall, env)
    stages = ' '.join(f'--stage {item.split("=", 1)[0]}={roles_dir / (item.split("=", 1)[0] + ".txt")}'
                      for item in args.stage)
    run(f'{sys.executable} flow/cell_roles.py --netlist {args.synth_netlist} --nets {roles_dir / "nets.txt"} {stages} '
        f'--out {roles_dir / "cell_roles.txt"} --instances {roles_dir / "instances.txt"}',
        roles_dir / 'cell_roles.log', args.wall)
    roles = read_roles(roles_dir / 'instances.txt')
    pins, drivers = read_nets(roles_dir / 'nets.txt')
    masters = {name: master for name, (master, _) in roles.items()}
    print(f'power_window: roles of {len(roles)} instances from {len(args.stage)} stage databases')

    # gate-level simulation of the workload, or the dump of an earlier one
    if args.dump:
        dump_path, sim_log = Path(args.dump), Path(args.sim_log or '')
        if not sim_log.is_file():
            raise Failure('an existing dump needs the log of its run (--sim-log)')
    else:
        if not (args.sim_build and args.sim_run and args.sim_file):
            raise Failure('no simulator command or files given')
        sim_dir = work / 'sim'
        sim_dir.mkdir(exist_ok=True)
        (sim_dir / 'files.f').write_text('// written by checks/power_window.py\n' +
                                         '\n'.join([str(netlist)] + args.sim_file) + '\n')
        seconds = run(args.sim_build, sim_dir / 'build.log', args.wall)
        print(f'power_window: simulation built in {seconds:.0f} s')
        dump_path, sim_log = work / 'workload.vcd', sim_dir / 'workload.log'
        seconds = run(f'{args.sim_run} {args.bench_args} +dump={dump_path}', sim_log, args.wall)
        print(f'power_window: workload simulated in {seconds:.0f} s')
    figures, (ended_ns, ended_cycle) = bench_verdict(sim_log)
    print(f'power_window: BENCH PASS in {sim_log}, run ended at {ended_ns:.3f} ns in cycle {ended_cycle}')

    # nets of the memory clocks and enables and of the PHY pins
    macros = sorted(name for name, (master, _) in roles.items() if master in MACRO_PORTS)
    if not macros:
        raise Failure('no memory instances among the roles')
    phy = [name for name, (master, _) in roles.items() if master.startswith('d2d_phy')]
    if len(phy) != 1:
        raise Failure(f'{len(phy)} PHY instances among the roles')

    def net_of(instance, pin):
        if pin not in pins.get(instance, {}):
            raise Failure(f'the layout has no net on {instance} pin {pin}')
        return pins[instance][pin][1]

    wanted = [(HARNESS_SCOPE, 'bench_cycle', 'the bench\'s cycle'), (DUT_SCOPE, 'refclk', 'port refclk')]
    wanted += [(DUT_SCOPE, name, f'port {name}') for name in QUIET_PORTS]
    wanted += [(DUT_SCOPE, f'{bus}[{bit}]', f'port {bus}[{bit}]') for bus in QUIET_BUSES for bit in range(4)]
    phy_nets = {pin: net_of(phy[0], pin) for pin in list(QUIET_PHY_PINS) + list(IDLE_FLIT_PINS)}
    wanted += [(DUT_SCOPE, net, f'{phy[0]} pin {pin}') for pin, net in phy_nets.items()]
    macro_nets = {}
    for name in macros:
        for clock, enable, write, _ in MACRO_PORTS[masters[name]]:
            nets = {'clock': (clock, net_of(name, clock)), 'enable': (enable, net_of(name, enable))}
            if write:
                nets['write'] = (write, net_of(name, write))
            macro_nets[(name, clock)] = {key: net for key, (_, net) in nets.items()}
            wanted += [(DUT_SCOPE, net, f'{name} pin {pin}') for pin, net in nets.values()]

    started = time.time()
    dump = Dump(dump_path, wanted)
    scale = dump.scale
    print(f'power_window: dump {dump_path} read in {time.time() - started:.0f} s, '
          f'{len(dump.codes)} signals from {dump.first * scale / 1e3:.3f} to {dump.last * scale / 1e3:.3f} ns')

    def signal(scope, name, label=None):
        return Signal(dump.changes(scope, name), label or name)

    # the run's clock and cycles
    nominal = args.period_ns * 1e3 / scale
    ended = round(ended_ns * 1e3 / scale)
    if dump.last != ended:
        raise Failure(f'the dump ends at {dump.last * scale / 1e3:.3f} ns, the run at {ended_ns:.3f} ns')
    refclk = signal(DUT_SCOPE, 'refclk')
    edges = refclk.rises(dump.first, dump.last, closed_high=True)
    edges = [moment for moment in edges if moment > dump.first]
    # The bench rounds each half period to the dump's time unit, so 0.833 ns runs at 0.834 ns. The clock
    # must keep one period throughout, within two units of the bench's.
    period = edges[1] - edges[0] if len(edges) >= 2 else 0
    if len(edges) < 2 or abs(period - nominal) > 2 or \
            any(later - earlier != period for earlier, later in zip(edges, edges[1:])):
        raise Failure(f'refclk in the dump does not run at the bench\'s period of {args.period_ns} ns')
    cycles = signal(HARNESS_SCOPE, 'bench_cycle')

    def cycle_at(moment):
        value = cycles.at(moment)
        if not re.fullmatch(r'[01]+', value):
            raise Failure(f'the bench\'s cycle is unknown at {moment * scale / 1e3:.3f} ns')
        return int(value, 2)

    # the idle window: whole cycles that end at a clock edge of the run's last cycles
    end = edges[-1] - args.window_end * period
    start = end - args.window_cycles * period
    if args.window_cycles <= 0:
        raise Failure(f'the idle window is empty ({args.window_cycles} cycles)')
    if start < dump.first or end > dump.last:
        raise Failure(f'the idle window from {start * scale / 1e3:.3f} to {end * scale / 1e3:.3f} ns lies outside '
                      f'the dump ({dump.first * scale / 1e3:.3f} to {dump.last * scale / 1e3:.3f} ns)')
    edge_set = set(edges)
    if start not in edge_set or end not in edge_set:
        raise Failure('the idle window does not start and end on clock edges of the dump')
    first_cycle = cycle_at(start)
    last_cycle = first_cycle + args.window_cycles - 1
    statement = (f'idle window: cycles {first_cycle} to {last_cycle} ({args.window_cycles} cycles), '
                 f'from {start * scale / 1e3:.3f} to {end * scale / 1e3:.3f} ns after the start of the run, ending '
                 + (f'{args.window_end} cycles before ' if args.window_end else 'at ') +
                 f'the last clock edge of the run ({edges[-1] * scale / 1e3:.3f} ns, the start of cycle '
                 f'{cycle_at(edges[-1])})')
    print(f'power_window: {statement}')

    # nothing may move on the north ports in the window, and the link stays up
    seen = []
    quiet = [(name, value, signal(DUT_SCOPE, name)) for name, value in QUIET_PORTS.items()]
    quiet += [(f'{bus}[{bit}]', value, signal(DUT_SCOPE, f'{bus}[{bit}]')) for bus, value in QUIET_BUSES.items()
              for bit in range(4)]
    quiet += [(f'PHY {pin}', value, signal(DUT_SCOPE, phy_nets[pin], pin)) for pin, value in QUIET_PHY_PINS.items()]
    for label, value, trace in quiet:
        moments = [(start, trace.at(start))] + trace.inside(start, end)
        wrong = [moment for moment, held in moments if held != value]
        if wrong:
            seen.append(f'{label} not {value} in cycle {cycle_at(wrong[0])} ({wrong[0] * scale / 1e3:.3f} ns), '
                        f'{len(wrong)} times')
    if seen:
        raise Failure('the idle window is not idle: ' + '; '.join(seen))

    # keep-alive idle flits both ways show the link active in a retry mode
    idle_flits = {pin: len(signal(DUT_SCOPE, phy_nets[pin], pin).rises(start, end)) for pin in IDLE_FLIT_PINS}
    if min(idle_flits.values()) == 0:
        raise Failure(f'no keep-alive idle flit in the window ({idle_flits["tx_start"]} sent, '
                      f'{idle_flits["rx_start"]} received), so the link is not shown active in a retry mode')
    print(f'power_window: window checked: no north tx_valid, tx_cfg, rx_valid, rx_cfg, rx_credit or tx_credit, '
          f'tx_cfg_ready and link_up high throughout; keep-alive idle flits {idle_flits["tx_start"]} sent and '
          f'{idle_flits["rx_start"]} received')

    # pulses and accesses of every memory clock pin
    ranges = {'workload': (dump.first, dump.last, True), 'idle': (start, end, False)}
    root_edges = {label: [moment for moment in edges if low <= moment <= high and (closed or moment < high)]
                  for label, (low, high, closed) in ranges.items()}
    pulses = {}
    for (name, clock), nets in macro_nets.items():
        traces = {key: signal(DUT_SCOPE, net, f'{name} {key}') for key, net in nets.items()}
        port = next(entry for entry in MACRO_PORTS[masters[name]] if entry[0] == clock)
        for label, (low, high, closed) in ranges.items():
            rises = [moment for moment in traces['clock'].rises(low, high, closed) if moment > dump.first]
            rise_set = set(rises)
            stray = [moment for moment in rises if moment not in edge_set]
            reads = writes = idle = 0
            for moment in rises:
                if traces['enable'].before(moment) != '1':
                    idle += 1
                elif 'write' in traces:
                    if traces['write'].before(moment) == '1':
                        writes += 1
                    else:
                        reads += 1
                elif port[3] == 'write':
                    writes += 1
                else:
                    reads += 1
            missed = sum(1 for moment in root_edges[label]
                         if traces['enable'].before(moment) == '1' and moment not in rise_set)
            pulses[(name, clock, label)] = {'pulses': len(rises), 'reads': reads, 'writes': writes, 'idle': idle,
                                            'missed': missed, 'stray': len(stray)}
    stray = sum(entry['stray'] for entry in pulses.values())
    if stray:
        raise Failure(f'{stray} memory clock pulses fall between the edges of refclk, which a dump without cell '
                      'delays cannot give')

    # the window's own dump
    idle_dump = work / 'idle.vcd'
    started = time.time()
    window_dump(dump_path, idle_dump, start, end)
    print(f'power_window: window dump {idle_dump} written in {time.time() - started:.0f} s')

    # power at the typical corner with the layout's parasitics
    registers = sorted(name for name, (_, role) in roles.items() if role == 'flops')
    clocked = work / 'clocked.txt'
    clocked.write_text(''.join(f'{name}\t{" ".join(clock_pins_of(masters[name]))}\n' for name in registers + macros))

    # the layout's constraints name the slow library for their driving cells, which is not loaded here
    layout_sdc = work / 'layout.sdc'
    layout_sdc.write_text(f'# written by checks/power_window.py from {sdc} without the library names of the '
                          'driving cells\n' + re.sub(r'-library \S+ ', '', sdc.read_text()))
    results = {}
    for label, vcd in (('workload', dump_path), ('idle', idle_dump)):
        folder = work / 'timer' / label
        folder.mkdir(parents=True, exist_ok=True)
        env = {'POWER_OUT': str(folder), 'POWER_LEF_FILES': ' '.join(args.lef), 'POWER_LIB_FILES': ' '.join(args.lib),
               'POWER_NETLIST': str(netlist),
               'POWER_SDC': str(layout_sdc), 'POWER_SPEF': str(spef), 'POWER_DESIGN': args.design,
               'POWER_VCD': str(vcd), 'POWER_VCD_OPTIONS': args.vcd_options, 'POWER_SCOPE': TIMER_SCOPE,
               'POWER_CLOCKED': str(clocked)}
        log = folder / 'timer.log'
        seconds = run(f'{args.timer} checks/power_window.tcl', log, args.wall, env)
        results[label] = read_timer(folder, log)
        print(f'power_window: {label} timed in {seconds:.0f} s')

    return report(args, results, roles, pins, drivers, masters, macros, registers, pulses, macro_nets, figures,
                  statement, idle_flits, (end - start) * scale * 1e-12, (dump.last - dump.first) * scale * 1e-12,
                  dump_path, sim_log)


def report(args, results, roles, pins, drivers, masters, macros, registers, pulses, macro_nets, figures, statement,
           idle_flits, idle_seconds, workload_seconds, dump_path, sim_log):
    failed = []
    labels = ('workload', 'idle')
    seconds = {'workload': workload_seconds, 'idle': idle_seconds}
    out = [f'written by checks/power_window.py from the layout in {args.layout}, the dump {dump_path} '
           f'and the run log {sim_log}', '']

    # annotation and parasitics
    for label in labels:
        result = results[label]
        total = sum(result['counts'].values())
        share = (total - result['counts']['unannotated']) / total
        clock_share = result['clock_pins_read'] / result['clock_pins_total'] if result['clock_pins_total'] else 0.0
        line = (f'{label}: {total} pins, {100 * share:.2f}% annotated from the dump; clock pins of registers and '
                f'memories {result["clock_pins_total"]}, {100 * clock_share:.2f}% annotated')
        out.append(line)
        if share < MIN_ANNOTATED or clock_share < MIN_ANNOTATED:
            raise Failure(f'{label}: annotated share under {100 * MIN_ANNOTATED:.0f}% ({line})')
        switching_bare = [entry for entry in result['bare'] if entry[1] > 0 and entry[2] > 0]
        if switching_bare:
            raise Failure(f'{label}: {len(switching_bare)} switching nets with loads have no parasitics, such as the '
                          f'one driven by {switching_bare[0][0]}')
    out.append(f'drivers without parasitics in the layout\'s SPEF: {results["workload"]["bare_total"]}, none of them '
               'on a net that switches and has a load')
    out.append(statement)
    out.append(f'keep-alive idle flits in the window: {idle_flits["tx_start"]} sent at the PHY transmit pins, '
               f'{idle_flits["rx_start"]} received at the PHY receive pins')
    bench_figures = ', '.join(f'{name} {value}' for name, value in figures.items())
    out.append(f'workload run: {workload_seconds * 1e9:.3f} ns, bench figures {bench_figures}')
    out.append('')

    # every instance the timer reports needs a role, and the instances add up to the timer's total
    for label in labels:
        instances = results[label]['instances']
        unknown = [name for name in instances if name not in roles]
        if unknown:
            raise Failure(f'{label}: {len(unknown)} instances of the timer have no role, such as {unknown[0]}')
        summed = sum(entry['total'] for entry in instances.values())
        total = results[label]['groups']['Total']['total']
        if abs(summed - total) > max(1e-3 * total, 1e-6):
            raise Failure(f'{label}: the instances add up to {mw(summed)} mW against the timer\'s total {mw(total)} mW')

    # fixed figures of the limits
    try:
        limits = tomllib.loads(Path(args.limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f'unreadable limits {args.limits}: {error}')
    fixed_mw = limits.get('power', {}).get('macro_mw')
    if not isinstance(fixed_mw, dict) or not fixed_mw:
        raise Failure(f'{args.limits}: no [power.macro_mw] table')
    netlist_masters = collections.Counter(masters[name] for name in results['workload']['instances'])
    fixed = sum(netlist_masters[master] * float(value) for master, value in fixed_mw.items()) * 1e-3
    fixed_rows = [(master, netlist_masters[master], f'{float(value):.3f}', f'{netlist_masters[master] * float(value):.3f}')
                  for master, value in fixed_mw.items()]

    # memory clock pins: pulses times the Liberty energy at the pin's slew
    energies = clock_energies(args.macro_lib, set(MACRO_PORTS))
    clock_power = {}
    for label in labels:
        for (name, clock), _ in macro_nets.items():
            pin = f'{name}/{clock}'
            if pin not in results[label]['slews']:
                raise Failure(f'{label}: the timer gives no slew at {pin}')
            rise, fall = results[label]['slews'][pin]
            energy = energies[(masters[name], clock)][0](rise, fall)
            clock_power[(name, clock, label)] = (pulses[(name, clock, label)]['pulses'] * energy / seconds[label], energy)

    # groups
    out.append('power by group at the typical corner, mW')
    out.append('')
    rows = []
    for key in ('internal', 'switching', 'leakage'):
        rows.append((key, *(mw(results[label]['groups']['Total'][key]) for label in labels)))
    for group, name in (('Sequential', 'sequential'), ('Combinational', 'combinational'),
                        ('Clock', 'clock network'), ('Macro', 'macro')):
        rows.append((name, *(mw(results[label]['groups'][group]['total']) for label in labels)))
    totals = {label: results[label]['groups']['Total']['total'] for label in labels}
    rows.append(('controlled (the timer\'s total)', *(mw(totals[label]) for label in labels)))
    rows.append(('fixed per-macro figures of the limits', mw(fixed), mw(fixed)))
    rows.append(('total', *(mw(totals[label] + fixed) for label in labels)))
    table(rows, ('group', 'workload', 'idle window'), out)
    table(fixed_rows, ('fixed figure', 'instances', 'mW each', 'mW'), out)

    # units
    out.append('controlled power by unit (top-level instance path), mW')
    out.append('')
    units = collections.defaultdict(lambda: {'cells': 0, 'workload': 0.0, 'idle': 0.0, 'fixed': 0.0})
    for name in results['workload']['instances']:
        unit = units[unit_of(name)]
        unit['cells'] += 1
        for label in labels:
            unit[label] += results[label]['instances'][name]['total']
        unit['fixed'] += float(fixed_mw.get(masters[name], 0.0)) * 1e-3
    rows = [(unit, entry['cells'], mw(entry['workload']), mw(entry['idle']), mw(entry['fixed']),
             f'{100 * entry["workload"] / totals["workload"]:.1f}%')
            for unit, entry in sorted(units.items(), key=lambda item: -item[1]['workload'])]
    rows.append(('total', sum(entry['cells'] for entry in units.values()), mw(totals['workload']), mw(totals['idle']),
                 mw(fixed), '100.0%'))
    table(rows, ('unit', 'cells', 'workload', 'idle window', 'fixed figures', 'workload share'), out)

    # roles; a memory and a register are split over several rows
    gated = gated_registers(registers, pins, drivers, masters)
    role_power = collections.defaultdict(collections.Counter)
    role_cells = collections.Counter()
    for name in results['workload']['instances']:
        master, role = roles[name]
        shares = collections.defaultdict(dict)
        for label in labels:
            entry = results[label]['instances'][name]
            if master in MACRO_PORTS:
                clocks = 0.0
                for clock, *_ in MACRO_PORTS[master]:
                    watts = clock_power[(name, clock, label)][0]
                    clocks += watts
                    shares[f'memory clock pins, {unit_kind(unit_of(name))} {master} {clock}'][label] = watts
                shares['memory data pins and outputs'][label] = entry['internal'] + entry['switching'] - clocks
                shares['memory leakage'][label] = entry['leakage']
            elif role == 'macros':
                shares['PHY, switching of the nets it drives'][label] = entry['total']
            elif role == 'flops':
                clock = results[label]['clock_only'].get(name)
                if clock is None:
                    raise Failure(f'{label}: no clock pin power of register {name}')
                shares['registers, clock pins behind a clock gate' if name in gated else
                       'registers, clock pins from the root'][label] = clock
                shares['registers, data pins, outputs and leakage'][label] = entry['total'] - clock
            else:
                shares[role][label] = entry['total']
        for row, watts in shares.items():
            role_cells[row] += 1
            role_power[row].update(watts)
    order = sorted(row for row in role_power if row.startswith('memory clock pins'))
    order += ['memory data pins and outputs', 'memory leakage', 'PHY, switching of the nets it drives',
              'registers, clock pins behind a clock gate', 'registers, clock pins from the root',
              'registers, data pins, outputs and leakage'] + ROLE_ROWS
    unexpected = [row for row in role_power if row not in order]
    if unexpected:
        raise Failure(f'roles without a row: {unexpected}')
    rows = [(row, role_cells[row], mw(role_power[row]['workload']), mw(role_power[row]['idle']),
             f'{100 * role_power[row]["workload"] / totals["workload"]:.1f}%',
             f'{100 * role_power[row]["idle"] / totals["idle"]:.1f}%') for row in order if row in role_power]
    for label in labels:
        summed = sum(entry[label] for entry in role_power.values())
        if abs(summed - totals[label]) > max(1e-3 * totals[label], 1e-6):
            raise Failure(f'{label}: the roles add up to {mw(summed)} mW against the timer\'s total {mw(totals[label])} mW')
    rows.append(('total', '', mw(totals['workload']), mw(totals['idle']), '100.0%', '100.0%'))
    out.append('controlled power by role, mW; a memory or register counts once in each of its rows')
    out.append('')
    table(rows, ('role', 'cells', 'workload', 'idle window', 'workload share', 'idle share'), out)
    unclocked = sum(1 for name in gated if results['workload']['clock_density'].get(name, 0.0) == 0.0)
    out.append(f'registers behind a clock gate: {len(gated)} of {len(registers)}, of which {unclocked} had no clock '
               'pulse in the workload run')
    for label in labels:
        own = sum(clock_power[(name, clock, label)][0] for (name, clock) in macro_nets)
        timer = sum(results[label]['clock_only'][name] for name in macros)
        line = f'{label}: memory clock pins {mw(own)} mW as pulses times the Liberty energy, {mw(timer)} mW as the timer gives them'
        if abs(own - timer) > max(0.01 * timer, 1e-6):
            raise Failure(f'{line}, more than 1% apart')
        out.append(line)
    out.append('')

    # pulses of every memory clock pin
    for label, title in (('workload', 'the workload run'), ('idle', 'the idle window')):
        out.append(f'memory clock pulses in {title}; an access is sampled at the pulse, and an access without a pulse '
                   'is an enable high at an edge of refclk with no pulse')
        out.append('')
        rows = []
        for (name, clock) in macro_nets:
            entry = pulses[(name, clock, label)]
            watts, energy = clock_power[(name, clock, label)]
            rows.append((name, clock, entry['pulses'], entry['reads'], entry['writes'], entry['idle'], entry['missed'],
                         f'{energy * 1e12:.3f}', mw(watts)))
        rows.append(('total', '', *(sum(pulses[(name, clock, label)][key] for name, clock in macro_nets)
                                    for key in ('pulses', 'reads', 'writes', 'idle', 'missed')), '',
                     mw(sum(clock_power[(name, clock, label)][0] for name, clock in macro_nets))))
        table(rows, ('memory', 'pin', 'pulses', 'with a read', 'with a write', 'without access',
                     'access without a pulse', 'pJ a pulse', 'mW'), out)

    # optional bars
    verdicts = []
    workload_total = totals['workload'] + fixed
    if args.max_workload_mw is not None:
        verdicts.append((workload_total * 1e3 <= args.max_workload_mw,
                         f'workload power {mw(workload_total)} mW, at most {args.max_workload_mw:.3f} mW'))
    if args.max_idle_controlled_mw is not None:
        verdicts.append((totals['idle'] * 1e3 <= args.max_idle_controlled_mw,
                         f'idle controlled power {mw(totals["idle"])} mW, at most {args.max_idle_controlled_mw:.3f} mW'))
    if args.no_pulse_without_access:
        for label in labels:
            idle = sum(pulses[(name, clock, label)]['idle'] for name, clock in macro_nets)
            verdicts.append((idle == 0, f'{label}: {idle} memory clock pulses without access, none allowed'))

    text = '\n'.join(out)
    print(text)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text + '\n')
    for passed, line in verdicts:
        print(f'power_window: {"PASS" if passed else "FAIL"} {line}')
        failed += [] if passed else [line]
    summary = (f'workload {mw(workload_total)} mW (controlled {mw(totals["workload"])} mW), idle window '
               f'{mw(totals["idle"] + fixed)} mW (controlled {mw(totals["idle"])} mW), tables in {args.report}')
    if failed:
        print(f'power_window: FAIL, {len(failed)} of {len(verdicts)} bars missed; {summary}')
    else:
        print(f'power_window: PASS, {summary}')
    return failed


if __name__ == '__main__':
    main()
