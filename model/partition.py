from collections import deque
from dataclasses import dataclass

KEY_MASK = (1 << 23) - 1
KEY_HALF = 1 << 22
HEAP_SIZE = 255
STORE_SIZE = 512
MASK32 = (1 << 32) - 1

OCCUPANCY = 0x00
HEAP_COUNT = 0x01
CURRENT_FRAME = 0x02
PUSH_COUNT = 0x03
POP_COUNT = 0x04
HEAP_OPS = 0x05
DRAIN_COUNT = 0x06
DRAIN_CYCLES = 0x07
LATE_COUNT = 0x08
BEYOND_COUNT = 0x09
FRAMES = 0x0A
WALK_FRAME = 0x0B

COUNTERS = (PUSH_COUNT, POP_COUNT, HEAP_OPS, DRAIN_COUNT, DRAIN_CYCLES, LATE_COUNT, BEYOND_COUNT)


class ModelError(Exception):
    pass


def key_before(a, b):
    return ((a - b) & KEY_MASK) >= KEY_HALF


@dataclass
class Entry:
    descriptor: int
    deadline: int
    push_cycle: int
    frame: int = 0
    flag: int = 0
    fine: int = 0
    late: bool = False
    order: int = 0
    path: str = ""
    walk: int = 0
    waited: bool = False
    held: bool = False
    insert_cycle: int = -1

    def key(self, shift):
        return ((self.frame << (shift + 1)) | self.stored_fine(shift)) & KEY_MASK

    def stored_fine(self, shift):
        return (self.flag << shift) | self.fine


