#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDF([HL])x\w+_ASAP7_75t_(R|L|SL)$')
BUFFER = re.compile(r'^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$')
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
SKIPPED = ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', '/*', '//', '`')


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text


def read_netlist(path):
    cells = {}
    pins = {}
    loads = {}
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/', '', file.read(), flags=re.S)
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(SKIPPED):
            continue
        if statement.startswith('assign'):
            target, source = statement[len('assign'):].split('=', 1)
            name = 'assign ' + net_name(target)
            cells[name] = 'assign'
            pins[name] = {'A': net_name(source), 'Y': net_name(target)}
            loads.setdefault(net_name(source), []).append((name, 'A'))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(body):
            if not net or net.startswith('{'):
                continue
            pins[name][pin] = net_name(net)
            loads.setdefault(net_name(net), []).append((name, pin))
    return cells, pins, loads


def next_stage(net, cells, pins, loads):
    # every scan input and scan output reachable through buffers and inverters
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith('scan_out['):
            found.append(('port', net, parity))
        for inst, pin in loads.get(net, []):
            cell = cells[inst]
            if pin == 'SI' and SCAN_FLOP.match(cell):
                found.append(('flop', inst, parity))
            elif pin == 'A' and (cell == 'assign' or BUFFER.match(cell)) and 'Y' in pins[inst]:
                frontier.append((pins[inst]['Y'], parity))
            elif pin == 'A' and INVERTER.match(cell) and 'Y' in pins[inst]:
                frontier.append((pins[inst]['Y'], parity ^ 1))
    return found


def trace(chain, cells, pins, loads, flops):
    net = f'scan_in[{chain}]'
    parity = 0
    while True:
        found = next_stage(net, cells, pins, loads)
        where = flops[-1] if flops else net
        if len(found) != 1:
            targets = ', '.join(target for _, target, _ in found) or 'nothing'
            raise ValueError(f'chain {chain} after {where} reaches {targets}')
        kind, target, inversions = found[0]
        parity ^= inversions
        if kind == 'port':
            if target != f'scan_out[{chain}]':
                raise ValueError(f'chain {chain} ends at {target}')
            return parity
        if target in flops:
            raise ValueError(f'chain {chain} loops at {target}')
        flops.append(target)
        parity ^= 1
        net = pins[target].get('QN')
        if net is None:
            raise ValueError(f'chain {chain} stops at {target}, whose QN is not connected')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--expected', required=True)
    args = parser.parse_args()

    cells, pins, loads = read_netlist(args.netlist)
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)}
    errors = []
    rows = []
    on_chains = set()
    for chain in range(args.chains):
        flops = []
        try:
            parity = trace(chain, cells, pins, loads, flops)
        except ValueError as error:
            errors.append(str(error))
            on_chains.update(flops)
            continue
        edges = [SCAN_FLOP.match(cells[flop]).group(1) for flop in flops]
        # shift moves one bit a cycle only while no rising-edge flop feeds a falling-edge one
        for index in range(1, len(edges)):
            if edges[index - 1] == 'H' and edges[index] == 'L':
                errors.append(f'chain {chain}: rising-edge {flops[index - 1]} feeds falling-edge {flops[index]}')
        on_chains.update(flops)
        rows.append((chain, len(flops), edges.count('L'), parity, flops[0] if flops else '-', flops[-1] if flops else '-'))

    missing = scan_flops - on_chains
    if missing:
        errors.append(f'{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}')

    print(f'{"chain":>5} {"length":>6} {"falling":>7} {"inverting":>9}  first / last')
    for chain, length, falling, parity, first, last in rows:
        print(f'{chain:5d} {length:6d} {falling:7d} {"yes" if parity else "no":>9}  {first} / {last}')
    with open(args.expected, 'w') as file:
        file.write(f'# written by checks/scan_chains.py from {args.netlist}: chain, flops, inverting\n')
        for chain, length, falling, parity, first, last in rows:
            file.write(f'{chain} {length} {parity}\n')

    if errors or len(rows) != args.chains:
        for error in errors:
            print(f'scan_chains: {error}')
        print(f'scan_shift: FAIL, {len(errors)} faults in the chains of {args.netlist}')
        return 1
    print(f'scan_chains: {len(rows)} chains hold all {len(scan_flops)} scan flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())
