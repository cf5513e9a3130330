import random

import pytest

from model.partition import (
    Partition, ModelError, key_before, MASK32,
    OCCUPANCY, HEAP_COUNT, CURRENT_FRAME, PUSH_COUNT, POP_COUNT, HEAP_OPS,
    DRAIN_COUNT, DRAIN_CYCLES, LATE_COUNT, BEYOND_COUNT, FRAMES, WALK_FRAME,
)
from model.stamping import FlowEntry, stamp


def settle(port, cycle):
    port.advance_to(cycle)
    while True:
        walking = port.engine_busy() and port.room()
        waiting = not port.heap and any(port.lists)
        if not (port.bypass or port.enqueue or walking or waiting):
            break
        port.advance_to(port.cycle + 1)
    return port.cycle


def drain_all(port, cycle, spacing=2, settled=True):
    # settled pops wait for the walk, as a traffic manager slower than the drain engine would
    popped = []
    while port.store_used or port.enqueue:
        if settled:
            cycle = settle(port, cycle)
        entry = port.pop(cycle)
        popped.append(entry)
        cycle = max(cycle, port.cycle) + spacing
    return popped, cycle


def paced_pops(port, cycle, count, spacing=2, limit=1 << 16):
    # a traffic manager that asks on a fixed pace, served only against credits
    first = len(port.popped)
    for number in range(count):
        port.request_pop(cycle + spacing * number)
    end = port.cycle + limit
    while len(port.popped) < first + count:
        if port.cycle >= end:
            raise AssertionError("paced requests not served")
        port.advance_to(port.cycle + 1)
    return [entry for _, entry, _ in port.popped[first:]]


def descriptors(entries):
    return [entry.descriptor for entry in entries]


# early walk-ahead, then deadlines before the walked frame

def test_early_walk_ahead_keeps_earlier_deadlines_in_order():
    port = Partition(frames=32, frame_shift=14)
    x, a, b = 29 * 16384 + 11264, 100_000, 10_000

    port.push(0, x, 3)
    port.advance_to(20)
    assert port.read(20, CURRENT_FRAME) == 0
    assert port.read(20, WALK_FRAME) == 29

    port.push(20, a, 1)
    port.push(21, b, 2)
    port.advance_to(40)
    assert port.read(40, HEAP_COUNT) == 3
    assert port.read(40, LATE_COUNT) == 0

    popped, _ = drain_all(port, 40)
    assert descriptors(popped) == [2, 1, 3]
    assert [entry.frame for entry in popped] == [0, 6, 29]


# rollover held while an old descriptor waits in a paused port

def test_rollover_holds_at_root_frame_plus_frames_minus_one():
    frames, shift = 32, 9
    port = Partition(frames=frames, frame_shift=shift)

    port.push(0, 1000, 0xA)
    port.advance_to(10)
    assert port.read(10, CURRENT_FRAME) == 0
    assert port.read(10, WALK_FRAME) == 1
    assert port.read(10, HEAP_COUNT) == 1

    far = 200 << shift
    port.advance_to(far)
    held = port.read(far, CURRENT_FRAME)
    assert held == 1 + frames - 1

    port.push(far, far + 1000, 0xB)
    port.push(far + 1, far + 5000, 0xC)
    port.advance_to(far + 20)
    assert port.read(far + 20, BEYOND_COUNT) == 2
    assert port.read(far + 20, CURRENT_FRAME) == held
    assert port.read(far + 20, WALK_FRAME) == held
    assert [entry.frame for entry in port.lists[port.slot(held + frames - 1)]] == [held + frames - 1] * 2
    assert port.key_span() < 1 << 22

    popped, cycle = drain_all(port, far + 20)
    assert descriptors(popped) == [0xA, 0xB, 0xC]
    assert port.read(cycle + 200, CURRENT_FRAME) == (cycle + 200) >> shift


def test_rollover_follows_real_time_once_released():
    port = Partition(frames=16, frame_shift=9)
    port.push(0, 600, 1)
    port.advance_to(40_000)
    assert port.read(40_000, CURRENT_FRAME) == 1 + 15
    port.pop(40_000)
    port.advance_to(40_200)
    assert port.read(40_200, CURRENT_FRAME) == 40_200 >> 9


# a burst of one flow beyond the horizon

