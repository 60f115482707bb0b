from enum import IntEnum


class Kind(IntEnum):
    DATA = 0
    IDLE = 1
    INIT = 2
    MODE = 3


class Mode(IntEnum):
    RAW = 0
    RETRY_256 = 1
    RETRY_68 = 2


def put(value, lsb, width, name):
    value = int(value)
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value << lsb


def get(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)
