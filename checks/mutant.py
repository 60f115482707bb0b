#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# numbers of the sign-off mutation draw at its current seed
MUTANTS = {
    93: ('rtl/link_ctrl.sv',
         'assign none_requested = !far_requested && !mode_requested;',
         'assign none_requested = !far_requested;'),
    99: ('rtl/link_ctrl.sv',
         "mode_wait <= 6'd0;",
         "mode_wait <= 6'd32;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('number', type=int, choices=sorted(MUTANTS))
    parser.add_argument('--output', required=True)
    parser.add_argument('--source', help='file to change in place of the one that the mutant names')
    args = parser.parse_args()

    source, original, mutated = MUTANTS[args.number]
    source = args.source or source
    text = Path(source).read_text()

    # the text must match exactly once, so that the copy holds this mutant and no other change
    count = text.count(original)
    if count != 1:
        sys.exit(f'mutant {args.number}: FAIL, {source} holds "{original}" {count} times, not once')
    line = text[:text.index(original)].count('\n') + 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text.replace(original, mutated))
    print(f'mutant {args.number}: {source} line {line}: "{original}" becomes "{mutated}" in {output}')


if __name__ == '__main__':
    main()