def test_burst_beyond_the_horizon_leaves_in_arrival_order():
    frames, shift = 32, 14
    port = Partition(frames=frames, frame_shift=shift)

    # keeps the current frame at 0 while the burst arrives
    port.push(0, 100, 0xF0)
    port.advance_to(10)

    # 10 Mb/s flow, ten packets of 1,500 bytes, back to back
    flow = FlowEntry(inverse_rate=92 << 12, budget=0)
    deadlines = []
    for number in range(10):
        result = stamp(10 + number, 1500, flow)
        flow = FlowEntry(flow.inverse_rate, flow.budget, result.last_finish)
        deadlines.append(result.deadline)
        port.push(10 + number, result.deadline, number)
    assert deadlines[1] - deadlines[0] == 138_000

    horizon_end = frames << shift
    beyond = [number for number, deadline in enumerate(deadlines) if deadline >= horizon_end]
    assert beyond == [3, 4, 5, 6, 7, 8, 9]
    port.advance_to(40)
    assert port.read(40, BEYOND_COUNT) == len(beyond)

    popped = paced_pops(port, 40, 11)
    assert descriptors(popped) == [0xF0] + list(range(10))
    assert not any(held for _, _, held in port.popped)


def test_arrival_number_restarts_at_rollover():
    port = Partition(frames=16, frame_shift=9)
    port.push(0, 10, 0xF)
    port.push(1, 100 << 9, 1)
    port.push(2, 100 << 9, 2)
    port.advance_to(10)
    assert [entry.fine for entry in port.lists[15]] == [0, 1]

    port.pop(10)
    port.advance_to(600)
    port.push(600, 200 << 9, 3)
    port.advance_to(610)
    last = port.frame_add(port.current, 15)
    assert [entry.fine for entry in port.lists[port.slot(last)]] == [0]


def test_arrival_numbers_stay_distinct_up_to_a_full_store():
    port = Partition(frames=16, frame_shift=9)
    port.push(0, 10, 0xF)
    for number in range(511):
        port.push(1 + number, 100 << 9, number)
    port.advance_to(600)
    assert port.store_used == 512
    assert [entry.fine for entry in port.lists[15]] == list(range(511))


# review: a descriptor of the current frame pushed after the walk

def test_low_budget_descriptor_mid_frame_reaches_the_heap():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    frame_start = 5 << shift
    port.advance_to(frame_start + 1)
    assert port.read(frame_start + 1, CURRENT_FRAME) == 5

    port.push(frame_start + 2, frame_start + 400, 0x50)
    port.push(frame_start + 3, (7 << shift) + 3, 0x70)
    port.push(frame_start + 4, (6 << shift) + 3, 0x60)
    port.advance_to(frame_start + 10)
    assert port.read(frame_start + 10, CURRENT_FRAME) == 5

    port.push(frame_start + 200, frame_start + 240, 0x55)
    port.advance_to(frame_start + 210)
    assert port.read(frame_start + 210, HEAP_COUNT) == 2

    popped, _ = drain_all(port, frame_start + 210)
    assert descriptors(popped) == [0x55, 0x50, 0x60, 0x70]
    assert port.popped[0][0] - (frame_start + 200) < 20


# review: rollover waits for a walk that is longer than a frame

def test_walk_longer_than_a_frame_strands_nothing():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 5, 0xF)
    rng = random.Random(4)
    for number in range(300):
        port.push(1 + number, (1 << shift) + rng.randrange(1 << shift), number)
    port.advance_to(510)
    assert port.read(510, CURRENT_FRAME) == 0
    port.advance_to(1200)
    assert port.read(1200, CURRENT_FRAME) == 1
    assert port.read(1200, HEAP_COUNT) == 255

    first = port.pop(1200)
    assert first.descriptor == 0xF
    port.advance_to(1300)
    assert port.read(1300, HEAP_COUNT) == 255

    port.advance_to(5000)
    assert port.read(5000, CURRENT_FRAME) == 1
    assert port.engine_busy()

    popped, cycle = drain_all(port, 5000)
    assert sorted(descriptors(popped)) == list(range(300))
    assert port.read(cycle, OCCUPANCY) == 0
    assert port.read(cycle + 10, CURRENT_FRAME) == (cycle + 10) >> shift


