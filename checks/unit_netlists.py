#!/usr/bin/env python3
"""Compare two flat netlists unit by unit, up to the numbers that synthesis gives its own nets and cells."""

import argparse
import gzip
import re
import sys
from collections import Counter

# synthesis numbers the nets and cells that the RTL does not name (_1234_, u_rx_checker._0625_)
MADE_UP = re.compile(r'(^|\.)_\d+_$')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$')
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


class Unreadable(Exception):
    pass


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def expand(expression, path, number):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise Unreadable(f'{path}:{number}: unclosed concatenation')
        return [identifier(part) for part in expression[1:-1].split(',')]
    if CONSTANT.match(expression):
        raise Unreadable(f'{path}:{number}: constant {expression} on a pin, where tie cells are expected')
    return [identifier(expression)]


def read_netlist(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    cells = {}
    modules = 0
    state = 'outside'
    current = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if state in ('header', 'declaration'):
            if stripped.endswith(';'):
                state = 'body'
            continue
        if state == 'cell':
            if stripped == ');':
                name, kind, pins = current
                if name in cells:
                    raise Unreadable(f'{path}:{number}: cell {name} appears twice')
                cells[name] = (kind, pins)
                state = 'body'
                continue
            match = CONNECTION.match(line)
            if not match:
                raise Unreadable(f'{path}:{number}: unparsed connection: {stripped[:80]}')
            nets = expand(match.group(2), path, number)
            if len(nets) == 1:
                current[2].append((match.group(1), nets[0]))
            else:
                current[2].extend((f'{match.group(1)}[{len(nets) - 1 - index}]', net)
                                  for index, net in enumerate(nets))
            continue
        if not stripped or stripped.startswith(('/*', '//')):
            continue
        if state == 'outside':
            if not stripped.startswith('module'):
                raise Unreadable(f'{path}:{number}: unparsed line outside a module: {stripped[:80]}')
            modules += 1
            state = 'body' if stripped.endswith(';') else 'header'
            continue
        if stripped == 'endmodule':
            state = 'outside'
            continue
        if stripped.startswith(('input', 'output', 'inout', 'wire')):
            state = 'body' if stripped.endswith(';') else 'declaration'
            continue
        match = INSTANCE.match(line)
        if not match:
            raise Unreadable(f'{path}:{number}: unparsed line: {stripped[:80]}')
        current = (identifier(match.group(2)), match.group(1), [])
        state = 'cell'
    if modules != 1:
        raise Unreadable(f'{path}: {modules} modules, where one flat module is expected')
    if state != 'outside':
        raise Unreadable(f'{path}: the netlist ends inside a module')
    if not cells:
        raise Unreadable(f'{path}: no cells')
    return cells


def read_directions(paths):
    outputs = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        try:
            with opener(path, 'rt') as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f'{path}: {error}')
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1) == 'cell':
                cell = match.group(2)
                outputs.setdefault(cell, set())
            elif match.group(1):
                pin = match.group(2).split('[')[0]
            elif cell and pin and match.group(3) == 'output':
                outputs[cell].add(pin)
    return outputs


def unit_cells(cells, prefix):
    return {name for name in cells if name.startswith(prefix + '.')}


# made-up cells without a path, as flat synthesis writes them, belong to no unit by name. With
# --cones they are counted with every unit whose named cells they feed with no named cell between
def cone_cells(cells, members, outputs):
    drivers = {}
    for name, (kind, pins) in cells.items():
        if kind not in outputs:
            raise Unreadable(f'no Liberty view gives the pin directions of {kind}')
        for pin, net in pins:
            if pin.split('[')[0] in outputs[kind]:
                drivers[net] = name
    found = set()
    stack = [name for name in members if not MADE_UP.search(name)]
    while stack:
        name = stack.pop()
        kind, pins = cells[name]
        for pin, net in pins:
            if pin.split('[')[0] in outputs[kind]:
                continue
            driver = drivers.get(net)
            pathless = driver and '.' not in driver and MADE_UP.search(driver)
            if pathless and driver not in found and driver not in members:
                found.add(driver)
                stack.append(driver)
    return found


