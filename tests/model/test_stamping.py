import pytest

from model.stamping import FlowEntry, stamp, scrub, fixed_arrival, FINISH_LIMIT, MASK32

# 10 Gb/s at 115 MHz is 0.092 cycles per byte, 377/4096 in 8.12
INVERSE_RATE_10G = 377


def test_cost_of_64_bytes_at_10g():
    entry = FlowEntry(INVERSE_RATE_10G, budget=4)
    result = stamp(1000, 64, entry)

    assert 64 * INVERSE_RATE_10G / 4096 == pytest.approx(5.89, abs=0.001)
    assert result.cost == 94
    assert result.cost / 16 == 5.875
    assert result.start == fixed_arrival(1000)
    assert result.last_finish == 16000 + 94
    assert result.deadline == 1000 + 5 + 4 * 256


def test_back_to_back_packets_use_the_last_finish_time():
    entry = FlowEntry(INVERSE_RATE_10G, budget=0)
    deadlines = []
    for arrival in range(1000, 1100):
        result = stamp(arrival, 64, entry)
        entry = FlowEntry(entry.inverse_rate, entry.budget, result.last_finish)
        deadlines.append(result.deadline)

    assert entry.last_finish == 16000 + 100 * 94
    assert deadlines[0] == 1005
    assert deadlines[1] == 1001 + ((16000 + 188 - 16016) >> 4)
    assert deadlines[-1] == 1000 + (100 * 94 >> 4)
    assert all(later >= earlier for earlier, later in zip(deadlines, deadlines[1:]))


def test_whole_cycle_costs_would_run_a_fast_flow_early():
    entry = FlowEntry(INVERSE_RATE_10G, budget=0)
    for arrival in range(1000):
        entry = FlowEntry(entry.inverse_rate, 0, stamp(arrival, 64, entry).last_finish)
    served_cycles = (entry.last_finish - fixed_arrival(0)) / 16
    truncated_cycles = 1000 * 5

    assert served_cycles == pytest.approx(5875, abs=1)
    assert truncated_cycles / served_cycles < 0.86


def test_idle_flow_starts_at_arrival():
    entry = FlowEntry(INVERSE_RATE_10G, budget=1, last_finish=fixed_arrival(500))
    result = stamp(1000, 64, entry)

    assert result.start == fixed_arrival(1000)
    assert result.deadline == 1000 + 5 + 256


def test_last_finish_equal_to_arrival_starts_at_arrival():
    entry = FlowEntry(INVERSE_RATE_10G, budget=0, last_finish=fixed_arrival(1000))
    assert stamp(1000, 64, entry).start == fixed_arrival(1000)


def test_finish_time_is_clamped_to_2_26_cycles_ahead():
    slow = FlowEntry(0xFFFFF, budget=3, last_finish=fixed_arrival(1000) + FINISH_LIMIT - 16)
    result = stamp(1000, 9000, slow)

    assert result.last_finish == fixed_arrival(1000) + FINISH_LIMIT
    assert result.deadline == 1000 + (1 << 26) + 3 * 256


def test_deadline_wraps_modulo_2_32():
    arrival = MASK32 - 10
    entry = FlowEntry(INVERSE_RATE_10G, budget=0xFFF, last_finish=fixed_arrival(arrival))
    result = stamp(arrival, 64, entry)

    assert result.deadline == (arrival + 5 + 0xFFF * 256) & MASK32
    assert result.last_finish == (fixed_arrival(arrival) + 94) & MASK32


def test_finish_time_just_ahead_across_the_wrap_is_kept():
    arrival = MASK32 - 10
    result = stamp(arrival, 64, FlowEntry(INVERSE_RATE_10G, budget=0, last_finish=0))

    assert result.start == 0
    assert result.deadline == (arrival + 11 + 5) & MASK32


def test_longest_packet_at_slowest_rate_fits_the_cost_field():
    entry = FlowEntry(0xFFFFF, budget=0)
    result = stamp(0, 0x3FFF, entry)
    assert result.cost == (0x3FFF * 0xFFFFF) >> 8
    assert result.cost < 1 << 26


@pytest.mark.parametrize(
    "behind_cycles, moved",
    [(100, False), ((1 << 26) - 1, False), ((1 << 26) + 1, True), ((1 << 27) - 1, True)],
)
def test_scrub_moves_a_stale_finish_time(behind_cycles, moved):
    now = 1 << 28
    last = fixed_arrival(now - behind_cycles)
    result = scrub(now, last)

    if moved:
        assert result == (fixed_arrival(now) - FINISH_LIMIT) & MASK32
    else:
        assert result == last


def test_scrubbed_flow_is_not_read_as_far_ahead():
    now = 1 << 28
    stale = FlowEntry(INVERSE_RATE_10G, 0, fixed_arrival(now - (1 << 26) - 5000))
    scrubbed = FlowEntry(INVERSE_RATE_10G, 0, scrub(now, stale.last_finish))

    assert stamp(now + 10, 64, scrubbed).start == fixed_arrival(now + 10)


def test_flow_words_round_trip():
    entry = FlowEntry.from_words((INVERSE_RATE_10G << 12) | 0x123, 0xDEADBEEF)
    assert (entry.inverse_rate, entry.budget, entry.last_finish) == (INVERSE_RATE_10G, 0x123, 0xDEADBEEF)
    assert entry.word0 == (INVERSE_RATE_10G << 12) | 0x123
