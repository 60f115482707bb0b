from dataclasses import dataclass
from enum import IntEnum

from .fields import get, put
from .north import beat_bytes, beat_value


class Register(IntEnum):
    ID = 0x00
    MODE = 0x01
    STATUS = 0x02
    CRC_ERRORS = 0x03
    SEQ_ERRORS = 0x04
    REPLAYS = 0x05
    RESTARTS = 0x06
    QUEUE_DROPS = 0x07
    FAR_INFO = 0x08


@dataclass(frozen=True)
class Request:
    write: bool
    address: int
    data: int

    def encode(self):
        return beat_bytes(put(self.write, 0, 1, "write")
                          | put(self.address, 8, 8, "address")
                          | put(self.data, 32, 32, "data"))

    @classmethod
    def decode(cls, beat):
        value = beat_value(beat)
        return cls(bool(get(value, 0, 1)), get(value, 8, 8), get(value, 32, 32))


@dataclass(frozen=True)
class Response:
    write: bool
    address: int
    error: bool
    value: int

    def encode(self):
        return beat_bytes(put(self.write, 0, 1, "write")
                          | put(self.address, 8, 8, "address")
                          | put(self.error, 16, 1, "error")
                          | put(self.value, 32, 32, "value"))

    @classmethod
    def decode(cls, beat):
        value = beat_value(beat)
        return cls(bool(get(value, 0, 1)), get(value, 8, 8), bool(get(value, 16, 1)), get(value, 32, 32))

    @classmethod
    def answer(cls, request, value, error=False):
        return cls(request.write, request.address, error, value)