def test_paused_port_with_a_full_heap_across_more_than_frames():
    frames, shift = 32, 9
    port = Partition(frames=frames, frame_shift=shift)
    rng = random.Random(7)
    cycle = 0
    pushed = {}
    for number in range(400):
        deadline = rng.randrange(4 << shift)
        port.push(cycle, deadline, number)
        pushed[number] = deadline
        cycle += 1

    pause_end = cycle + (3 * frames << shift)
    port.advance_to(pause_end)
    assert port.read(pause_end, HEAP_COUNT) == 255
    assert port.read(pause_end, CURRENT_FRAME) <= frames - 1 + 3

    for number in range(400, 420):
        deadline = pause_end + rng.randrange(1 << 12)
        port.push(pause_end + number, deadline, number)
        pushed[number] = deadline
    port.advance_to(pause_end + 500)
    assert port.read(pause_end + 500, BEYOND_COUNT) == 20

    popped, _ = drain_all(port, pause_end + 500)
    order = descriptors(popped)
    assert sorted(order) == sorted(pushed)
    assert order[-20:] == list(range(400, 420))
    # pushes that met the full heap wait on the current list, keyed to its frame
    in_order = [entry.deadline >> shift for entry in popped[:-20] if entry.path != "full"]
    assert in_order == sorted(in_order)
    assert sum(entry.path == "full" for entry in popped) > 0


# review: beyond-horizon entries sort last in the last frame

def test_beyond_horizon_sorts_after_the_last_frame():
    frames, shift = 32, 12
    port = Partition(frames=frames, frame_shift=shift)
    port.push(0, 1, 0xF)
    port.advance_to(4)

    last_frame = frames - 1
    port.push(4, (last_frame + 3) << shift, 0xB)
    port.push(5, (last_frame << shift) + (1 << shift) - 1, 0xA)
    port.advance_to(10)
    assert port.lists[last_frame][0].flag == 1

    popped, _ = drain_all(port, 10)
    assert descriptors(popped) == [0xF, 0xA, 0xB]


# same-cycle cases

def test_push_in_the_walk_ahead_cycle_is_walked_with_its_list():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 3, 0xF)
    port.push(1, (1 << shift) + 10, 1)
    port.advance_to(10)
    first = port.pop(10)
    assert first.descriptor == 0xF
    popped_at = port.popped[-1][0]

    # the heap is empty after the pop, so the high mark moves to list 1 in the next cycle
    rollover = popped_at + 1
    port.push(rollover, (1 << shift) + 4, 2)
    port.advance_to(rollover + 1)
    assert port.jumps[-1] == (rollover, 1)
    assert port.current == 0 and not port.rollovers
    assert port.walk_cycle == rollover
    assert port.drain_word[1].descriptor == 2
    assert [entry.descriptor for entry in port.walk] == [1]

    popped, _ = drain_all(port, rollover + 1)
    assert descriptors(popped) == [2, 1]
    assert port.detaches == 1


def test_push_between_the_old_and_the_new_frame_is_never_stranded():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 3, 0xF)
    port.push(1, (9 << shift) + 10, 9)
    port.advance_to(10)
    port.pop(10)
    rollover = port.popped[-1][0] + 1
    port.push(rollover, (4 << shift) + 1, 4)
    port.advance_to(rollover + 1)
    assert port.walk_high == 4 and port.current == 0

    popped, _ = drain_all(port, rollover + 1)
    assert descriptors(popped) == [4, 9]


def test_pops_wait_for_the_walk_of_their_frame():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 5, 0xF)
    for number in range(4):
        port.push(1 + number, (3 << shift) + number, number)
    port.advance_to(10)

    popped, _ = drain_all(port, 10, spacing=0, settled=False)
    assert descriptors(popped) == [0xF, 0, 1, 2, 3]
    assert not any(held for _, _, held in port.popped)

    # walked newest first, popped only after the last insert
    walked = sorted(popped[1:], key=lambda entry: entry.insert_cycle)
    assert descriptors(walked) == [3, 2, 1, 0]
    assert port.popped[1][0] > walked[-1].insert_cycle


