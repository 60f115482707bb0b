from dataclasses import dataclass

from .fields import Kind, get, put


@dataclass(frozen=True)
class H0:
    kind: Kind = Kind.DATA
    sequence: int = 0

    def encode(self):
        if self.kind != Kind.DATA and self.sequence:
            raise ValueError("only a data flit carries a sequence number")
        return put(self.kind, 0, 2, "kind") | put(self.sequence, 2, 8, "sequence")

    @classmethod
    def decode(cls, value):
        return cls(Kind(get(value, 0, 2)), get(value, 2, 8))


@dataclass(frozen=True)
class H1:
    ack: int = 0
    nak: bool = False
    credit_class: int = 0
    credit_count: int = 0

    def encode(self):
        return (put(self.ack, 0, 8, "ack")
                | put(self.nak, 8, 1, "nak")
                | put(self.credit_class, 9, 2, "credit class")
                | put(self.credit_count, 11, 5, "credit count"))

    @classmethod
    def decode(cls, value):
        return cls(get(value, 0, 8), bool(get(value, 8, 1)), get(value, 9, 2), get(value, 11, 5))
