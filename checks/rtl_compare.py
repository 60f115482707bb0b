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


# Link flits at the PHY transmit pins, as (first cycle, kind, sequence number, beats). The H1 field
# and the two CRC fields are masked, because they change with the timing of the other flits
KINDS = {0: 'data', 1: 'idle', 2: 'init', 3: 'mode'}
MASKED = {3: 0xFFFF << 240, 4: 0xFFFF, 7: 0xFFFF << 240}


def link_flits(rows):
    valid = FIELDS.index('phy_tx_valid')
    start = FIELDS.index('phy_tx_start')
    data = FIELDS.index('phy_tx_data')
    flits = []
    for index, row in enumerate(rows):
        if row[valid] != '1':
            continue
        beat = int(row[data], 16)
        if row[start] == '1':
            flits.append([index + 1, KINDS[beat & 3], (beat >> 2) & 0xFF, []])
        if flits:
            flits[-1][3].append(beat & ~MASKED.get(len(flits[-1][3]), 0))
    return flits


# north flits of each class that end without rx_abort, in order
def north_flits(rows):
    columns = [FIELDS.index(name) for name in ('rx_valid', 'rx_data', 'rx_class', 'rx_last', 'rx_abort')]
    classes = {}
    beats = []
    for row in rows:
        valid, data, flit_class, last, abort = (row[column] for column in columns)
        if valid != '1':
            continue
        beats.append(data)
        if last == '1' or abort == '1':
            if abort != '1':
                classes.setdefault(flit_class, []).append(tuple(beats))
            beats = []
    return classes


# The first class b cycle of a run, judged for --expect-first idle: it must be the first beat of an
# idle flit that one version alone starts, while the other presents no beat
def first_is_idle(release, checkout, cycle):
    valid = FIELDS.index('phy_tx_valid')
    start = FIELDS.index('phy_tx_start')
    data = FIELDS.index('phy_tx_data')
    rows = (release[cycle - 1], checkout[cycle - 1])
    for one, other in (rows, rows[::-1]):
        if one[valid] == '1' and one[start] == '1' and int(one[data], 16) & 3 == 1 and other[valid] == '0':
            return True
    return False


def flit_summary(names, release, checkout):
    flits = [link_flits(release), link_flits(checkout)]
    counts = []
    for name, version in zip(names, flits):
        kinds = {kind: sum(1 for flit in version if flit[1] == kind) for kind in KINDS.values()}
        counts.append(f'{name} ' + ' '.join(f'{kind} {count}' for kind, count in kinds.items()))
    others = [[(flit[1], flit[2] if flit[1] == 'data' else 0, tuple(flit[3])) for flit in version if flit[1] != 'idle']
              for version in flits]
    north = [north_flits(release), north_flits(checkout)]
    return (f'link flits {"; ".join(counts)}; the other link flits {"the same" if others[0] == others[1] else "differ"}'
            f' apart from H1, CRC and cycle; north flits of each class without abort'
            f' {"the same" if north[0] == north[1] else "differ"}')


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
    parser.add_argument('--expect-first', choices=['idle'],
                        help='pass only if the first class b difference of every run is an idle flit that one version'
                             ' alone starts; the later differences are counted and classed by link flit')
    args = parser.parse_args()

    release_name = Path(args.release).name
    checkout_name = Path(args.checkout).name
    print(f'rtl_compare: {checkout_name} against {release_name}, {len(args.runs)} runs')
    print('rtl_compare: class a is rx_data with rx_valid low, or phy_tx_data with phy_tx_valid low, in both versions;'
          ' class b is every other difference')

    unreadable = []
    failed_runs = []
    first_not_idle = []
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

        if args.expect_first:
            first = next((cycle for cycle, (kind, _classes) in differing if kind == 'b'), None)
            if first is None and extra:
                first = min(len(release), len(checkout)) + 1
            if first is None:
                print(f'  {run}: no class b difference')
            elif first <= min(len(release), len(checkout)) and first_is_idle(release, checkout, first):
                print(f'  {run}: first class b difference in cycle {first}, an idle flit that one version alone starts')
            else:
                print(f'  {run}: first class b difference in cycle {first} is not an idle flit that one version alone starts')
                first_not_idle.append(run)
            print(f'  {run}: {flit_summary((release_name, checkout_name), release, checkout)}')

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
    if args.expect_first:
        if failed_runs or first_not_idle:
            print(f'rtl_compare: FAIL, failing runs: {len(failed_runs)}, runs whose first class b difference is not an'
                  f' idle flit: {len(first_not_idle)} ({" ".join(first_not_idle) or "none"})')
            sys.exit(1)
        print(f'rtl_compare: PASS, every run passes in both versions, and in every run with a class b difference the'
              f' first one is an idle flit that one version alone starts; class b differences in {listed("b")},'
              f' class a differences in {listed("a")}')
        return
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