def test_bypass_of_the_walked_frame_is_held_and_an_earlier_frame_is_not():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 5, 0xF)
    for number in range(40):
        port.push(1 + number, (3 << shift) + 100 + number, number)
    port.advance_to(50)
    assert port.pop(50).descriptor == 0xF

    # the walk of frame 3 runs for about 80 cycles
    cycle = port.cycle + 4
    port.advance_to(cycle)
    assert port.engine_busy() and port.walk_high == 3 and port.current == 0
    late_in_frame = port.push(cycle, (3 << shift) + 400, 0x300)
    earlier_frame = port.push(cycle + 1, (2 << shift) + 7, 0x200)
    port.advance_to(cycle + 8)
    assert late_in_frame.held
    assert not earlier_frame.held and earlier_frame.insert_cycle >= 0

    popped = paced_pops(port, cycle + 8, 42)
    assert descriptors(popped) == [0x200] + list(range(40)) + [0x300]
    assert not port.full_releases
    assert not any(held for _, _, held in port.popped)


def test_full_heap_releases_the_held_credits_during_a_walk():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 5, 0xF)
    for number in range(300):
        port.push(1 + number, (3 << shift) + number, number)
    port.advance_to(400)
    assert port.pop(400).descriptor == 0xF

    # the heap fills with 299 down to 45 before the walk ends, so the first pop after the
    # release overtakes 0 to 44, the one order exception left
    popped = paced_pops(port, port.cycle, 300)
    released = port.full_releases[port.detaches]
    assert sorted(descriptors(popped)) == list(range(300))
    after = [entry for cycle, entry, _ in port.popped if cycle > released]
    assert after[0].descriptor == 300 - 255


# heap full

def test_push_at_the_current_frame_waits_on_the_list_while_the_heap_is_full():
    port = Partition(frames=32, frame_shift=12)
    for number in range(255):
        port.push(number, 100 + number, number)
    port.advance_to(600)
    assert port.read(600, HEAP_COUNT) == 255

    port.push(600, 50, 0x1000)
    port.advance_to(610)
    assert port.lists[0][-1].path == "full"
    assert port.read(610, HEAP_COUNT) == 255

    first = port.pop(610)
    assert first.descriptor == 0
    port.advance_to(port.cycle + 10)
    assert port.read(port.cycle, HEAP_COUNT) == 255
    assert not port.lists[0]

    second = port.pop(port.cycle)
    assert second.descriptor == 0x1000
    assert second.fine == 50


def test_late_descriptor_is_clamped_and_counted():
    frames, shift = 16, 9
    port = Partition(frames=frames, frame_shift=shift)
    cycle = (100 << shift) + 1
    assert port.read(cycle, CURRENT_FRAME) == 100

    port.push(cycle, (50 << shift) + 7, 1)
    port.push(cycle + 1, (85 << shift) + 7, 2)
    port.push(cycle + 2, (84 << shift) + 9, 3)
    port.advance_to(cycle + 10)
    assert port.read(cycle + 10, LATE_COUNT) == 2
    frames_in_heap = sorted((entry.frame, entry.fine) for entry in port.heap)
    assert frames_in_heap == [(85, 0), (85, 0), (85, 7)]


# registers

def test_registers_and_counters():
    port = Partition(frames=24, frame_shift=12)
    assert port.read(0, FRAMES) == 24
    assert port.read(0, WALK_FRAME) == 0
    assert port.read(0, 0x0C) == 0
    assert port.read(0, 0xFF) == 0

    for number in range(6):
        port.push(number, 5000 + number, number)
    port.advance_to(20)
    assert port.read(20, PUSH_COUNT) == 6
    assert port.read(20, OCCUPANCY) == 6
    assert port.read(20, HEAP_COUNT) == 6
    assert port.read(20, HEAP_OPS) == 6

    for _ in range(2):
        port.pop(port.cycle)
    cycle = port.cycle + 4
    assert port.read(cycle, POP_COUNT) == 2
    assert port.read(cycle, OCCUPANCY) == 4
    assert port.read(cycle, HEAP_OPS) == 8

    assert port.write(cycle, PUSH_COUNT, 0xFFFF_FFFF)
    port.push(cycle, 6000, 99)
    port.advance_to(cycle + 4)
    assert port.read(cycle + 4, PUSH_COUNT) == 0xFFFF_FFFF

    port.push(cycle + 4, 6001, 100)
    port.advance_to(cycle + 8)
    assert port.read(cycle + 8, PUSH_COUNT) == 0
    cycle += 4

    assert not port.write(cycle + 4, OCCUPANCY, 7)
    assert not port.write(cycle + 4, FRAMES, 7)
    assert not port.write(cycle + 4, WALK_FRAME, 7)
    assert port.read(cycle + 4, OCCUPANCY) == 6


