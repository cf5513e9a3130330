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
        self.lists = [[] for _ in range(frames)]
        self.beyond_number = 0
        self.heap = []
        self.cached_root = None
        self.bypass = deque()
        self.walk = []
        self.walk_frame = None
        self.walk_cycle = None
        self.drain_word = None
        self.enqueue = deque()
        self.pop_requests = deque()
        self.popped = []
        self.requests = 0
        self.store_used = 0
        self.registers = dict.fromkeys(COUNTERS, 0)
        self.insert_order = 0
        self.credits = 0
        self.detaches = 0
        self.rollovers = []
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

    def heap_insert(self, entry):
        if len(self.heap) >= HEAP_SIZE:
            raise ModelError("insert into a full heap")
        self.insert_order += 1
        entry.order = self.insert_order
        self.heap.append(entry)
        if self.cached_root is not None and self.earlier(entry, self.cached_root):
            self.cached_root = entry
        self.credits += 1
        self.check_key_window()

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
        self.enqueue.append(Entry(descriptor, deadline & MASK32, cycle))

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
        # a push is classified before the rollover of its cycle, so an early
        # rollover sees it and a push to the list that becomes current is walked with it
        self.accept_push()
        self.rollover()
        self.detach()
        if self.cycle % 2 == 0:
            self.issue()
        else:
            self.drain_read()
        if self.engine_busy() and self.room():
            self.count(DRAIN_CYCLES)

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
        if self.pop_requests and self.heap:
            return False
        if self.lists[self.slot(self.current)] and self.room():
            return False
        return not self.early_rollover_target()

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

    def early_rollover_target(self):
        if self.heap or self.bypass or self.engine_busy():
            return None
        if self.lists[self.slot(self.current)]:
            return None
        for offset in range(1, self.frames):
            frame = self.frame_add(self.current, offset)
            if self.lists[self.slot(frame)]:
                return frame
        return None

    def rollover(self):
        if self.engine_busy() or self.lists[self.slot(self.current)]:
            return
        if not self.rollover_allowed():
            return
        target = self.early_rollover_target()
        if target is None and self.frame_delta(self.frame_of(self.time_now()), self.current) > 0:
            target = self.frame_add(self.current, 1)
        if target is not None:
            self.current_slot = self.slot(target)
            self.current = target
            self.beyond_number = 0
            self.rollovers.append((self.cycle, target))

    def detach(self):
        if self.engine_busy():
            return
        current_list = self.lists[self.slot(self.current)]
        if current_list and self.room():
            self.walk = current_list
            self.walk_frame = self.current
            self.walk_cycle = self.cycle
            self.lists[self.slot(self.current)] = []
            self.detaches += 1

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

        if delta > 0:
            entry.frame = frame
            entry.fine = fine
            entry.path = "listed"
            self.list_push(entry)
            return

        entry.late = delta < -horizon
        if entry.late:
            self.count(LATE_COUNT)

        if self.room():
            if entry.late:
                entry.frame = self.frame_add(self.current, -horizon)
                entry.fine = 0
            else:
                entry.frame = frame
                entry.fine = fine
            entry.path = "bypass"
            self.bypass.append((self.cycle + 1, entry))
            return

        entry.frame = self.current
        entry.fine = fine if delta == 0 else 0
        entry.path = "current"
        self.list_push(entry)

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

        wants_pop = bool(self.pop_requests) and self.pop_requests[0] <= self.cycle and bool(self.heap)
        if not wants_pop and (source is None or len(self.heap) >= HEAP_SIZE):
            return

        if wants_pop:
            self.pop_requests.popleft()
            entry = self.heap_pop()
            self.store_used -= 1
            self.count(POP_COUNT)
            self.popped.append((self.cycle, entry))

        if source == "bypass":
            self.heap_insert(self.bypass.popleft()[1])
        elif source == "drain":
            self.heap_insert(self.drain_word[1])
            self.drain_word = None
            self.count(DRAIN_COUNT)
        self.count(HEAP_OPS)
