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
    # outside the draw: the bad input of the RTL comparison, the retry-68 pass-through stuck off
    'packer_pack_out': (
        'tx_packer.sv',
        'assign pack_out = mode_68 && data_beat_now;',
        "assign pack_out = mode_68 && 1'b0;"),
    # bit 2 of bytes_next inverted
    'unpacker_bytes_next_two': (
        'rx_unpacker.sv',
        'assign bytes_next_two = bytes_next + after_next_size;',
        'assign bytes_next_two = {bytes_next[7:3], ~bytes_next[2], bytes_next[1:0]} + after_next_size;'),
    # the idle flit of the wait due at a wait of 16 whether or not a change still waits
    'framer_wait_any': (
        'tx_framer.sv',
        "((wait_count == 5'(IDLE_WAIT) && change_waiting && !header1_clears) || quiet_count == 7'(IDLE_KEEPALIVE))",
        "((wait_count == 5'(IDLE_WAIT) && !header1_clears) || quiet_count == 7'(IDLE_KEEPALIVE))"),
    # no idle flit for a change that waits, which the testbench catches
    'framer_wait_off': (
        'tx_framer.sv',
        "((wait_count == 5'(IDLE_WAIT) && change_waiting && !header1_clears) || quiet_count == 7'(IDLE_KEEPALIVE))",
        "(1'b0 || quiet_count == 7'(IDLE_KEEPALIVE))"),
    # outside the draw: the bad input of the proofs of mutants 24 and 25, byte 2 of beat 0 taken as header
    'packer_header_lane': (
        'tx_packer.sv',
        "assign payload = !(slot_index == 2'd0 && lane < 2) && !(slot_index == 2'd3 && lane >= 30);",
        "assign payload = !(slot_index == 2'd0 && lane < 3) && !(slot_index == 2'd3 && lane >= 30);"),
    # outside the draw: the bad input of the proof of mutant 28, a beat that leaves for the framer after reset
    'packer_valid_reset': (
        'tx_packer.sv',
        "      link_valid <= 1'b0;\n      link_beat <= 3'd0;",
        "      link_valid <= 1'b1;\n      link_beat <= 3'd0;"),
    # outside the draw: the bad input of the paired proof, a flit that goes on forgets that it is ready
    'unpacker_ready_hold': (
        'rx_unpacker.sv',
        'flit_ready_next = flit_ready || ready_now;',
        'flit_ready_next = ready_now;'),
    # outside the draw: the bad input of the equivalence proof, which the testbench catches
    'link_mode_wait': (
        'link_ctrl.sv',
        "mode_wait <= 6'd0;",
        "mode_wait <= 6'd32;"),
    # bad inputs of the findings' checks (make findings-bad): a NAK replay leaves the replay timer running
    'retry_timer_nak': (
        'retry_buffer.sv',
        'if (outstanding_after == 6\'d0 || ack_frees || nak_replay || timer_replay) begin',
        'if (outstanding_after == 6\'d0 || ack_frees || timer_replay) begin'),
    # a NAK is taken whatever its acknowledgement
    'retry_nak_range': (
        'retry_buffer.sv',
        'assign nak_replay = ack_in_range && ack_nak && oldest_after != seq_next_after;',
        'assign nak_replay = ack_valid && ack_nak && oldest_after != seq_next_after;'),
    # every NAK request restarts the repeat count
    'checker_nak_restart': (
        'rx_checker.sv',
        "nak_timer <= nak_sent ? 7'd0 : nak_timer + 7'd1;",
        "nak_timer <= (nak_sent || nak_request) ? 7'd0 : nak_timer + 7'd1;"),
    # the north credit count wraps above 255
    'north_credit_wrap': (
        'rx_north.sv',
        "credit[c] <= sum[8] ? 8'hFF : sum[7:0];",
        'credit[c] <= sum[7:0];'),
    # a credit at the pins makes its class eligible in the same cycle
    'north_credit_early': (
        'rx_north.sv',
        "assign eligible[c] = class_present[c] && credit[c] != 8'd0 &&",
        "assign eligible[c] = class_present[c] && (credit[c] != 8'd0 || north_credit[c]) &&"),
    # the mismatch bit holds until the next entry into init
    'link_mismatch_hold': (
        'link_ctrl.sv',
        '    else if (init_flit_in_init) begin\n      mismatch <= mismatch_now;',
        '    else if (init_flit_in_init) begin\n      mismatch <= mismatch || mismatch_now;'),
    # a write of the mode in effect changes nothing, even while a change is pending
    'link_write_in_effect': (
        'link_ctrl.sv',
        'request_address == REG_MODE && request_mode != mode_target;',
        'request_address == REG_MODE && request_mode != mode;'),
    # the received bit waits only for the class queues to empty, not for 16 cycles in init
    'link_received_early': (
        'link_ctrl.sv',
        'else if (link_init && init_settled && rx_queues_empty) begin',
        'else if (link_init && rx_queues_empty) begin'),
    # the transmit path counts as drained with data flits in the retry buffer
    'packer_drained_retry': (
        'tx_packer.sv',
        '&& framer_idle && retry_empty;',
        '&& framer_idle;'),
    # a mode flit taken in the cycle of a MODE write sets the pending mode in place of the write
    'link_write_under_mode_flit': (
        'link_ctrl.sv',
        '    if (mode_write) begin\n      target_next = request_mode;',
        '    if (mode_write) begin\n      target_next = (mode_flit && !change_pending && received_mode != mode) ? received_mode : request_mode;'),
    # an init flit is adopted even in the cycle of a MODE write
    'link_adopt_with_write': (
        'link_ctrl.sv',
        '&& far_legal && far_wins && !mode_write;',
        '&& far_legal && far_wins;'),
    # a MODE write that suppresses an adoption leaves the mismatch bit clear
    'link_mismatch_unset': (
        'link_ctrl.sv',
        'assign mismatch_now = !class_match || (!mode_match && !adopt && !far_will_adopt);',
        'assign mismatch_now = !class_match || (!mode_match && !adopt && !far_will_adopt && !mode_write);'),
    # the mismatch bit holds while a change is pending, past the next init flit
    'link_mismatch_pending': (
        'link_ctrl.sv',
        '    else if (init_flit_in_init) begin\n      mismatch <= mismatch_now;',
        '    else if (init_flit_in_init) begin\n      mismatch <= mismatch_now || (mismatch && change_pending);'),
}

