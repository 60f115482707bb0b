from .linkflit import BEAT_BYTES

LARGE_FLIT = 256
SMALL_FLIT = 68
CLASS_MASK = 0x3


def to_beats(flit):
    if len(flit) == LARGE_FLIT:
        return [bytes(flit[start:start + BEAT_BYTES]) for start in range(0, LARGE_FLIT, BEAT_BYTES)]
    if len(flit) == SMALL_FLIT:
        return [bytes(flit[0:32]), bytes(flit[32:64]), bytes(flit[64:68]) + bytes(28)]
    raise ValueError(f"no north flit is {len(flit)} bytes")


def from_beats(beats):
    if any(len(beat) != BEAT_BYTES for beat in beats):
        raise ValueError(f"a beat is {BEAT_BYTES} bytes")
    if len(beats) == 8:
        return b"".join(beats)
    if len(beats) == 3:
        return beats[0] + beats[1] + beats[2][:4]
    raise ValueError(f"no north flit takes {len(beats)} beats")


def protocol_header(flit):
    if len(flit) == LARGE_FLIT:
        return int.from_bytes(flit[2:4], "little")
    if len(flit) == SMALL_FLIT:
        return int.from_bytes(flit[0:2], "little")
    raise ValueError(f"no north flit is {len(flit)} bytes")


def flit_class(flit):
    return protocol_header(flit) & CLASS_MASK


def beat_value(beat):
    if len(beat) != BEAT_BYTES:
        raise ValueError(f"a beat is {BEAT_BYTES} bytes")
    return int.from_bytes(beat, "little")


def beat_bytes(value):
    return value.to_bytes(BEAT_BYTES, "little")
