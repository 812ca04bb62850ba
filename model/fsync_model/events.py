from collections import deque
from dataclasses import dataclass
from typing import NamedTuple

QUEUE_ENTRIES = 4
SENSOR_EVENT = 5

STATUS = 0x002
SENSOR_CONTROL = 0x008
SENSOR_RESULT = 0x009

EVENT_LOST = 1 << 2
EVENT_ENABLE = 1 << 8
NEW_RESULT = 1 << 31

READ_RESPONSE = 0b01
WRITE_RESPONSE = 0b10
EVENT_PACKET = 0b11


def response_header(kind, address):
    return kind << 30 | address & 0xFFFF


def event_header(code):
    return EVENT_PACKET << 30 | (code & 0xF) << 24


def sensor_data(temperature, droop):
    return temperature & 0x3FF | (droop & 0xFF) << 10


class Packet(NamedTuple):
    header: int
    data: int
    edge: int                   # edge at which it entered the queue or began to wait

    @property
    def is_event(self):
        return self.header >> 30 == EVENT_PACKET


@dataclass(frozen=True)
class Edge:
    rst_n: int = 1
    sensor_rst_n: int = 1
    ready: int = 1                      # cfg_out_ready
    lock_event: tuple | None = None     # (code, data) formed for this edge
    result: tuple | None = None         # (temperature, droop) that SENSOR_RESULT takes here
    write: int | None = None            # SENSOR_CONTROL data, P at this edge
    read: int | None = None             # register address, P at this edge
    response: tuple | None = None       # (header, data), waiting from this edge


class Cycle(NamedTuple):
    edge: int
    valid: int
    data: int
    taken: int
    packet: Packet | None       # packet whose beat is offered
    read: int | None            # modelled bits of the register read with P at this edge


class ConfigOutput:
    """cfg_out, the event queue and the event bits of the registers, one clk edge a step.

    Port values at an edge come from the state after the edge before, and the
    edge's inputs then update the state.
    """

    def __init__(self):
        self.edge = -1
        self.sensor_samples = [1, 1]    # sensor_rst_n at the two edges before
        self._reset()

    def _reset(self):
        self.queue = deque()            # the head is the event packet in progress, if any
        self.response = None
        self.packet = None
        self.header_taken = False
        self.next_start = 0
        self.event_lost = 0
        self.enable = 0
        self.result = 0
        self.last = Edge()

    def step(self, edge=Edge()):
        self.edge += 1
        now = self.edge

        # OFFER
        # Nothing of this edge has entered yet, so the choice sees only what waited before it.
        if self.packet is None and now >= self.next_start:
            if self.response is not None:
                self.packet = self.response
            elif self.queue:
                self.packet = self.queue[0]
            self.header_taken = False
        offered = self.packet
        valid = int(offered is not None)
        data = 0
        if valid:
            data = offered.data if self.header_taken else offered.header
        taken = valid & edge.ready

        # HANDSHAKE
        # A beat not taken is offered again at the next edge.
        freed = False
        if taken and not self.header_taken:
            # The data beat follows from the next edge on.
            self.header_taken = True
        elif taken:
            freed = offered.is_event
            if offered is self.response:
                self.response = None
            self.packet = None
            # The packet is in progress up to and including D+1, so the next header comes at D+2.
            self.next_start = now + 2

        # SENSOR RESET
        # The interface sees sensor_rst_n two edges late, so results from X+2 to Y+1 are dropped.
        sensor_in_reset = not self.sensor_samples[0]
        self.sensor_samples = [self.sensor_samples[1], edge.sensor_rst_n]

        if not edge.rst_n:
            self._reset()
            return Cycle(now, valid, data, taken, offered, None)

        # RESULT AND EVENTS
        formed = []
        if edge.lock_event is not None:
            code, value = edge.lock_event
            formed.append(Packet(event_header(code), value, now))
        if sensor_in_reset:
            self.result = 0
        elif edge.result is not None:
            value = sensor_data(*edge.result)
            self.result = NEW_RESULT | value
            if self.enable:
                formed.append(Packet(event_header(SENSOR_EVENT), value, now))
        elif self.last.read == SENSOR_RESULT:
            self.result &= ~NEW_RESULT

        # QUEUE
        if self.last.read == STATUS:
            self.event_lost = 0
        for event in formed:
            if len(self.queue) < QUEUE_ENTRIES:
                self.queue.append(event)
            else:
                self.event_lost = EVENT_LOST
        if freed:
            self.queue.popleft()

        # REGISTERS
        if self.last.write is not None:
            self.enable = self.last.write & EVENT_ENABLE
        read = None
        if edge.read == STATUS:
            read = self.event_lost
        elif edge.read == SENSOR_CONTROL:
            read = self.enable
        elif edge.read == SENSOR_RESULT:
            read = self.result

        # RESPONSE
        if edge.response is not None:
            if self.response is not None:
                raise ValueError(f"edge {now}: a response is still open")
            header, value = edge.response
            self.response = Packet(header, value, now)

        self.last = edge
        return Cycle(now, valid, data, taken, offered, read)


def run(edges):
    model = ConfigOutput()
    return [model.step(edge) for edge in edges]
