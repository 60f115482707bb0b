POLYNOMIAL = 0x1021
PRESET = 0xFFFF


def _entry(byte):
    value = byte << 8
    for _ in range(8):
        value = (value << 1) ^ POLYNOMIAL if value & 0x8000 else value << 1
    return value & 0xFFFF


TABLE = tuple(_entry(byte) for byte in range(256))


def crc16(data, value=PRESET):
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ TABLE[(value >> 8) ^ byte]
    return value