# numbers of the sign-off mutation draw at its current seed on release 4.0's RTL (07f7a44). The draw on
# the current RTL numbers 24, 25, 26 and 28 as 25, 26, 27 and 29, and keeps 90, 94 and 99
MUTANTS = {
    24: 'packer_slot_index',
    25: 'packer_lane_start',
    26: 'unpacker_bytes_next_two',
    28: 'packer_beat_reset',
    90: 'framer_wait_any',
    94: 'link_none_requested',
    99: 'framer_wait_off',
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutant', help='a number of the sign-off draw, or the name of an edit')
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument('--output', help='file to write the mutant to')
    target.add_argument('--folder', help='RTL folder whose file the mutant changes in place')
    parser.add_argument('--source', help='file to change in place of the one that the mutant names')
    args = parser.parse_args()

    if args.mutant.isdigit() and int(args.mutant) in MUTANTS:
        name = MUTANTS[int(args.mutant)]
    elif args.mutant in EDITS:
        name = args.mutant
    else:
        sys.exit(f'mutant {args.mutant}: FAIL, neither a mutant of the draw ({sorted(MUTANTS)}) nor an edit')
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
        sys.exit(f'mutant {args.mutant}: FAIL, {source} holds "{original}" {count} times, not once')

    # report the line that changes
    offset = next(index for index, (old, new) in enumerate(zip(original.split('\n'), mutated.split('\n'))) if old != new)
    line = text[:text.index(original)].count('\n') + 1 + offset
    before = original.split('\n')[offset].strip()
    after = mutated.split('\n')[offset].strip()

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text.replace(original, mutated))
    print(f'mutant {args.mutant} ({name}): {source} line {line}: "{before}" becomes "{after}" in {output}')


if __name__ == '__main__':
    main()
