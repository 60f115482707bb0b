import dataclasses
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.reference import (BEAT_ENDS, BEAT_STARTS, FLIT_BYTES, FLIT_SIZE, H0, H1, LINK_BYTES,
                             PAD_MARKER, PAYLOAD_SIZE, InitInfo, Kind, Mode, ModeInfo, Packer,
                             Request, Response, Unpacker, beat_bytes, beat_value, build,
                             build_link_flit, bytes_left, crc16, extract_payload, flit_class,
                             from_beats, idle_flit, init_flit, insert_payload, mode_flit, pack,
                             parse, protocol_header, to_beats, unpack)

# headers from Possumhaw-D2D specification, Link flits in the retry modes, and beats from
# Possumhaw-D2D interface, Configuration, as (field, msb, lsb)
H0_TABLE = [("kind", 1, 0), ("sequence", 9, 2)]
H1_TABLE = [("ack", 7, 0), ("nak", 8, 8), ("credit_class", 10, 9), ("credit_count", 15, 11)]
REQUEST_TABLE = [("write", 0, 0), ("address", 15, 8), ("data", 63, 32)]
RESPONSE_TABLE = [("write", 0, 0), ("address", 15, 8), ("error", 16, 16), ("value", 63, 32)]

# payloads from Possumhaw-D2D specification, Init exchange and Mode change,
# as (field, link byte, msb, lsb)
INIT_TABLE = [("mode", 2, 1, 0), ("classes", 2, 4, 2), ("requested", 2, 5, 5),
              ("exchange", 3, 3, 0), ("far_exchange", 3, 7, 4),
              ("received", 4, 0, 0), ("complete", 4, 1, 1), ("fresh", 4, 2, 2)]
MODE_TABLE = [("mode", 2, 1, 0), ("drained", 2, 2, 2)]


def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def small_flit(generator, flit_class=0):
    header = (generator.getrandbits(13) << 2) | flit_class
    return header.to_bytes(2, "little") + random_bytes(generator, FLIT_SIZE - 2)


def bitwise_crc(data):
    value = 0xFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((value >> 15) ^ (byte >> bit)) & 1
            value = (value << 1) & 0xFFFF
            if feedback:
                value ^= 0x1021
    return value


def zero_fields(cls):
    return {field.name: 0 for field in dataclasses.fields(cls)}


def bit_owner(table, bit):
    for name, msb, lsb in table:
        if lsb <= bit <= msb:
            return name, bit - lsb
    return None


def check_layout(cls, table, encode, decode, width):
    for name, msb, lsb in table:
        for bit in range(msb - lsb + 1):
            fields = zero_fields(cls) | {name: 1 << bit}
            assert encode(cls(**fields)) == 1 << (lsb + bit), f"{name} bit {bit}"
    for bit in range(width):
        expected = zero_fields(cls)
        owner = bit_owner(table, bit)
        if owner:
            expected[owner[0]] = 1 << owner[1]
        decoded = decode(1 << bit)
        assert {name: int(value) for name, value in dataclasses.asdict(decoded).items()} == expected, \
            f"bit {bit}"


def flit_bits(payload):
    return int.from_bytes(insert_payload(payload), "little")


def bits_payload(value):
    return extract_payload(value.to_bytes(FLIT_BYTES, "little"))


# crc

def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1
    assert bitwise_crc(b"123456789") == 0x29B1


def test_crc_matches_bitwise_definition():
    generator = random.Random(1)
    for length in (0, 1, 2, 31, 126):
        data = random_bytes(generator, length)
        assert crc16(data) == bitwise_crc(data)


def test_crc_stored_little_endian():
    generator = random.Random(2)
    flit = build(H0(Kind.DATA, 5), H1(9), random_bytes(generator, PAYLOAD_SIZE))
    assert flit[126] | flit[127] << 8 == bitwise_crc(flit[0:126])
    assert flit[254] | flit[255] << 8 == bitwise_crc(flit[128:254])


