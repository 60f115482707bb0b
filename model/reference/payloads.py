from dataclasses import dataclass

from .fields import Kind, Mode, get, put
from .headers import H0, H1
from .linkflit import FLIT_BYTES, build, extract_payload, insert_payload


@dataclass(frozen=True)
class InitInfo:
    mode: Mode
    classes: int
    requested: bool
    exchange: int
    far_exchange: int
    received: bool
    complete: bool
    fresh: bool

    def encode(self):
        image = bytearray(FLIT_BYTES)
        image[2] = (put(self.mode, 0, 2, "mode")
                    | put(self.classes, 2, 3, "class count")
                    | put(self.requested, 5, 1, "requested"))
        image[3] = put(self.exchange, 0, 4, "exchange") | put(self.far_exchange, 4, 4, "far exchange")
        image[4] = (put(self.received, 0, 1, "received")
                    | put(self.complete, 1, 1, "complete")
                    | put(self.fresh, 2, 1, "fresh"))
        return extract_payload(image)

    @classmethod
    def decode(cls, payload):
        image = insert_payload(payload)
        return cls(
            mode=Mode(get(image[2], 0, 2)),
            classes=get(image[2], 2, 3),
            requested=bool(get(image[2], 5, 1)),
            exchange=get(image[3], 0, 4),
            far_exchange=get(image[3], 4, 4),
            received=bool(get(image[4], 0, 1)),
            complete=bool(get(image[4], 1, 1)),
            fresh=bool(get(image[4], 2, 1)),
        )


@dataclass(frozen=True)
class ModeInfo:
    mode: Mode
    drained: bool

    def encode(self):
        image = bytearray(FLIT_BYTES)
        image[2] = put(self.mode, 0, 2, "mode") | put(self.drained, 2, 1, "drained")
        return extract_payload(image)

    @classmethod
    def decode(cls, payload):
        image = insert_payload(payload)
        return cls(Mode(get(image[2], 0, 2)), bool(get(image[2], 2, 1)))


def init_flit(info):
    return build(H0(Kind.INIT), H1(), info.encode())


def mode_flit(info, h1):
    return build(H0(Kind.MODE), h1, info.encode())
