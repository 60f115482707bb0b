#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from mutant_compare import FIELDS, Unreadable, difference, read_dump, run_result

# A data output carries no value while its own valid is low in both versions, so a change there
# is class a. Every other change, a valid among them, is class b.
DATA_VALID = {'rx_data': 'rx_valid', 'phy_tx_data': 'phy_tx_valid'}


def classes_of(release, checkout):
    classes = {}
    for index, name in enumerate(FIELDS[1:], start=1):
        if release[index] == checkout[index]:
            continue
        valid = FIELDS.index(DATA_VALID[name]) if name in DATA_VALID else None
        idle = valid is not None and release[valid] == '0' and checkout[valid] == '0'
        classes[name] = 'a' if idle else 'b'
    return classes


# consecutive cycles with the same fields and class form one span
def spans_of(cycles):
    spans = []
    for cycle, key in cycles:
        if spans and spans[-1][1] == cycle - 1 and spans[-1][2] == key:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle, key])
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help='folder of the release runs')
    parser.add_argument('--checkout', required=True, help='folder of the runs compared against the release')
    parser.add_argument('--runs', nargs='+', required=True)
    parser.add_argument('--strict', action='store_true', help='fail on class a differences too')
    parser.add_argument('--show', type=int, default=20, help='class b cycles and class a spans printed per run')
    parser.add_argument('--list', help='file to list every span of differing cycles in')
    args = parser.parse_args()

    release_name = Path(args.release).name
    checkout_name = Path(args.checkout).name
    print(f'rtl_compare: {checkout_name} against {release_name}, {len(args.runs)} runs')
    print('rtl_compare: class a is rx_data with rx_valid low, or phy_tx_data with phy_tx_valid low, in both versions;'
          ' class b is every other difference')

    unreadable = []
    failed_runs = []
    cycles = 0
    counts = {'a': {}, 'b': {}}
    listing = ['run first last cycles class fields']
    for run in args.runs:
        try:
            results = {name: run_result(Path(folder), run)
                       for name, folder in ((release_name, args.release), (checkout_name, args.checkout))}
            release = read_dump(Path(args.release) / f'{run}.dump', results[release_name][1])
            checkout = read_dump(Path(args.checkout) / f'{run}.dump', results[checkout_name][1])
        except Unreadable as error:
            print(f'  {run}: unreadable, {error}')
            unreadable.append(run)
            continue
        for name, (failure, _stopped) in results.items():
            if failure:
                print(f'  {run}: the {name} run fails, {failure}')
                failed_runs.append(f'{run} ({name})')

        differing = []
        fields = {}
        count_a = 0
        count_b = 0
        for index in range(min(len(release), len(checkout))):
            classes = classes_of(release[index], checkout[index])
            if not classes:
                continue
            kind = 'b' if 'b' in classes.values() else 'a'
            differing.append((index + 1, (kind, tuple(classes.items()))))
            for name, field_class in classes.items():
                fields[(name, field_class)] = fields.get((name, field_class), 0) + 1
            if kind == 'a':
                count_a += 1
                continue
            count_b += 1
            if count_b <= args.show:
                valids = ', '.join(f'{name} {release[index][FIELDS.index(name)]}/{checkout[index][FIELDS.index(name)]}'
                                   for name in ('rx_valid', 'phy_tx_valid'))
                print(f'  {run} cycle {index + 1}: class b, {", ".join(difference(release[index], checkout[index]))}'
                      f' ({valids})')
        extra = abs(len(release) - len(checkout))
        if extra:
            print(f'  {run}: {len(release)} cycles in {release_name}, {len(checkout)} in {checkout_name},'
                  f' the {extra} cycles past the shorter dump are class b')
            fields[('cycles past the shorter dump', 'b')] = extra

        # class a as spans, since the free data outputs change in long stretches
        spans = spans_of(differing)
        for first, last, (kind, classes) in spans:
            names = ','.join(f'{name}:{field_class}' for name, field_class in classes)
            listing.append(f'{run} {first} {last} {last - first + 1} {kind} {names}')
        if extra:
            shorter = min(len(release), len(checkout))
            listing.append(f'{run} {shorter + 1} {shorter + extra} {extra} b past_the_shorter_dump')
        spans = [span for span in spans if span[2][0] == 'a']
        for first, last, (_kind, classes) in spans[:args.show]:
            names = ', '.join(name for name, _field_class in classes)
            print(f'  {run} cycles {first}-{last} ({last - first + 1}): class a, {names}')
        if len(spans) > args.show:
            print(f'  {run}: {len(spans) - args.show} more spans of class a not shown')
        if count_b > args.show:
            print(f'  {run}: {count_b - args.show} more cycles of class b not shown')

        count_b += extra
        cycles += max(len(release), len(checkout))
        if count_a:
            counts['a'][run] = count_a
        if count_b:
            counts['b'][run] = count_b
        by_field = ', '.join(f'{name} {count} (class {field_class})' for (name, field_class), count in fields.items())
        print(f'  {run}: {max(len(release), len(checkout))} cycles, {count_a + count_b} differ'
              f' (class a {count_a}, class b {count_b})' + (f': {by_field}' if by_field else ''))

    if args.list:
        Path(args.list).write_text('\n'.join(listing) + '\n')
        print(f'rtl_compare: every span of differing cycles is listed in {args.list}')

    def listed(kind):
        total = sum(counts[kind].values())
        runs = ', '.join(f'{run} {count}' for run, count in counts[kind].items())
        return f'{total} cycles' + (f' ({runs})' if runs else '')

    if unreadable:
        print(f'rtl_compare: FAIL, no usable dump or run result for {" ".join(unreadable)}')
        sys.exit(2)
    if failed_runs or counts['b'] or (args.strict and counts['a']):
        print(f'rtl_compare: FAIL, failing runs: {len(failed_runs)}, class b differences in {listed("b")},'
              f' class a differences in {listed("a")}' + (', strict' if args.strict else ''))
        sys.exit(1)
    if counts['a']:
        print(f'rtl_compare: PASS, every run passes in both versions, and {sum(counts["a"].values())} of {cycles}'
              f' cycles differ, every one of them class a ({", ".join(f"{run} {count}" for run, count in counts["a"].items())})')
    else:
        print(f'rtl_compare: PASS, every run passes in both versions, and no output differs in {cycles} cycles')


if __name__ == '__main__':
    main()
