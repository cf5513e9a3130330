from dataclasses import dataclass

MASK32 = (1 << 32) - 1
HALF_RANGE = 1 << 31

# 2^26 cycles in 28.4 fixed point
FINISH_LIMIT = 1 << 30


@dataclass(frozen=True)
class FlowEntry:
    inverse_rate: int
    budget: int
    last_finish: int = 0

    @classmethod
    def from_words(cls, word0, word1):
        return cls((word0 >> 12) & 0xFFFFF, word0 & 0xFFF, word1 & MASK32)

    @property
    def word0(self):
        return ((self.inverse_rate & 0xFFFFF) << 12) | (self.budget & 0xFFF)

    @property
    def word1(self):
        return self.last_finish & MASK32


@dataclass(frozen=True)
class Stamp:
    deadline: int
    last_finish: int
    start: int
    cost: int


def fixed_arrival(arrival):
    return (arrival << 4) & MASK32


def stamp(arrival, length, entry):
    a = fixed_arrival(arrival)
    last = entry.last_finish

    ahead = (last - a) & MASK32
    if 1 <= ahead < HALF_RANGE:
        start = last
    else:
        start = a

    cost = (length * entry.inverse_rate) >> 8
    finish = (start + cost) & MASK32
    if (finish - a) & MASK32 > FINISH_LIMIT:
        finish = (a + FINISH_LIMIT) & MASK32

    wait = ((finish - a) & MASK32) >> 4
    deadline = (arrival + wait + (entry.budget << 8)) & MASK32
    return Stamp(deadline, finish, start, cost)


def scrub(time_now, last_finish):
    a = fixed_arrival(time_now)
    behind = (a - last_finish) & MASK32
    if FINISH_LIMIT < behind < HALF_RANGE:
        return (a - FINISH_LIMIT) & MASK32
    return last_finish & MASK32


def scrub_flow(visit):
    return visit % 512
