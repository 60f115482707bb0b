from bisect import bisect_right

from .linkflit import BEAT_BYTES, PAYLOAD_BYTES, PAYLOAD_SIZE

FLIT_SIZE = 68
PAD_MARKER = 0xFFFF

BEAT_STARTS = tuple(
    index for index in range(PAYLOAD_SIZE)
    if index == 0 or PAYLOAD_BYTES[index] // BEAT_BYTES != PAYLOAD_BYTES[index - 1] // BEAT_BYTES
)
BEAT_ENDS = BEAT_STARTS[1:] + (PAYLOAD_SIZE,)


def bytes_left(offset):
    return BEAT_ENDS[bisect_right(BEAT_STARTS, offset) - 1] - offset


def header_of(flit):
    return int.from_bytes(flit[0:2], "little")


class Packer:
    def __init__(self, offset=0):
        if not 0 <= offset < PAYLOAD_SIZE:
            raise ValueError(f"offset {offset} is outside the payload")
        self.stream = bytearray(offset)

    @property
    def offset(self):
        return len(self.stream) % PAYLOAD_SIZE

    def place(self, flit):
        if len(flit) != FLIT_SIZE:
            raise ValueError(f"flit is {len(flit)} bytes, not {FLIT_SIZE}")
        if header_of(flit) == PAD_MARKER:
            raise ValueError("a flit header must not be the pad marker")
        if bytes_left(self.offset) == 1:
            self.stream.append(0)
        self.stream += flit

    def idle(self):
        left = bytes_left(self.offset)
        if left == 1:
            self.stream.append(0)
        else:
            self.stream += PAD_MARKER.to_bytes(2, "little") + bytes(left - 2)

    def finish(self):
        while self.offset:
            self.idle()
        payloads = [bytes(self.stream[start:start + PAYLOAD_SIZE])
                    for start in range(0, len(self.stream), PAYLOAD_SIZE)]
        self.stream.clear()
        return payloads


def pack(flits, held=frozenset(), offset=0):
    # held lists the flits whose first beat was already in the packer when the flit
    # before them ended, as after a stall, so they go directly behind its tail
    packer = Packer(offset)
    for index, flit in enumerate(flits):
        if index and index not in held and packer.offset not in BEAT_STARTS:
            packer.idle()
        packer.place(flit)
    return packer.finish()


class Unpacker:
    def __init__(self, offset=0):
        self.skip = offset
        self.partial = bytearray()
        self.count = 0
        self.starts = []

    def feed(self, payload):
        if len(payload) != PAYLOAD_SIZE:
            raise ValueError(f"payload is {len(payload)} bytes, not {PAYLOAD_SIZE}")
        flits = []
        offset, self.skip = self.skip, 0
        while offset < PAYLOAD_SIZE:
            if not self.partial:
                left = bytes_left(offset)
                if left == 1:
                    offset += 1
                    continue
                if int.from_bytes(payload[offset:offset + 2], "little") == PAD_MARKER:
                    offset += left
                    continue
                self.starts.append((self.count, offset))
            take = min(FLIT_SIZE - len(self.partial), PAYLOAD_SIZE - offset)
            self.partial += payload[offset:offset + take]
            offset += take
            if len(self.partial) == FLIT_SIZE:
                flits.append(bytes(self.partial))
                self.partial.clear()
        self.count += 1
        return flits


def unpack(payloads, offset=0):
    unpacker = Unpacker(offset)
    flits = [flit for payload in payloads for flit in unpacker.feed(payload)]
    if unpacker.partial:
        raise ValueError("the stream ends inside a flit")
    return flits
