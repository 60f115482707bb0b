#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from mutant_compare import Unreadable, run_result

HEADER = ['instance', 'pin', 'pulses', 'accesses', 'writes', 'without_access']
PINS = {'fakeregfile_64x64': ('wclk', 'rclk'), 'fakeram_256x64': ('clk',)}


# memories of the design by the unit that holds them: model, instances per class or in all
def expected_memories(classes):
    return {
        'receive queue regfiles': ('u_rx_class_queue', 'fakeregfile_64x64', 4 * classes),
        'transmit queue regfiles': ('u_tx_ingress', 'fakeregfile_64x64', 4),
        'retry SRAMs': ('u_retry_buffer', 'fakeram_256x64', 4),
    }


# the table ends with a closing line that the last monitor writes, so a short table is seen
def read_table(path):
    try:
        lines = path.read_text().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f'{path}: {error}')
    if lines[0].split() != HEADER:
        raise Unreadable(f'{path}: the first line does not name the table columns')
    if len(lines) < 3 or lines[-1] != '' or lines[-2] != f'end {len(lines) - 3}':
        raise Unreadable(f'{path}: no closing line after {len(lines) - 2} rows')
    rows = []
    for number, line in enumerate(lines[1:-2], start=2):
        fields = line.split()
        if len(fields) != len(HEADER) or not all(re.fullmatch('[0-9]+', value) for value in fields[2:]):
            raise Unreadable(f'{path}: line {number} is not a row of {len(HEADER)} fields')
        instance, pin = fields[:2]
        pulses, accesses, writes, without = (int(value) for value in fields[2:])
        if accesses > pulses or writes > accesses or without != pulses - accesses:
            raise Unreadable(f'{path}: line {number} does not add up')
        rows.append((instance, pin, pulses, accesses, writes, without))
    return rows


def memory_kinds(rows, classes):
    pins = {}
    for instance, pin, *_counts in rows:
        pins.setdefault(instance, set()).add(pin)
    found = {}
    stray = []
    for instance, instance_pins in pins.items():
        kind = next((name for name, (unit, model, _count) in expected_memories(classes).items()
                     if f'.{unit}.' in f'.{instance}.' and instance_pins == set(PINS[model])), None)
        if kind:
            found[kind] = found.get(kind, 0) + 1
        else:
            stray.append(f'{instance} ({", ".join(sorted(instance_pins))})')
    return found, stray


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True, help='folder of the runs and their tables')
    parser.add_argument('--runs', nargs='+', required=True)
    parser.add_argument('--classes', type=int, required=True, help='receive classes of the design')
    args = parser.parse_args()

    folder = Path(args.folder)
    expected = expected_memories(args.classes)
    total = sum(count for _unit, _model, count in expected.values())
    print(f'macro_pulses: {folder.name}, {len(args.runs)} runs, {total} memories expected:'
          f' {", ".join(f"{count} {name}" for name, (_unit, _model, count) in expected.items())}')

    failed_runs = []
    missing = []
    miscounted = []
    idle_pins = {}
    idle_pulses = 0
    for run in args.runs:
        try:
            failure, _stopped = run_result(folder, run)
        except Unreadable as error:
            failure = str(error)
        if failure:
            print(f'  {run}: the run fails, {failure}')
            failed_runs.append(run)
        try:
            rows = read_table(folder / f'{run}.pulses')
        except Unreadable as error:
            print(f'  {run}: no table, {error}')
            missing.append(run)
            continue

        width = max(len(row[0]) for row in rows) if rows else 8
        print(f'  {run}:')
        print(f'    {"instance":<{width}}  {"pin":<4}  {"pulses":>8}  {"accesses":>8}  {"writes":>8}  {"without access":>14}')
        for instance, pin, pulses, accesses, writes, without in sorted(rows):
            print(f'    {instance:<{width}}  {pin:<4}  {pulses:>8}  {accesses:>8}  {writes:>8}  {without:>14}')
            if without:
                idle_pins[run] = idle_pins.get(run, 0) + 1
                idle_pulses += without

        found, stray = memory_kinds(rows, args.classes)
        wrong = [f'{found.get(name, 0)} {name} of {count}' for name, (_unit, _model, count) in expected.items()
                 if found.get(name, 0) != count]
        if stray:
            wrong.append(f'{len(stray)} other: {", ".join(stray)}')
        if wrong:
            print(f'  {run}: memory count wrong, {"; ".join(wrong)}')
            miscounted.append(run)
        print(f'  {run}: {len(rows)} clock pins of {sum(found.values()) + len(stray)} memories,'
              f' {idle_pins.get(run, 0)} pulsing without access')

    reasons = []
    if idle_pins:
        reasons.append(f'pulses without access on {sum(idle_pins.values())} pins'
                       f' ({", ".join(f"{run} {count}" for run, count in idle_pins.items())}), {idle_pulses} pulses')
    if failed_runs:
        reasons.append(f'failing runs {" ".join(failed_runs)}')
    if missing:
        reasons.append(f'no usable table for {" ".join(missing)}')
    if miscounted:
        reasons.append(f'memory count wrong in {" ".join(miscounted)}')
    if reasons:
        print(f'macro_pulses: FAIL for {"; ".join(reasons)}')
        sys.exit(1)
    print(f'macro_pulses: PASS, every run passes, and every clock pin of the {total} memories pulses only'
          f' in cycles in which its port reads or writes')


if __name__ == '__main__':
    main()
