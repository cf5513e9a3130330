import pytest

from model.ingress import (
    Packet, ConfigWrite, ConfigRead, Dropped, decode,
    encode_packet, encode_config_write, encode_config_read,
)


def test_packet_fields():
    word = encode_packet(flow=0x1A5, port=2, length=1500, descriptor=0xAB_CDEF_0123)
    assert decode(word) == Packet(0x1A5, 2, 1500, 0xAB_CDEF_0123)


def test_configuration_write_fields():
    word = encode_config_write(0x0400, 9)
    assert decode(word) == ConfigWrite(0x0400, 9)


def test_configuration_read_fields():
    assert decode(encode_config_read(0x0803)) == ConfigRead(0x0803)


def test_unknown_kind_is_dropped():
    word = (3 << 78) | 1
    assert decode(word) == Dropped(word)


@pytest.mark.parametrize("bit", [40, 46, 52])
def test_packet_with_unused_bit_is_dropped(bit):
    word = encode_packet(1, 0, 64, 5) | (1 << bit)
    assert isinstance(decode(word), Dropped)


@pytest.mark.parametrize("bit", [0, 15, 29])
def test_configuration_write_with_unused_bit_is_dropped(bit):
    word = encode_config_write(0x10, 7) | (1 << bit)
    assert isinstance(decode(word), Dropped)


@pytest.mark.parametrize("bit", [0, 30, 61])
def test_configuration_read_with_unused_bit_is_dropped(bit):
    word = encode_config_read(0x10) | (1 << bit)
    assert isinstance(decode(word), Dropped)


def test_all_ones_descriptor_is_kept():
    word = encode_packet(511, 3, 0x3FFF, (1 << 40) - 1)
    assert decode(word) == Packet(511, 3, 0x3FFF, (1 << 40) - 1)
