import pytest

from model.ingress import encode_packet, encode_config_write, encode_config_read
from model.partition import PUSH_COUNT, OCCUPANCY, CURRENT_FRAME, FRAMES, LATE_COUNT
from model.scheduler import (
    Scheduler, port_address,
    FRAME_SHIFT, DROP_COUNT, REFUSE_COUNT, TIME_NOW, STATUS,
)
from model.stamping import fixed_arrival

INVERSE_RATE_10G = 377


def configure_flow(scheduler, cycle, flow, inverse_rate, budget, last_finish=None):
    scheduler.ingress(cycle, encode_config_write(2 * flow, (inverse_rate << 12) | budget))
    if last_finish is not None:
        scheduler.ingress(cycle + 1, encode_config_write(2 * flow + 1, last_finish))


def read(scheduler, cycle, address):
    return scheduler.ingress(cycle, encode_config_read(address))


def test_reset_values():
    scheduler = Scheduler()
    assert read(scheduler, 0, FRAME_SHIFT) == 12
    assert read(scheduler, 1, DROP_COUNT) == 0
    assert read(scheduler, 2, REFUSE_COUNT) == 0
    assert read(scheduler, 3, STATUS) == 0x1F
    assert read(scheduler, 4, TIME_NOW) == 4
    assert read(scheduler, 5, port_address(2, FRAMES)) == 32
    assert read(scheduler, 6, 0x0007) == 0
    assert scheduler.responses == [12, 0, 0, 0x1F, 4, 32, 0]


def test_frame_shift_write_rules():
    scheduler = Scheduler()
    for cycle, value in enumerate([8, 15, 0x10C, 9]):
        scheduler.ingress(cycle, encode_config_write(FRAME_SHIFT, value))
    assert read(scheduler, 10, FRAME_SHIFT) == 9
    assert read(scheduler, 11, REFUSE_COUNT) == 3
    assert all(port.shift == 9 for port in scheduler.ports)


def test_frame_shift_refused_while_a_port_holds_a_descriptor():
    scheduler = Scheduler()
    configure_flow(scheduler, 0, 3, INVERSE_RATE_10G, 2)
    scheduler.ingress(5, encode_packet(3, 1, 64, 0x42))
    scheduler.ingress(6, encode_config_write(FRAME_SHIFT, 10))

    assert read(scheduler, 7, FRAME_SHIFT) == 12
    assert read(scheduler, 8, REFUSE_COUNT) == 1
    assert read(scheduler, 9, STATUS) == 0x10 | 0b1101

    scheduler.ports[1].pop(20)
    scheduler.ingress(30, encode_config_write(FRAME_SHIFT, 10))
    assert read(scheduler, 31, FRAME_SHIFT) == 10
    assert read(scheduler, 32, STATUS) == 0x1F


def test_dropped_words_are_counted():
    scheduler = Scheduler()
    scheduler.ingress(0, (3 << 78) | 5)
    scheduler.ingress(1, encode_packet(1, 0, 64, 1) | (1 << 45))
    scheduler.ingress(2, encode_config_write(0x10, 1) | 1)
    scheduler.ingress(3, encode_config_read(0x10) | (1 << 40))
    assert read(scheduler, 4, DROP_COUNT) == 4
    assert scheduler.responses == [4]
    assert scheduler.ports[0].holds_descriptor() is False


def test_refused_writes_and_unmapped_reads():
    scheduler = Scheduler()
    for cycle, address in enumerate([DROP_COUNT, TIME_NOW, STATUS, 0x0405, 0x07FF, 0x0C00, 0xFFFF,
                                     port_address(0, OCCUPANCY), port_address(1, CURRENT_FRAME),
                                     port_address(2, FRAMES), port_address(3, 0x0B), port_address(3, 0x0C)]):
        scheduler.ingress(cycle, encode_config_write(address, 1))
    assert read(scheduler, 20, REFUSE_COUNT) == 12

    assert read(scheduler, 21, 0x0405) == 0
    assert read(scheduler, 22, port_address(0, 0x0C)) == 0
    assert read(scheduler, 23, 0x0C00) == 0
    assert read(scheduler, 24, REFUSE_COUNT) == 15