def test_drain_rate_with_pushes_running():
    shift = 12
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, 1, 0xFFFF)
    for number in range(200):
        port.push(1 + number, (1 << shift) + number, number)
    port.advance_to(400)
    port.write(400, DRAIN_COUNT, 0)
    port.write(400, DRAIN_CYCLES, 0)

    port.pop(400)
    cycle = port.cycle
    for number in range(100):
        port.push(cycle + 4 * number, (3 << shift) + number, 1000 + number)
    port.advance_to(cycle + 500)

    walked = port.read(cycle + 500, DRAIN_COUNT)
    busy = port.read(cycle + 500, DRAIN_CYCLES)
    assert walked == 200
    assert walked / busy >= 0.5


def test_frame_shift_change_rebases_the_current_frame():
    port = Partition(frames=32, frame_shift=12)
    cycle = (1 << 20) + 5
    assert port.read(cycle, CURRENT_FRAME) == 1 << 8

    port.set_frame_shift(cycle, 9)
    assert port.read(cycle, CURRENT_FRAME) == 1 << 11

    port.push(cycle, cycle + 300, 1)
    with pytest.raises(ModelError):
        port.set_frame_shift(cycle + 1, 12)


def test_store_full_holds_pushes():
    port = Partition(frames=32, frame_shift=12)
    for number in range(520):
        port.push(number, (20 << 12) + number, number)
    port.advance_to(600)
    assert port.read(600, OCCUPANCY) == 512
    assert len(port.enqueue) == 8

    port.pop(600)
    port.advance_to(port.cycle + 4)
    assert port.read(port.cycle, OCCUPANCY) == 512
    assert len(port.enqueue) == 7


# randomized traffic

def check_order(port, pushed, popped_at, entry):
    for other in pushed.values():
        if other.late or other.path in ("beyond", "full"):
            continue
        if other.push_cycle > popped_at - 16:
            continue
        if port.frame_delta(other.frame, port.current) >= 0:
            continue
        assert not key_before(other.key(port.shift), entry.key(port.shift)), (
            "descriptor %d left after %d" % (entry.descriptor, other.descriptor)
        )


@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_conserves_and_orders(seed):
    rng = random.Random(seed)
    shift = rng.choice([9, 10, 12])
    port = Partition(frames=rng.choice([16, 32, 64]), frame_shift=shift)
    outstanding = {}
    number = 0
    cycle = 0
    seen = set()

    for _ in range(2000):
        cycle += rng.choice([1, 1, 2, 3])
        if rng.random() < 0.55 and port.store_used + len(port.enqueue) < 500:
            reach = rng.choice([1 << shift, 8 << shift, port.frames << shift, 2 * port.frames << shift])
            deadline = cycle + rng.randrange(-(2 << shift), reach)
            port.push(cycle, deadline, number)
            number += 1
        elif port.heap and not port.pop_requests:
            entry = port.pop(cycle)
            cycle = port.cycle
            assert entry.descriptor not in seen
            seen.add(entry.descriptor)
            check_order(port, {key: value for key, value in outstanding.items() if key not in seen},
                        port.popped[-1][0], entry)
        for entry in port.enqueue:
            outstanding.setdefault(entry.descriptor, entry)
        port.advance_to(cycle)
        assert port.key_span() < 1 << 22

    popped, _ = drain_all(port, cycle + 1)
    for entry in popped:
        assert entry.descriptor not in seen
        seen.add(entry.descriptor)
    assert seen == set(range(number))
    assert port.read(port.cycle, POP_COUNT) == number
    assert port.read(port.cycle, PUSH_COUNT) == number
    assert port.read(port.cycle, OCCUPANCY) == 0


def deadline_before(port, other, entry):
    # beyond, late and waiting descriptors leave by their keys, the rest by deadline
    keyed = ("beyond", "full")
    if other.late or entry.late or other.path in keyed or entry.path in keyed:
        return key_before(other.key(port.shift), entry.key(port.shift))
    return 0 < (entry.deadline - other.deadline) & MASK32 < 1 << 31


