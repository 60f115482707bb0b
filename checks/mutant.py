#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# mutations by name: module file, text that must occur exactly once, replacement
EDITS = {
    'packer_slot_index': (
        'tx_packer.sv',
        "assign slot_index = current_index + 2'(slot);",
        "assign slot_index = (slot == 3) ? {current_index[1], 1'b1} + 2'(slot) : current_index + 2'(slot);"),
    'packer_lane_start': (
        'tx_packer.sv',
        "assign enable = append && payload && 9'(32 * slot + lane) >= {1'b0, start_position} && 9'(32 * slot + lane) < end_position;",
        "assign enable = append && payload && ((slot == 0 && lane == 29) || 9'(32 * slot + lane) >= {1'b0, start_position}) && 9'(32 * slot + lane) < end_position;"),
    'packer_beat_reset': (
        'tx_packer.sv',
        "      link_valid <= 1'b0;\n      link_beat <= 3'd0;",
        "      link_valid <= 1'b0;\n      link_beat <= 3'd4;"),
    'link_none_requested': (
        'link_ctrl.sv',
        'assign none_requested = !far_requested && !mode_requested;',
        'assign none_requested = !far_requested;'),
    'link_mode_wait': (
        'link_ctrl.sv',
        "mode_wait <= 6'd0;",
        "mode_wait <= 6'd32;"),
    'framer_crc_load': (
        'tx_framer.sv',
        "      if (partial_valid) begin\n        crc_running <= crc_full;",
        "      if (1'b1) begin\n        crc_running <= crc_full;"),
}

# numbers of the sign-off mutation draw at its current seed on the current RTL
MUTANTS = {
    23: 'packer_slot_index',
    24: 'packer_lane_start',
    26: 'packer_beat_reset',
    93: 'link_none_requested',
    96: 'framer_crc_load',
    99: 'link_mode_wait',
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('number', type=int)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument('--output', help='file to write the mutant to')
    target.add_argument('--folder', help='RTL folder whose file the mutant changes in place')
    parser.add_argument('--source', help='file to change in place of the one that the mutant names')
    args = parser.parse_args()

    if args.number not in MUTANTS:
        sys.exit(f'mutant {args.number}: FAIL, not a mutant of the draw ({sorted(MUTANTS)})')
    name = MUTANTS[args.number]
    module, original, mutated = EDITS[name]
    if args.folder:
        source = Path(args.folder) / module
        output = source
    else:
        source = Path(args.source or Path('rtl') / module)
        output = Path(args.output)
    text = source.read_text()

    # the text must match exactly once, so that the copy holds this mutant and no other change
    count = text.count(original)
    if count != 1:
        sys.exit(f'mutant {args.number}: FAIL, {source} holds "{original}" {count} times, not once')

    # report the line that changes
    offset = next(index for index, (old, new) in enumerate(zip(original.split('\n'), mutated.split('\n'))) if old != new)
    line = text[:text.index(original)].count('\n') + 1 + offset
    before = original.split('\n')[offset].strip()
    after = mutated.split('\n')[offset].strip()

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text.replace(original, mutated))
    print(f'mutant {args.number} ({name}): {source} line {line}: "{before}" becomes "{after}" in {output}')


if __name__ == '__main__':
    main()