def test_flow_table_write_then_packet_uses_the_new_entry():
    scheduler = Scheduler()
    configure_flow(scheduler, 0, 7, INVERSE_RATE_10G, 1, last_finish=0)
    scheduler.ingress(100, encode_packet(7, 0, 64, 1))
    scheduler.ingress(101, encode_config_write(14, (INVERSE_RATE_10G << 12) | 4))
    result = scheduler.ingress(102, encode_packet(7, 0, 64, 2))

    first = scheduler.stamps[0][2]
    assert first.deadline == 100 + 5 + 256
    assert result.start == first.last_finish
    assert result.deadline == 102 + ((first.last_finish + 94 - fixed_arrival(102)) >> 4) + 4 * 256


def test_packet_then_last_finish_write_keeps_the_write():
    scheduler = Scheduler()
    configure_flow(scheduler, 0, 7, INVERSE_RATE_10G, 1, last_finish=0)
    scheduler.ingress(100, encode_packet(7, 0, 64, 1))
    scheduler.ingress(101, encode_config_write(15, 0x1234))
    assert read(scheduler, 102, 15) == 0x1234


def test_back_to_back_packets_read_back_last_finish():
    scheduler = Scheduler()
    configure_flow(scheduler, 0, 9, INVERSE_RATE_10G, 0, last_finish=0)
    for number in range(16):
        scheduler.ingress(1000 + number, encode_packet(9, number % 4, 64, number))
    assert read(scheduler, 1016, 19) == fixed_arrival(1000) + 16 * 94


def test_port_registers_through_the_configuration_stream():
    scheduler = Scheduler()
    configure_flow(scheduler, 0, 1, INVERSE_RATE_10G, 0)
    for number in range(5):
        scheduler.ingress(10 + number, encode_packet(1, 2, 64, number))
    assert read(scheduler, 30, port_address(2, PUSH_COUNT)) == 5
    assert read(scheduler, 31, port_address(2, OCCUPANCY)) == 5
    assert read(scheduler, 32, port_address(1, PUSH_COUNT)) == 0

    scheduler.ingress(33, encode_config_write(port_address(2, PUSH_COUNT), 100))
    assert read(scheduler, 34, port_address(2, PUSH_COUNT)) == 100
    scheduler.ingress(35, encode_config_write(port_address(2, LATE_COUNT), 7))
    assert read(scheduler, 36, port_address(2, LATE_COUNT)) == 7
    assert read(scheduler, 37, REFUSE_COUNT) == 0


def test_responses_in_stream_order():
    scheduler = Scheduler()
    addresses = [FRAME_SHIFT, 0x0403, 0x0005, port_address(3, FRAMES), 0x0401]
    values = [read(scheduler, 50 + number, address) for number, address in enumerate(addresses)]
    assert scheduler.responses == values
    assert values == [12, 51, 0, 32, 0]


def test_scrub_visits_flows_round_robin():
    scheduler = Scheduler()
    now = 1 << 28
    for flow in range(512):
        scheduler.flow_words[2 * flow + 1] = fixed_arrival(now - (1 << 26) - 100)
    visited = [scheduler.scrub(now) for _ in range(514)]
    assert visited[:3] == [0, 1, 2]
    assert visited[512:] == [0, 1]
    assert scheduler.flow_words[3] == (fixed_arrival(now) - (1 << 30)) & 0xFFFFFFFF


@pytest.mark.parametrize("port", range(4))
def test_packet_goes_to_its_port(port):
    scheduler = Scheduler()
    scheduler.ingress(0, encode_packet(0, port, 64, 0x99))
    assert [partition.holds_descriptor() for partition in scheduler.ports] == [p == port for p in range(4)]