@pytest.mark.parametrize("half", [0, 1])
def test_crc_detects_every_single_bit_error(half):
    generator = random.Random(3)
    flit = build(H0(Kind.DATA, 77), H1(76, False, 2, 17), random_bytes(generator, PAYLOAD_SIZE))
    parsed = parse(flit)
    assert parsed.first_ok and parsed.second_ok
    for bit in range(128 * 8):
        damaged = bytearray(flit)
        damaged[128 * half + bit // 8] ^= 1 << (bit % 8)
        parsed = parse(bytes(damaged))
        assert (parsed.first_ok, parsed.second_ok) == ((False, True) if half == 0 else (True, False)), \
            f"bit {bit}"


# headers and payloads

def test_h0_layout():
    check_layout(H0, H0_TABLE, H0.encode, H0.decode, 16)


def test_h1_layout():
    check_layout(H1, H1_TABLE, H1.encode, H1.decode, 16)


def test_init_payload_layout():
    table = [(name, 8 * byte + msb, 8 * byte + lsb) for name, byte, msb, lsb in INIT_TABLE]
    check_layout(InitInfo, table, lambda info: flit_bits(info.encode()),
                 lambda value: InitInfo.decode(bits_payload(value)), 8 * FLIT_BYTES)


def test_mode_payload_layout():
    table = [(name, 8 * byte + msb, 8 * byte + lsb) for name, byte, msb, lsb in MODE_TABLE]
    check_layout(ModeInfo, table, lambda info: flit_bits(info.encode()),
                 lambda value: ModeInfo.decode(bits_payload(value)), 8 * FLIT_BYTES)


def test_header_ranges():
    with pytest.raises(ValueError):
        H0(Kind.IDLE, 1).encode()
    with pytest.raises(ValueError):
        H0(Kind.DATA, 256).encode()
    with pytest.raises(ValueError):
        H1(credit_count=32).encode()


# link flits

def test_raw_flit_passes_unchanged():
    body = random_bytes(random.Random(4), FLIT_BYTES)
    assert build_link_flit(Mode.RAW, body) == body


def test_retry_256_round_trip():
    generator = random.Random(5)
    body = random_bytes(generator, FLIT_BYTES)
    h0, h1 = H0(Kind.DATA, 200), H1(199, True, 3, 31)
    flit = build_link_flit(Mode.RETRY_256, body, h0, h1)
    assert int.from_bytes(flit[0:2], "little") == h0.encode()
    assert int.from_bytes(flit[128:130], "little") == h1.encode()
    for index in range(FLIT_BYTES):
        if index not in LINK_BYTES:
            assert flit[index] == body[index]
    parsed = parse(flit)
    assert (parsed.h0, parsed.h1, parsed.first_ok, parsed.second_ok) == (h0, h1, True, True)
    delivered = parsed.protocol_flit()
    assert delivered == bytes(0 if index in LINK_BYTES else body[index] for index in range(FLIT_BYTES))


def test_retry_68_round_trip():
    payload = random_bytes(random.Random(6), PAYLOAD_SIZE)
    flit = build_link_flit(Mode.RETRY_68, payload, H0(Kind.DATA, 1), H1(0))
    assert parse(flit).payload == payload


def test_payload_bytes_per_beat():
    counts = [end - start for start, end in zip(BEAT_STARTS, BEAT_ENDS)]
    assert counts == [30, 32, 32, 30, 30, 32, 32, 30]


def test_init_idle_and_mode_flits():
    info = InitInfo(Mode.RETRY_68, 4, True, 9, 3, True, False, True)
    parsed = parse(init_flit(info))
    assert parsed.h0 == H0(Kind.INIT) and parsed.h1.encode() == 0
    assert InitInfo.decode(parsed.payload) == info
    assert parsed.payload[3:] == bytes(PAYLOAD_SIZE - 3)

    h1 = H1(12, False, 1, 5)
    parsed = parse(idle_flit(h1))
    assert (parsed.h0, parsed.h1, parsed.payload) == (H0(Kind.IDLE), h1, bytes(PAYLOAD_SIZE))

    parsed = parse(mode_flit(ModeInfo(Mode.RAW, True), h1))
    assert parsed.h0 == H0(Kind.MODE) and parsed.h1 == h1
    assert ModeInfo.decode(parsed.payload) == ModeInfo(Mode.RAW, True)


# retry-68 stream

def boundary_start(position):
    return position + 1 if bytes_left(position % PAYLOAD_SIZE) == 1 else position


@pytest.mark.parametrize("offset", range(PAYLOAD_SIZE))
def test_round_trip_at_every_offset(offset):
    generator = random.Random(offset)
    flits = [small_flit(generator, index % 4) for index in range(4)]
    payloads = pack(flits, held={1}, offset=offset)
    for payload in payloads:
        assert len(payload) == PAYLOAD_SIZE
    unpacker = Unpacker(offset)
    received = [flit for payload in payloads for flit in unpacker.feed(payload)]
    assert received == flits
    assert not unpacker.partial
    first = boundary_start(offset)
    second = boundary_start(first + FLIT_SIZE)
    assert unpacker.starts[0] == divmod(first, PAYLOAD_SIZE)
    assert unpacker.starts[1] == divmod(second, PAYLOAD_SIZE)
    for link, start in unpacker.starts[2:]:
        assert start in BEAT_STARTS


def test_offsets_cover_straddles():
    half, link = set(), set()
    for offset in range(PAYLOAD_SIZE):
        start = boundary_start(offset)
        end = start + FLIT_SIZE
        if start < 124 < end:
            half.add(start)
        if start < PAYLOAD_SIZE < end:
            link.add(start)
    assert half == set(range(57, 124)) - {61, 93, 123}
    assert link == set(range(181, 248)) - {185, 217, 247}


def test_boundaries_from_link_start_are_even():
    # every beat and a flit are an even number of bytes, so no transmitter that starts
    # at payload byte 0 ever reaches the one-byte case
    flit = small_flit(random.Random(16))
    reached, waiting = {0}, [0]
    while waiting:
        offset = waiting.pop()
        for advance in (lambda packer: packer.place(flit), Packer.idle):
            packer = Packer(offset)
            advance(packer)
            if packer.offset not in reached:
                reached.add(packer.offset)
                waiting.append(packer.offset)
    assert reached == set(range(0, PAYLOAD_SIZE, 2))


def test_back_to_back_flits_start_at_beat_starts():
    generator = random.Random(7)
    flits = [small_flit(generator) for _ in range(40)]
    unpacker = Unpacker()
    received = [flit for payload in pack(flits) for flit in unpacker.feed(payload)]
    assert received == flits
    assert {start for link, start in unpacker.starts} == set(BEAT_STARTS)


def test_pad_marker_fills_rest_of_beat():
    flit = small_flit(random.Random(8))
    payloads = pack([flit, flit])
    assert len(payloads) == 1
    stream = payloads[0]
    assert stream[0:68] == flit
    assert stream[68:70] == PAD_MARKER.to_bytes(2, "little")
    assert stream[70:94] == bytes(24)
    assert stream[94:162] == flit


def test_last_link_flit_padded_to_its_end():
    flit = small_flit(random.Random(9))
    stream = pack([flit])[0]
    assert stream[68:70] == b"\xff\xff" and stream[70:94] == bytes(24)
    for start, end in zip(BEAT_STARTS[3:], BEAT_ENDS[3:]):
        assert stream[start:start + 2] == b"\xff\xff"
        assert stream[start + 2:end] == bytes(end - start - 2)


def test_no_link_flit_of_padding_only():
    flit = small_flit(random.Random(10))
    assert len(pack([flit], offset=PAYLOAD_SIZE - FLIT_SIZE)) == 1
    assert len(pack([flit, flit], held={1}, offset=PAYLOAD_SIZE - 2 * FLIT_SIZE)) == 1


def test_one_byte_left_is_padding():
    generator = random.Random(11)
    first, second = small_flit(generator, 1), small_flit(generator, 2)
    offset = 93 - FLIT_SIZE
    packer = Packer(offset)
    packer.place(first)
    assert bytes_left(packer.offset) == 1
    packer.place(second)
    stream = packer.finish()[0]
    assert stream[offset:93] == first
    assert stream[93] == 0
    assert stream[94:162] == second
    unpacker = Unpacker(offset)
    assert unpacker.feed(stream) == [first, second]
    assert unpacker.starts == [(0, offset), (0, 94)]


def test_parse_of_pads():
    flit = small_flit(random.Random(12))
    stream = bytearray(PAYLOAD_SIZE)
    for start in BEAT_STARTS:
        stream[start:start + 2] = b"\xff\xff"
    stream[62:130] = flit
    stream[130:132] = b"\xff\xff"

    # markers at beat starts and inside a beat
    unpacker = Unpacker()
    assert unpacker.feed(bytes(stream)) == [flit]
    assert unpacker.starts == [(0, 62)]

    # marker with exactly two bytes left in the beat
    stream[184:186] = b"\xff\xff"
    unpacker = Unpacker(184)
    assert unpacker.feed(bytes(stream)) == []
    assert unpacker.starts == []

    # one byte left, skipped whatever its value
    stream[29] = 0x5A
    unpacker = Unpacker(29)
    assert unpacker.feed(bytes(stream)) == [flit]
    assert unpacker.starts == [(0, 62)]


def test_flit_straddling_link_flits():
    generator = random.Random(13)
    flits = [small_flit(generator) for _ in range(3)]
    payloads = pack(flits, held={1, 2}, offset=PAYLOAD_SIZE - 10)
    assert len(payloads) == 2
    unpacker = Unpacker(PAYLOAD_SIZE - 10)
    assert unpacker.feed(payloads[0]) == []
    assert unpacker.feed(payloads[1]) == flits
    assert unpacker.starts == [(0, 238), (1, 58), (1, 126)]


def test_pack_refuses_pad_marker_header():
    with pytest.raises(ValueError):
        Packer().place(b"\xff\xff" + bytes(FLIT_SIZE - 2))


def test_unpack_refuses_a_cut_flit():
    payload = bytearray(PAYLOAD_SIZE)
    payload[200:202] = b"\x01\x00"
    with pytest.raises(ValueError):
        unpack([bytes(payload)])


# north beats

def test_beat_byte_order():
    for index in range(32):
        beat = bytearray(32)
        beat[index] = 0x81
        assert beat_value(bytes(beat)) == (1 << (8 * index + 7)) | (1 << (8 * index))
    assert beat_bytes(1 << 255)[31] == 0x80


def test_north_beats_of_large_flit():
    flit = random_bytes(random.Random(14), FLIT_BYTES)
    beats = to_beats(flit)
    assert len(beats) == 8
    for index, beat in enumerate(beats):
        assert beat == flit[32 * index:32 * index + 32]
    assert from_beats(beats) == flit
    assert protocol_header(flit) == flit[2] | flit[3] << 8
    assert flit_class(flit) == flit[2] & 3


def test_north_beats_of_small_flit():
    flit = small_flit(random.Random(15), 3)
    beats = to_beats(flit)
    assert len(beats) == 3
    assert beats[0] == flit[0:32] and beats[1] == flit[32:64]
    assert beat_value(beats[2]) == int.from_bytes(flit[64:68], "little")
    assert from_beats(beats) == flit
    assert protocol_header(flit) == flit[0] | flit[1] << 8
    assert flit_class(flit) == 3


# configuration

def test_request_layout():
    check_layout(Request, REQUEST_TABLE, lambda request: beat_value(request.encode()),
                 lambda value: Request.decode(beat_bytes(value)), 256)


def test_response_layout():
    check_layout(Response, RESPONSE_TABLE, lambda response: beat_value(response.encode()),
                 lambda value: Response.decode(beat_bytes(value)), 256)


def test_response_copies_request():
    request = Request(True, 0x01, 2)
    response = Response.answer(request, 2)
    assert Response.decode(response.encode()) == Response(True, 0x01, False, 2)
    refused = Response.answer(Request(True, 0x01, 3), 1, error=True)
    assert beat_value(refused.encode()) == 1 | 0x01 << 8 | 1 << 16 | 1 << 32
