import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.reference import (FLIT_SIZE, HALF_PAYLOAD, PAYLOAD_SIZE, Receiver, crc16, go_back_n,
                             pack, read_half, unpack)


def flits(count, seed):
    generator = random.Random(seed)
    result = []
    for index in range(count):
        header = index << 2 | generator.randrange(3)
        result.append(header.to_bytes(2, "little") + bytes(generator.randrange(256) for _ in range(FLIT_SIZE - 2)))
    return result


def whole_in_second_half(payloads, sent):
    # link flits whose second half holds a whole flit
    stream = b"".join(payloads)
    found = set()
    position = 0
    for flit in sent:
        position = stream.index(flit, position)
        first, last = position // HALF_PAYLOAD, (position + FLIT_SIZE - 1) // HALF_PAYLOAD
        if first == last and first % 2:
            found.add(first // 2)
        position += FLIT_SIZE
    return sorted(found)


def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1


@pytest.mark.parametrize("offset", range(PAYLOAD_SIZE))
def test_halves_read_like_whole_payloads(offset):
    sent = flits(8, offset)
    payloads = pack(sent, offset=offset)
    partial = b""
    received = []
    for index, payload in enumerate(payloads):
        start = offset if index == 0 else 0
        for half in (0, 1):
            found, partial = read_half(payload, half, partial, start)
            received += found
    assert partial == b""
    assert received == unpack(payloads, offset) == sent


@pytest.mark.parametrize("offset", range(0, PAYLOAD_SIZE, 4))
@pytest.mark.parametrize("failed", range(6))
def test_replay_after_a_failed_half_delivers_each_flit_once(offset, failed):
    sent = flits(10, failed * 1000 + offset)
    payloads = pack(sent)
    delivered, sends = go_back_n(payloads, {(failed // 2, failed % 2)})
    assert delivered == sent
    assert sends == len(payloads) + (failed // 2 < len(payloads))


@pytest.mark.parametrize("seed", range(40))
def test_replays_after_several_failures(seed):
    generator = random.Random(seed)
    sent = flits(12, seed)
    payloads = pack(sent)
    failures = {(generator.randrange(3 * len(payloads)), generator.randrange(2)) for _ in range(4)}
    delivered, _ = go_back_n(payloads, failures)
    assert delivered == sent


def test_flit_wholly_in_second_half_is_delivered_once():
    sent = flits(12, 7)
    payloads = pack(sent)
    targets = whole_in_second_half(payloads, sent)
    assert targets
    delivered, _ = go_back_n(payloads, {(targets[0], 0)})
    assert delivered == sent


def test_replayed_first_half_is_skipped_but_checked():
    sent = flits(6, 3)
    payloads = pack(sent)
    receiver = Receiver()
    assert receiver.receive(0, payloads[0], True, False) == "nak"
    before = list(receiver.delivered)
    assert receiver.receive(0, payloads[0], False, True) == "nak"
    assert receiver.delivered == before
    assert receiver.receive(0, payloads[0], True, True) == "ack"
    assert receiver.receive(0, payloads[0]) == "duplicate"
    assert receiver.receive(2, payloads[1]) == "nak"
