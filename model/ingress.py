from dataclasses import dataclass

KIND_PACKET = 0
KIND_CONFIG_WRITE = 1
KIND_CONFIG_READ = 2


@dataclass(frozen=True)
class Packet:
    flow: int
    port: int
    length: int
    descriptor: int


@dataclass(frozen=True)
class ConfigWrite:
    address: int
    data: int


@dataclass(frozen=True)
class ConfigRead:
    address: int


@dataclass(frozen=True)
class Dropped:
    word: int


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode(word):
    if word >> 80:
        raise ValueError("ingress word wider than 80 bits")
    kind = field(word, 79, 78)

    if kind == KIND_PACKET:
        if field(word, 52, 40):
            return Dropped(word)
        return Packet(field(word, 77, 69), field(word, 68, 67), field(word, 66, 53), field(word, 39, 0))

    if kind == KIND_CONFIG_WRITE:
        if field(word, 29, 0):
            return Dropped(word)
        return ConfigWrite(field(word, 77, 62), field(word, 61, 30))

    if kind == KIND_CONFIG_READ:
        if field(word, 61, 0):
            return Dropped(word)
        return ConfigRead(field(word, 77, 62))

    return Dropped(word)


def encode_packet(flow, port, length, descriptor):
    return (KIND_PACKET << 78) | (flow << 69) | (port << 67) | (length << 53) | descriptor


def encode_config_write(address, data):
    return (KIND_CONFIG_WRITE << 78) | (address << 62) | (data << 30)


def encode_config_read(address):
    return (KIND_CONFIG_READ << 78) | (address << 62)