def overtaken(port, pushed, popped):
    # pairs (earlier descriptor, descriptor popped ahead of it) outside the listed exceptions
    found = []
    pushes = sorted(pushed, key=lambda entry: entry.push_cycle)
    outstanding = {}
    next_push = 0
    for cycle, entry, _ in popped:
        while next_push < len(pushes) and pushes[next_push].push_cycle <= cycle:
            outstanding[pushes[next_push].descriptor] = pushes[next_push]
            next_push += 1
        outstanding.pop(entry.descriptor)
        for other in outstanding.values():
            if not deadline_before(port, other, entry):
                continue
            if 0 <= other.insert_cycle < cycle:
                found.append((other.descriptor, entry.descriptor))
                continue
            in_flight = other.path in ("", "bypass")
            full_walk = other.walk and port.full_releases.get(other.walk, cycle + 1) <= cycle
            if in_flight or other.waited or full_walk:
                continue
            found.append((other.descriptor, entry.descriptor))
    return found


# request spacing (None pauses the traffic manager) and push rate
PROFILES = [(None, 0.4), (2, 0.1), (3, 0.25), (4, 0.25), (2, 0.4)]


def paced_traffic(seed, cycles=6000, beyond=None):
    rng = random.Random(seed)
    shift = 9
    frames = rng.choice([16, 24, 32])
    if beyond is None:
        beyond = rng.uniform(0.02, 0.05)
    port = Partition(frames=frames, frame_shift=shift)
    pushed = []
    for cycle in range(cycles):
        if cycle % 400 == 0:
            spacing, push_rate = rng.choice(PROFILES)

        # deadlines mostly within the horizon of real time, a few late, a few beyond it
        if rng.random() < push_rate and port.store_used + len(port.enqueue) < 480:
            draw = rng.random()
            if rng.random() < beyond:
                offset = rng.randrange(frames << shift, 4 * frames << shift)
            elif draw < 0.45:
                offset = rng.randrange(1 << shift, 4 << shift)
            elif draw < 0.7:
                offset = rng.randrange(1 << shift)
            elif draw < 0.8:
                offset = -rng.randrange(2 << shift)
            elif draw < 0.99:
                offset = rng.randrange(4 << shift, (frames - 2) << shift)
            else:
                offset = -((frames + 2) << shift)
            pushed.append(port.push(cycle, cycle + offset, len(pushed)))

        # requests do not wait for the walk, only for a credit
        waiting = port.store_used + len(port.enqueue) - len(port.pop_requests)
        if spacing and cycle % spacing == 0 and waiting > 0 and len(port.pop_requests) < 2:
            port.request_pop(cycle)

    remaining = port.store_used + len(port.enqueue) - len(port.pop_requests)
    for number in range(remaining):
        port.request_pop(cycles + 2 * number)
    while port.pop_requests:
        port.advance_to(port.cycle + 1)
    return port, pushed


@pytest.mark.parametrize("seed", range(8))
def test_paced_dequeue_never_overtakes_an_earlier_deadline(seed):
    port, pushed = paced_traffic(seed)
    popped = port.popped
    assert sorted(entry.descriptor for _, entry, _ in popped) == list(range(len(pushed)))

    # the run must have pops inside walks for the check to mean anything
    walks = {}
    for entry in pushed:
        if entry.walk:
            walks.setdefault(entry.walk, []).append(entry.insert_cycle)
    spans = [(min(cycles), max(cycles)) for cycles in walks.values()]
    inside = sum(any(first < cycle < last for first, last in spans) for cycle, _, _ in popped)
    assert inside >= 3

    assert overtaken(port, pushed, popped) == []


def spurious_clamps(port, pushed):
    horizon = port.frames - 1
    return [entry for entry in pushed if entry.late
            and port.frame_delta(port.frame_of(entry.deadline), port.frame_of(entry.push_cycle)) >= -horizon]


@pytest.mark.parametrize("seed, beyond", [(seed, (2, 3, 4, 5)[seed % 4] / 100) for seed in range(8)])
def test_far_deadlines_leave_the_current_frame_at_real_time(seed, beyond):
    port, pushed = paced_traffic(100 + seed, beyond=beyond)
    horizon = port.frames - 1
    far = [entry for entry in pushed
           if port.frame_delta(port.frame_of(entry.deadline), port.frame_of(entry.push_cycle)) > horizon]
    assert len(far) >= 10
    assert port.jumps

    # F never leads real time, so only descriptors late by real time are clamped
    assert all(port.frame_delta(frame, port.frame_of(cycle)) <= 0 for cycle, frame in port.rollovers)
    assert spurious_clamps(port, pushed) == []
    late = sum(entry.late for entry in pushed)
    assert port.read(port.cycle, LATE_COUNT) == late
    assert late <= 0.02 * len(pushed)

    assert sorted(entry.descriptor for _, entry, _ in port.popped) == list(range(len(pushed)))
    assert overtaken(port, pushed, port.popped) == []


