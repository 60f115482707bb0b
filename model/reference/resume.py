from .linkflit import PAYLOAD_SIZE
from .stream import FLIT_SIZE, PAD_MARKER, bytes_left

HALF_PAYLOAD = PAYLOAD_SIZE // 2
SEQUENCE_MOD = 256


def read_half(payload, half, partial=b"", start=0):
    # the half boundary is a beat boundary, so no header or pad run crosses it
    partial = bytearray(partial)
    flits = []
    end = (half + 1) * HALF_PAYLOAD
    offset = max(half * HALF_PAYLOAD, start)
    while offset < end:
        if not partial:
            left = bytes_left(offset)
            if left == 1:
                offset += 1
                continue
            if int.from_bytes(payload[offset:offset + 2], "little") == PAD_MARKER:
                offset += left
                continue
        take = min(FLIT_SIZE - len(partial), end - offset)
        partial += payload[offset:offset + take]
        offset += take
        if len(partial) == FLIT_SIZE:
            flits.append(bytes(partial))
            partial.clear()
    return flits, bytes(partial)


class Receiver:
    def __init__(self):
        self.expected = 0
        self.first_accepted = False
        self.partial = b""
        self.delivered = []

    def receive(self, sequence, payload, first_ok=True, second_ok=True):
        if sequence != self.expected:
            behind = (self.expected - sequence) % SEQUENCE_MOD
            return "duplicate" if 1 <= behind <= SEQUENCE_MOD // 2 else "nak"

        # a first half accepted before is skipped, but must still pass its CRC
        if not first_ok:
            return "nak"
        if not self.first_accepted:
            flits, self.partial = read_half(payload, 0, self.partial)
            self.delivered += flits
            self.first_accepted = True

        if not second_ok:
            return "nak"
        flits, self.partial = read_half(payload, 1, self.partial)
        self.delivered += flits
        self.first_accepted = False
        self.expected = (self.expected + 1) % SEQUENCE_MOD
        return "ack"


def go_back_n(payloads, failures):
    # failures holds (send number, half) pairs; a NAK replays from the expected link flit
    receiver = Receiver()
    sends = 0
    index = 0
    while index < len(payloads):
        first_ok = (sends, 0) not in failures
        second_ok = (sends, 1) not in failures
        outcome = receiver.receive(index % SEQUENCE_MOD, payloads[index], first_ok, second_ok)
        sends += 1
        if outcome == "ack":
            index += 1
        elif outcome == "nak":
            index = receiver.expected
    return receiver.delivered, sends