# nets and made-up cells are named by colour refinement from the named cells inward, on both
# netlists with one table, so that equal structures get equal colours. A named cell keeps its name
# as its colour, so a change spreads no further than the registers around it. A net that also
# reaches cells outside the unit is marked, but its outside connections are not followed
def refine(sides):
    table = {}

    def colour(key):
        return table.setdefault(key, len(table))

    states = []
    for cells, members in sides:
        nets = {}
        for name in members:
            for pin, net in cells[name][1]:
                nets.setdefault(net, []).append((name, pin))
        outside = set()
        for name, (kind, pins) in cells.items():
            if name not in members:
                outside.update(net for _, net in pins if net in nets)
        named = {name for name in members if not MADE_UP.search(name)}
        cell_colour = {name: colour(('cell', cells[name][0], name if name in named else '')) for name in members}
        net_colour = {net: colour(('net', '' if MADE_UP.search(net) else net, net in outside)) for net in nets}
        states.append([cells, members, named, nets, cell_colour, net_colour, outside])

    previous = None
    for _ in range(1000):
        counts = []
        for state in states:
            cells, members, named, nets, cell_colour, net_colour, outside = state
            net_colour = {net: colour((net_colour[net], tuple(sorted((cell_colour[name], pin) for name, pin in links))))
                          for net, links in nets.items()}
            cell_colour = {name: cell_colour[name] if name in named else
                           colour((cell_colour[name], tuple(sorted((pin, net_colour[net])
                                                                   for pin, net in cells[name][1]))))
                           for name in members}
            state[4:6] = [cell_colour, net_colour]
            counts.append((len(set(cell_colour.values())), len(set(net_colour.values()))))
        if counts == previous:
            break
        previous = counts
    else:
        raise Unreadable('colour refinement did not settle in 1000 rounds')

    # named cells are compared by their connections, made-up ones by their colour
    results = []
    for cells, members, named, nets, cell_colour, net_colour, outside in states:
        records = Counter()
        for name in members:
            if name in named:
                records[colour((name, cells[name][0], tuple(sorted((pin, net_colour[net])
                                                                   for pin, net in cells[name][1]))))] += 1
            else:
                records[cell_colour[name]] += 1
        results.append((records, {net: net_colour[net] for net in outside}))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist_a')
    parser.add_argument('netlist_b')
    parser.add_argument('--equal', nargs='+', default=[], metavar='PREFIX',
                        help='unit instance paths whose cells must be the same in both netlists')
    parser.add_argument('--other', nargs='+', default=[], metavar='PREFIX',
                        help='unit instance paths that are reported only')
    parser.add_argument('--cones', action='store_true',
                        help='count made-up cells without a path with the units that they feed')
    parser.add_argument('--liberty', nargs='+', default=[], metavar='FILE',
                        help='Liberty files that give the pin directions, needed by --cones')
    args = parser.parse_args()

    if not args.equal:
        print('unit_netlists: FAIL, no unit is named that must be equal')
        return 2
    try:
        if args.cones and not args.liberty:
            raise Unreadable('--cones needs --liberty')
        netlists = [read_netlist(args.netlist_a), read_netlist(args.netlist_b)]
        outputs = read_directions(args.liberty) if args.cones else None
        rows = []
        for prefix in args.equal + args.other:
            sides = []
            for cells in netlists:
                members = unit_cells(cells, prefix)
                if args.cones:
                    members |= cone_cells(cells, members, outputs)
                sides.append((cells, members))
            if not sides[0][1] and not sides[1][1]:
                raise Unreadable(f'no cell of either netlist lies under {prefix}')
            rows.append((prefix, prefix in args.equal, sides, *refine(sides)))
    except Unreadable as error:
        print(f'unit_netlists: FAIL, {error}')
        return 2

    print(f'{"unit":48} {"must":>5} {"cells A":>8} {"cells B":>8} {"named A":>8} {"named B":>8} '
          f'{"A only":>7} {"B only":>7}  result')
    differing = []
    joins = [{}, {}]
    for prefix, must, sides, (cells_a, borders_a), (cells_b, borders_b) in rows:
        named = [sum(1 for name in members if not MADE_UP.search(name)) for _, members in sides]
        only_a = sum((cells_a - cells_b).values())
        only_b = sum((cells_b - cells_a).values())
        same = only_a == 0 and only_b == 0
        if must and not same:
            differing.append(prefix)
        if must:
            for side, borders in enumerate((borders_a, borders_b)):
                for net, colour in borders.items():
                    joins[side].setdefault(net, []).append((prefix, colour))
        print(f'{prefix:48} {"equal" if must else "-":>5} {len(sides[0][1]):8} {len(sides[1][1]):8} '
              f'{named[0]:8} {named[1]:8} {only_a:7} {only_b:7}  {"identical" if same else "different"}')

    # the colours of a unit do not show which border net it drives or reads, since synthesis
    # numbers these nets anew. A net that joins two units that must be equal is therefore named by
    # its colour in each of them, and these names must match as well
    joins = [Counter(tuple(sorted(entries)) for entries in side.values() if len(entries) > 1) for side in joins]
    only_a = sum((joins[0] - joins[1]).values())
    only_b = sum((joins[1] - joins[0]).values())
    same = only_a == 0 and only_b == 0
    if not same:
        differing.append('joins')
    print(f'{"joins between these units (nets)":48} {"equal":>5} {sum(joins[0].values()):8} '
          f'{sum(joins[1].values()):8} {"-":>8} {"-":>8} {only_a:7} {only_b:7}  {"identical" if same else "different"}')

    if differing:
        print(f'unit_netlists: FAIL, {len(differing)} of {len(args.equal) + 1} comparisons that must be equal differ: '
              + ' '.join(differing))
        return 1
    print(f'unit_netlists: PASS, all {len(args.equal)} units that must be equal, and the joins between them, '
          'are identical')
    return 0


if __name__ == '__main__':
    sys.exit(main())