def test_walk_frame_falls_back_to_the_current_frame():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, (20 << shift) + 5, 0x20)
    port.advance_to(10)
    assert port.read(10, CURRENT_FRAME) == 0
    assert port.read(10, WALK_FRAME) == 20

    port.pop(10)
    cycle = port.cycle + 2
    assert port.read(cycle, WALK_FRAME) == 0

    # far pushes stay on their lists and leave the heap to urgent ones
    urgent = port.push(cycle, cycle + 100, 0x1)
    far = port.push(cycle + 1, (20 << shift) + 7, 0x2)
    port.advance_to(cycle + 10)
    assert (urgent.path, far.path) == ("bypass", "listed")
    assert port.read(cycle + 10, HEAP_COUNT) == 1
    assert port.read(cycle + 10, WALK_FRAME) == 0

    popped, _ = drain_all(port, cycle + 10)
    assert descriptors(popped) == [0x1, 0x2]
    assert port.read(port.cycle + 2, WALK_FRAME) == 0


def test_walk_frame_stays_while_the_heap_holds_a_descriptor():
    shift = 9
    port = Partition(frames=32, frame_shift=shift)
    port.push(0, (20 << shift) + 5, 0x20)
    port.push(1, (20 << shift) + 6, 0x21)
    port.advance_to(10)
    port.pop(10)
    port.advance_to(port.cycle + 10)
    assert port.read(port.cycle, WALK_FRAME) == 20

    # between F and the high mark a push goes straight to the heap with its own key
    middle = port.push(port.cycle, (9 << shift) + 3, 0x9)
    port.advance_to(port.cycle + 4)
    assert middle.path == "bypass" and middle.frame == 9 and not middle.late
    popped, _ = drain_all(port, port.cycle)
    assert descriptors(popped) == [0x9, 0x21]


def test_key_window_check_fails_on_a_key_outside_the_window():
    port = Partition(frames=64, frame_shift=14)
    port.push(0, 5, 1)
    port.advance_to(4)
    port.heap[0].frame = port.frame_add(port.current, 64)
    with pytest.raises(ModelError):
        port.check_key_window()

    port.heap[0].frame = port.frame_add(port.current, -63)
    port.check_key_window()
    port.push(port.cycle, (63 << 14) + 100, 2)
    port.advance_to(port.cycle + 200)
    assert port.key_span() < 1 << 22
    port.heap[0].frame = port.frame_add(port.current, -64)
    with pytest.raises(ModelError):
        port.check_key_window()


def test_sorted_when_every_push_comes_before_the_pops():
    rng = random.Random(11)
    shift = 10
    port = Partition(frames=32, frame_shift=shift)
    deadlines = {}
    for number in range(250):
        deadline = rng.randrange(31 << shift)
        deadlines[number] = deadline
        port.push(number, deadline, number)
    port.advance_to(1000)

    popped, _ = drain_all(port, 1000, spacing=0)
    out = [deadlines[entry.descriptor] for entry in popped]
    assert sorted(out) == sorted(deadlines.values())
    assert out == sorted(out)


def test_ring_wraps_with_frames_not_a_power_of_two():
    shift = 14
    port = Partition(frames=24, frame_shift=shift)
    start = (1 << 32) - (6 << shift)
    port.cycle = start
    port.current = port.frame_of(start)
    port.walk_high = port.current

    port.push(start, start + 10, 0xF)
    deadlines = {}
    for number in range(20):
        deadline = (start + (number + 1) * (1 << shift) + 7) & 0xFFFFFFFF
        deadlines[number] = deadline
        port.push(start + 1 + number, deadline, number)
    port.advance_to(start + 40)
    assert port.read(start + 40, BEYOND_COUNT) == 0

    popped, _ = drain_all(port, start + 40)
    assert descriptors(popped) == [0xF] + list(range(20))
    assert deadlines[19] < deadlines[0]