class Partition:
    def __init__(self, frames=32, frame_shift=12):
        if not 16 <= frames <= 64:
            raise ValueError("FRAMES must lie in 16 to 64")
        if not 9 <= frame_shift <= 14:
            raise ValueError("frame shift must lie in 9 to 14")
        self.frames = frames
        self.shift = frame_shift
        self.cycle = 0
        self.current = 0
        self.current_slot = 0
        self.walk_high = 0
        self.lists = [[] for _ in range(frames)]
        self.beyond_number = 0
        self.heap = []
        self.cached_root = None
        self.bypass = deque()
        self.walk = []
        self.walk_frame = None
        self.walk_base = None
        self.walk_cycle = None
        self.drain_word = None
        self.enqueue = deque()
        self.pop_requests = deque()
        self.popped = []
        self.requests = 0
        self.store_used = 0
        self.registers = dict.fromkeys(COUNTERS, 0)
        self.insert_order = 0
        self.held = []
        self.released = 0
        self.credit_now = False
        self.credits = 0
        self.claims = 0
        self.full_releases = {}
        self.detaches = 0
        self.rollovers = []
        self.jumps = []
        self.writes = []

    # frame arithmetic

    @property
    def frame_space(self):
        return 1 << (32 - self.shift)

    def frame_of(self, deadline):
        return (deadline & MASK32) >> self.shift

    def frame_delta(self, a, b):
        delta = (a - b) % self.frame_space
        if delta >= self.frame_space // 2:
            delta -= self.frame_space
        return delta

    def frame_add(self, frame, offset):
        return (frame + offset) % self.frame_space

    def slot(self, frame):
        return (self.current_slot + self.frame_delta(frame, self.current)) % self.frames

    def lowest_list(self, last):
        for offset in range(last + 1):
            frame = self.frame_add(self.current, offset)
            if self.lists[self.slot(frame)]:
                return frame
        return None

    def high_offset(self):
        return self.frame_delta(self.walk_high, self.current)

    def time_now(self):
        return self.cycle & MASK32

    # heap

    def earlier(self, item, other):
        if key_before(item.key(self.shift), other.key(self.shift)):
            return True
        return item.key(self.shift) == other.key(self.shift) and item.order < other.order

    def root(self):
        if self.cached_root is None and self.heap:
            best = self.heap[0]
            for item in self.heap[1:]:
                if self.earlier(item, best):
                    best = item
            self.cached_root = best
        return self.cached_root

    def heap_insert(self, entry, walking):
        if len(self.heap) >= HEAP_SIZE:
            raise ModelError("insert into a full heap")
        self.insert_order += 1
        entry.order = self.insert_order
        entry.insert_cycle = self.cycle
        self.heap.append(entry)
        if self.cached_root is not None and self.earlier(entry, self.cached_root):
            self.cached_root = entry
        if self.holds_credit(entry, walking):
            entry.held = True
            self.held.append(entry)
        else:
            self.credit_now = True
        self.check_key_window()

    # credits

    def holds_credit(self, entry, walking):
        # the walk inserts its list newest first, so a credit for the walked frame or a
        # later one would let a pop overtake a descriptor that the walk has not reached
        return walking and self.frame_delta(entry.frame, self.walk_base) >= 0

    def release_credits(self):
        for entry in self.held:
            entry.held = False
        self.released += len(self.held)
        self.held = []

    def send_credit(self):
        if self.held and not self.engine_busy():
            self.release_credits()
        if self.held and len(self.heap) >= HEAP_SIZE:
            self.full_releases.setdefault(self.detaches, self.cycle)
            self.release_credits()

        # one pulse per cycle, an insert's own credit first
        if self.credit_now:
            self.credits += 1
        elif self.released:
            self.released -= 1
            self.credits += 1
        self.credit_now = False

    def unclaimed(self):
        return self.credits - self.claims

    def heap_pop(self):
        best = self.root()
        self.heap.remove(best)
        self.cached_root = None
        return best

    def key_span(self):
        if not self.heap:
            return 0
        low = self.root().key(self.shift)
        return max((item.key(self.shift) - low) & KEY_MASK for item in self.heap)

    def check_key_window(self):
        horizon = self.frames - 1
        for item in self.heap:
            if abs(self.frame_delta(item.frame, self.current)) > horizon:
                raise ModelError("heap frame %d outside the window of frame %d" % (item.frame, self.current))
        if self.key_span() >= KEY_HALF:
            raise ModelError("heap keys span more than the serial compare range")

    def room(self):
        in_flight = len(self.bypass) + (1 if self.drain_word is not None else 0)
        return len(self.heap) + in_flight < HEAP_SIZE

    def engine_busy(self):
        return bool(self.walk) or self.drain_word is not None

    # interface

    def push(self, cycle, deadline, descriptor):
        self.advance_to(cycle)
        entry = Entry(descriptor, deadline & MASK32, cycle)
        self.enqueue.append(entry)
        return entry

    def request_pop(self, cycle):
        self.advance_to(cycle)
        self.pop_requests.append(cycle)
        self.requests += 1
        return self.requests - 1

    def pop(self, cycle, limit=1 << 20):
        index = self.request_pop(cycle)
        end = self.cycle + limit
        while len(self.popped) <= index:
            if self.cycle >= end:
                raise ModelError("pop request not served")
            self.advance_to(self.cycle + 1)
        return self.popped[index][1]

    def read(self, cycle, address):
        self.advance_to(cycle)
        for written, value in self.writes:
            if written == address:
                return value
        if address == OCCUPANCY:
            return self.store_used
        if address == HEAP_COUNT:
            return len(self.heap)
        if address == CURRENT_FRAME:
            return self.current
        if address == WALK_FRAME:
            return self.walk_high
        if address == FRAMES:
            return self.frames
        if address in COUNTERS:
            return self.registers[address]
        return 0

    def write(self, cycle, address, value):
        self.advance_to(cycle)
        if address in COUNTERS:
            self.writes.append((address, value & MASK32))
            return True
        return False

    def holds_descriptor(self):
        return self.store_used > 0 or bool(self.enqueue)

    def set_frame_shift(self, cycle, frame_shift):
        self.advance_to(cycle)
        if self.holds_descriptor():
            raise ModelError("frame shift changed while the port holds a descriptor")
        if not 9 <= frame_shift <= 14:
            raise ValueError("frame shift must lie in 9 to 14")
        if frame_shift != self.shift:
            self.shift = frame_shift
            self.current = self.frame_of(self.time_now())
            self.walk_high = self.current
            self.beyond_number = 0

    def advance_to(self, cycle):
        if cycle < self.cycle:
            raise ModelError("time runs backwards: cycle %d after %d" % (cycle, self.cycle))
        while self.cycle < cycle:
            if self.quiet():
                wake = self.next_time_event()
                if wake is None or wake > cycle:
                    self.cycle = cycle
                    break
                if wake > self.cycle:
                    self.cycle = wake
                    continue
            self.step()

    # cycle

    def step(self):
        # a push is classified before the walk-ahead of its cycle, so a jump of the
        # high mark sees it and a push to the list that is walked next goes with it
        self.accept_push()
        self.rollover()
        self.walk_ahead()
        self.detach()
        if self.cycle % 2 == 0:
            self.issue()
        else:
            self.drain_read()
        if self.engine_busy() and self.room():
            self.count(DRAIN_CYCLES)
        self.send_credit()

        # a write takes precedence over an increment in its cycle
        for address, value in self.writes:
            self.registers[address] = value
        self.writes = []
        self.cycle += 1

    def count(self, address):
        self.registers[address] = (self.registers[address] + 1) & MASK32

    def quiet(self):
        if self.enqueue or self.bypass or self.engine_busy() or self.writes:
            return False
        if self.held or self.released or self.credit_now:
            return False
        if self.pop_requests and self.unclaimed():
            return False
        if self.lowest_list(self.high_offset()) is not None and self.room():
            return False
        return self.walk_ahead_target() is None

    def next_time_event(self):
        if self.lists[self.slot(self.current)] or not self.rollover_allowed():
            return None
        if self.frame_delta(self.frame_of(self.time_now()), self.current) > 0:
            return self.cycle
        boundary = (self.frame_add(self.current, 1) << self.shift) & MASK32
        return self.cycle + ((boundary - self.time_now()) & MASK32)

    def rollover_allowed(self):
        if not self.heap:
            return True
        step = self.frame_delta(self.frame_add(self.current, 1), self.root().frame)
        return step <= self.frames - 1

    def walk_ahead_target(self):
        if self.heap or self.bypass or self.engine_busy():
            return None
        if self.lowest_list(self.high_offset()) is not None:
            return None

        # nothing left up to the high mark: move it to the lowest list, or back to F
        target = self.lowest_list(self.frames - 1)
        if target is None:
            target = self.current
        if target == self.walk_high:
            return None
        return target

    def walk_ahead(self):
        target = self.walk_ahead_target()
        if target is not None:
            self.walk_high = target
            self.jumps.append((self.cycle, target))

    def rollover(self):
        if self.engine_busy() or self.lists[self.slot(self.current)]:
            return
        if not self.rollover_allowed():
            return
        if self.frame_delta(self.frame_of(self.time_now()), self.current) <= 0:
            return
        self.current_slot = (self.current_slot + 1) % self.frames
        self.current = self.frame_add(self.current, 1)
        if self.high_offset() < 0:
            self.walk_high = self.current
        self.beyond_number = 0
        self.rollovers.append((self.cycle, self.current))
        self.check_key_window()

    def detach(self):
        if self.engine_busy():
            return
        frame = self.lowest_list(self.high_offset())
        if frame is None:
            return
        walked = self.lists[self.slot(frame)]
        if not self.room():
            for entry in walked:
                entry.waited = True
            return
        self.walk = walked
        self.walk_frame = frame
        self.walk_base = frame
        self.walk_cycle = self.cycle
        self.lists[self.slot(frame)] = []
        self.detaches += 1
        for entry in walked:
            entry.walk = self.detaches

    def list_push(self, entry):
        self.lists[self.slot(entry.frame)].append(entry)

    def accept_push(self):
        if not self.enqueue or self.store_used >= STORE_SIZE:
            return
        entry = self.enqueue.popleft()
        self.store_used += 1
        self.count(PUSH_COUNT)

        frame = self.frame_of(entry.deadline)
        fine = entry.deadline & ((1 << self.shift) - 1)
        delta = self.frame_delta(frame, self.current)
        horizon = self.frames - 1

        if delta > horizon:
            entry.frame = self.frame_add(self.current, horizon)
            entry.flag = 1
            entry.fine = self.beyond_number
            entry.path = "beyond"
            self.beyond_number = min(self.beyond_number + 1, (1 << self.shift) - 1)
            self.count(BEYOND_COUNT)
            self.list_push(entry)
            return

        if delta > self.high_offset():
            entry.frame = frame
            entry.fine = fine
            entry.path = "listed"
            self.list_push(entry)
            return

        if self.room():
            entry.frame = frame
            entry.fine = fine
            entry.path = "bypass"
            self.bypass.append((self.cycle + 1, entry))
            return

        entry.late = delta < -horizon
        if entry.late:
            self.count(LATE_COUNT)
        if delta < 0:
            entry.frame = self.current
            entry.fine = 0
        else:
            entry.frame = frame
            entry.fine = fine
        entry.path = "full"
        entry.waited = True
        self.list_push(entry)

    def clamp_late(self, entry):
        # clamped against F of the insert cycle, because a rollover while the insert is
        # in flight would otherwise leave its key below the window
        horizon = self.frames - 1
        if self.frame_delta(entry.frame, self.current) < -horizon:
            entry.late = True
            entry.frame = self.frame_add(self.current, -horizon)
            entry.fine = 0
            self.count(LATE_COUNT)

    def drain_read(self):
        if self.walk and self.drain_word is None and self.room():
            entry = self.walk.pop()
            if entry.frame != self.walk_frame:
                raise ModelError("list entry keyed to another frame")
            self.drain_word = (self.cycle + 1, entry)
            if not self.walk:
                self.walk_frame = None
                self.walk_cycle = None

    def issue(self):
        source = None
        if self.bypass and self.bypass[0][0] <= self.cycle:
            source = "bypass"
        elif self.drain_word is not None and self.drain_word[0] <= self.cycle:
            source = "drain"

        walking = self.engine_busy()
        requested = bool(self.pop_requests) and self.pop_requests[0] <= self.cycle
        wants_pop = requested and self.unclaimed() > 0
        if not wants_pop and (source is None or len(self.heap) >= HEAP_SIZE):
            return

        if wants_pop:
            if not self.heap:
                raise ModelError("credited pop request finds an empty heap")
            self.pop_requests.popleft()
            self.claims += 1
            entry = self.heap_pop()
            self.store_used -= 1
            self.count(POP_COUNT)
            self.popped.append((self.cycle, entry, entry.held))

        if source == "bypass":
            entry = self.bypass.popleft()[1]
            self.clamp_late(entry)
            self.heap_insert(entry, walking)
        elif source == "drain":
            self.heap_insert(self.drain_word[1], walking)
            self.drain_word = None
            self.count(DRAIN_COUNT)
        self.count(HEAP_OPS)
