#!/usr/bin/env python3
import argparse
import re
import sys

THRESHOLDS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
STANDARD_CELL = re.compile(r'^(\w+)_ASAP7_75t_(\w+)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
DECLARATIONS = ('module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', '`')


def def_masters(path):
    masters = []
    declared = None
    with open(path) as file:
        inside = False
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'COMPONENTS':
                declared = int(words[1])
                inside = True
            elif words[:2] == ['END', 'COMPONENTS']:
                inside = False
            elif inside and words[0] == '-':
                masters.append(words[2])
    if declared is None or declared != len(masters) or inside:
        raise ValueError(f'{path}: COMPONENTS declares {declared}, read {len(masters)}')
    return masters


def netlist_masters(path):
    masters = []
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/|//[^\n]*', '', file.read(), flags=re.S)
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(DECLARATIONS):
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\(', statement)
        if not match:
            raise ValueError(f'{path}: cannot read "{statement[:60]}"')
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='a DEF or a flat Verilog netlist')
    parser.add_argument('--limit', type=float, default=25.0, help='largest SLVT share in percent')
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith('.def') else netlist_masters(args.design)
    except (OSError, ValueError) as error:
        print(f'vt_share: FAIL, {error}')
        return 1

    counts = {name: 0 for name in THRESHOLDS.values()}
    physical = 0
    macros = 0
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        elif match.group(2) in THRESHOLDS:
            counts[THRESHOLDS[match.group(2)]] += 1
        else:
            print(f'vt_share: FAIL, {master} has no known threshold')
            return 1

    total = sum(counts.values())
    if total == 0:
        print(f'vt_share: FAIL, no standard cells in {args.design}')
        return 1
    for name, count in counts.items():
        print(f'vt_share: {name:4} {count:7d}  {100.0 * count / total:5.1f} %')
    print(f'vt_share: {total} standard cells, leaving out {physical} tap, fill and decap cells and {macros} macros')
    share = 100.0 * counts['SLVT'] / total
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'vt_share: {verdict}, SLVT {share:.1f} % of cells against the limit of {args.limit:g} % in {args.design}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
