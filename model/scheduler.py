from model.ingress import Packet, ConfigWrite, ConfigRead, decode
from model.partition import Partition, MASK32, WALK_FRAME, COUNTERS
from model.stamping import FlowEntry, stamp, scrub

FLOW_BASE = 0x0000
FLOW_END = 0x03FF
FRAME_SHIFT = 0x0400
DROP_COUNT = 0x0401
REFUSE_COUNT = 0x0402
TIME_NOW = 0x0403
STATUS = 0x0404
PORT_BASE = 0x0800
PORT_END = 0x0BFF

PORTS = 4
FLOWS = 512


def port_address(port, register):
    return PORT_BASE + port * 0x100 + register


class Scheduler:
    def __init__(self, frames=32, dispatch_delay=0):
        self.flow_words = [0] * (2 * FLOWS)
        self.frame_shift = 12
        self.drop_count = 0
        self.refuse_count = 0
        self.dispatch_delay = dispatch_delay
        self.ports = [Partition(frames, self.frame_shift) for _ in range(PORTS)]
        self.responses = []
        self.stamps = []
        self.scrub_visits = 0

    def flow_entry(self, flow):
        return FlowEntry.from_words(self.flow_words[2 * flow], self.flow_words[2 * flow + 1])

    def port_empty(self, port):
        return not self.ports[port].holds_descriptor()

    def ingress(self, cycle, word):
        item = decode(word)

        if isinstance(item, Packet):
            result = stamp(cycle & MASK32, item.length, self.flow_entry(item.flow))
            self.flow_words[2 * item.flow + 1] = result.last_finish
            self.stamps.append((cycle, item, result))
            self.ports[item.port].push(cycle + self.dispatch_delay, result.deadline, item.descriptor)
            return result

        if isinstance(item, ConfigWrite):
            self.config_write(cycle, item.address, item.data)
            return None

        if isinstance(item, ConfigRead):
            value = self.config_read(cycle, item.address)
            self.responses.append(value)
            return value

        self.drop_count = (self.drop_count + 1) & MASK32
        return None

    def refuse(self):
        self.refuse_count = (self.refuse_count + 1) & MASK32

    def config_write(self, cycle, address, data):
        if FLOW_BASE <= address <= FLOW_END:
            self.flow_words[address] = data & MASK32
            return

        if address == FRAME_SHIFT:
            every_port_empty = all(self.port_empty(port) for port in range(PORTS))
            if 9 <= data <= 14 and every_port_empty:
                self.frame_shift = data
                for partition in self.ports:
                    partition.set_frame_shift(cycle + self.dispatch_delay, data)
            else:
                self.refuse()
            return

        if PORT_BASE <= address <= PORT_END:
            port = (address - PORT_BASE) >> 8
            register = address & 0xFF
            if register in COUNTERS:
                self.ports[port].write(cycle + self.dispatch_delay, register, data)
                return

        self.refuse()

    def config_read(self, cycle, address):
        if FLOW_BASE <= address <= FLOW_END:
            return self.flow_words[address]
        if address == FRAME_SHIFT:
            return self.frame_shift
        if address == DROP_COUNT:
            return self.drop_count
        if address == REFUSE_COUNT:
            return self.refuse_count
        if address == TIME_NOW:
            return cycle & MASK32
        if address == STATUS:
            empty = sum(1 << port for port in range(PORTS) if self.port_empty(port))
            return empty | 0x10

        if PORT_BASE <= address <= PORT_END:
            port = (address - PORT_BASE) >> 8
            register = address & 0xFF
            if register <= WALK_FRAME:
                return self.ports[port].read(cycle + self.dispatch_delay, register)

        self.refuse()
        return 0

    def scrub(self, cycle):
        flow = self.scrub_visits % FLOWS
        self.scrub_visits += 1
        address = 2 * flow + 1
        self.flow_words[address] = scrub(cycle & MASK32, self.flow_words[address])
        return flow
