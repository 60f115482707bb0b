from dataclasses import dataclass

from .crc import crc16
from .fields import Kind, Mode
from .headers import H0, H1

FLIT_BYTES = 256
HALF_BYTES = 128
BEAT_BYTES = 32
HEADER_BYTES = 2
CRC_SPAN = HALF_BYTES - 2
HALF_STARTS = (0, HALF_BYTES)
LINK_BYTES = (0, 1, 126, 127, 128, 129, 254, 255)
PAYLOAD_BYTES = tuple(index for index in range(FLIT_BYTES) if index not in LINK_BYTES)
PAYLOAD_SIZE = len(PAYLOAD_BYTES)


def check_length(data, length, what):
    if len(data) != length:
        raise ValueError(f"{what} is {len(data)} bytes, not {length}")


def extract_payload(flit):
    check_length(flit, FLIT_BYTES, "flit")
    return bytes(flit[2:126]) + bytes(flit[130:254])


def insert_payload(payload):
    check_length(payload, PAYLOAD_SIZE, "payload")
    flit = bytearray(FLIT_BYTES)
    flit[2:126] = payload[:124]
    flit[130:254] = payload[124:]
    return bytes(flit)


def build(h0, h1, payload):
    flit = bytearray(insert_payload(payload))
    flit[0:2] = h0.encode().to_bytes(2, "little")
    flit[128:130] = h1.encode().to_bytes(2, "little")
    for start in HALF_STARTS:
        crc = crc16(flit[start:start + CRC_SPAN])
        flit[start + CRC_SPAN:start + HALF_BYTES] = crc.to_bytes(2, "little")
    return bytes(flit)


def build_link_flit(mode, body, h0=H0(), h1=H1()):
    if mode == Mode.RAW:
        check_length(body, FLIT_BYTES, "raw flit")
        return bytes(body)
    if mode == Mode.RETRY_256:
        return build(h0, h1, extract_payload(body))
    if mode == Mode.RETRY_68:
        return build(h0, h1, body)
    raise ValueError(f"illegal mode {mode}")


def idle_flit(h1):
    return build(H0(Kind.IDLE), h1, bytes(PAYLOAD_SIZE))


@dataclass(frozen=True)
class LinkFlit:
    h0: H0
    h1: H1
    payload: bytes
    first_ok: bool
    second_ok: bool

    def protocol_flit(self):
        return insert_payload(self.payload)


def half_passes(flit, start):
    stored = int.from_bytes(flit[start + CRC_SPAN:start + HALF_BYTES], "little")
    return crc16(flit[start:start + CRC_SPAN]) == stored


def parse(flit):
    check_length(flit, FLIT_BYTES, "link flit")
    return LinkFlit(
        h0=H0.decode(int.from_bytes(flit[0:2], "little")),
        h1=H1.decode(int.from_bytes(flit[128:130], "little")),
        payload=extract_payload(flit),
        first_ok=half_passes(flit, 0),
        second_ok=half_passes(flit, HALF_BYTES),
    )
