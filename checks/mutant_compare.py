#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from mutant import MUTANTS

FIELDS = ['cycle', 'tx_ready', 'tx_cfg_ready', 'tx_credit', 'credit_reset', 'rx_valid', 'rx_data', 'rx_class',
          'rx_last', 'rx_abort', 'rx_cfg', 'retrain', 'phy_tx_valid', 'phy_tx_start', 'phy_tx_data']
HEX_FIELDS = {'rx_data', 'phy_tx_data'}


class Unreadable(Exception):
    pass


# A run that fails stops the simulator at the bench's own verdict, before the closing line of
# its dump, so that dump is taken as it stands when the log holds that verdict.
def read_dump(path, stopped):
    try:
        lines = path.read_text().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f'{path}: {error}')
    if lines[0].split() != FIELDS:
        raise Unreadable(f'{path}: the first line does not name the dumped fields')
    if len(lines) < 3 or lines[-1] != '':
        raise Unreadable(f'{path}: cut short inside a line')
    if lines[-2].startswith('end '):
        rows = [line.split() for line in lines[1:-2]]
        if not rows or lines[-2] != f'end {len(rows)}':
            raise Unreadable(f'{path}: {len(rows)} cycles against the closing line "{lines[-2]}"')
    elif stopped:
        rows = [line.split() for line in lines[1:-1]]
    else:
        raise Unreadable(f'{path}: cut short, no closing line and no verdict of the bench')
    for index, row in enumerate(rows):
        if len(row) != len(FIELDS) or row[0] != str(index + 1):
            raise Unreadable(f'{path}: line {index + 2} is not cycle {index + 1} with {len(FIELDS)} fields')
        for name, value in zip(FIELDS[1:], row[1:]):
            if not re.fullmatch('[0-9a-f]+' if name in HEX_FIELDS else '[01]+', value):
                raise Unreadable(f'{path}: cycle {index + 1}: {name} is "{value}"')
    return rows


# a run passes as make bench judges it: exit 0, no BENCH FAIL line, and BENCH PASS last
# before the simulator's closing lines; the second value tells whether the bench gave its verdict
def run_result(folder, run):
    try:
        status = int((folder / f'{run}.exit').read_text())
        log = (folder / f'{run}.log').read_text()
    except (OSError, ValueError, UnicodeDecodeError) as error:
        raise Unreadable(f'{folder}: no result of run {run}: {error}')
    lines = log.split('\n')
    stopped = any(re.fullmatch(rf'BENCH FAIL: \d+ errors in run {run}', line) for line in lines)
    for index, line in enumerate(lines):
        if re.match(r'- .*Verilog \$finish', line):
            lines = lines[:index]
            break
    lines = [line for line in lines if line.strip() and not line.startswith('FIGURE ')]
    if status == 0 and lines and lines[-1] == 'BENCH PASS' and 'BENCH FAIL' not in log:
        return None, False
    first = next((line.strip() for line in log.split('\n') if 'BENCH FAIL' in line or '%Error' in line),
                 'BENCH PASS' if status else 'BENCH PASS not the last line')
    return f'exit {status}, {first}', stopped


def difference(reference, mutant):
    changed = []
    for index, name in enumerate(FIELDS[1:], start=1):
        if reference[index] == mutant[index]:
            continue
        if name in HEX_FIELDS:
            bits = int(reference[index], 16) ^ int(mutant[index], 16)
            changed.append(f'{name} bits {bits.bit_length() - 1}:{(bits & -bits).bit_length() - 1} '
                           f'({bin(bits).count("1")} bits)')
        else:
            changed.append(f'{name} {reference[index]}/{mutant[index]}')
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('number', type=int)
    parser.add_argument('--reference', required=True, help='folder of the unmutated runs')
    parser.add_argument('--mutant', required=True, help='folder of the mutant runs')
    parser.add_argument('--runs', nargs='+', required=True)
    parser.add_argument('--show', type=int, default=10, help='differing cycles printed per run')
    args = parser.parse_args()

    label = f'mutant_compare: mutant {args.number}'
    if args.number not in MUTANTS:
        print(f'{label} FAIL, not a mutant of the draw')
        sys.exit(2)
    edit = MUTANTS[args.number]
    print(f'{label} ({edit}) against the unmutated design, {len(args.runs)} runs')

    unreadable = []
    failed_runs = []
    cycles = 0
    differing = {}
    for run in args.runs:
        try:
            results = {version: run_result(Path(folder), run)
                       for version, folder in (('unmutated', args.reference), ('mutant', args.mutant))}
            reference = read_dump(Path(args.reference) / f'{run}.dump', results['unmutated'][1])
            mutant = read_dump(Path(args.mutant) / f'{run}.dump', results['mutant'][1])
        except Unreadable as error:
            print(f'  {run}: unreadable, {error}')
            unreadable.append(run)
            continue
        for version, (failure, _stopped) in results.items():
            if failure:
                print(f'  {run}: the {version} run fails, {failure}')
                failed_runs.append(f'{run} ({version})')

        shown = 0
        cycles += len(reference)
        for index in range(max(len(reference), len(mutant))):
            if index >= len(reference) or index >= len(mutant):
                differing[run] = differing.get(run, 0) + 1
                continue
            changed = difference(reference[index], mutant[index])
            if not changed:
                continue
            valid = reference[index][FIELDS.index('phy_tx_valid')] + '/' + mutant[index][FIELDS.index('phy_tx_valid')]
            differing[run] = differing.get(run, 0) + 1
            shown += 1
            if shown <= args.show:
                if not any(item.startswith('phy_tx_valid ') for item in changed):
                    changed.append(f'phy_tx_valid {valid}')
                print(f'  {run} cycle {index + 1}: {", ".join(changed)}')
        if shown > args.show:
            print(f'  {run}: {shown - args.show} more differing cycles not shown')
        if len(reference) != len(mutant):
            print(f'  {run}: {len(reference)} cycles unmutated, {len(mutant)} in the mutant')
        print(f'  {run}: {len(reference)} cycles, {differing.get(run, 0)} differ')

    if unreadable:
        print(f'{label} FAIL, no usable dump or run result for {" ".join(unreadable)}')
        sys.exit(2)
    if failed_runs or differing:
        print(f'{label} FAIL, failing runs: {len(failed_runs)}, outputs differ in {sum(differing.values())} cycles'
              + (f' ({", ".join(f"{run} {count}" for run, count in differing.items())})' if differing else ''))
        sys.exit(1)
    print(f'{label} PASS, every run passes in both versions, and no output differs in {cycles} cycles')


if __name__ == '__main__':
    main()
