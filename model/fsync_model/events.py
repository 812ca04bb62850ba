from collections import deque
from dataclasses import dataclass
from typing import NamedTuple

QUEUE_ENTRIES = 4
SEARCH_END_EVENT = 1
SENSOR_EVENT = 5

CONTROL = 0x001
STATUS = 0x002
SENSOR_CONTROL = 0x008
SENSOR_RESULT = 0x009

RESTART = 1 << 0
CLEAR_COUNT = 1 << 1
EVENT_LOST = 1 << 2
COUNT_SHIFT = 24
EVENT_ENABLE = 1 << 8
OVERRUN = 1 << 30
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
    search_end: tuple | None = None     # (data, edge of the first row) of a search ending here
    result: tuple | None = None         # (temperature, droop) that SENSOR_RESULT takes here
    write: int | None = None            # SENSOR_CONTROL data, P at this edge
    store: tuple | None = None          # (address, data) of another register's write, P here
    read: int | None = None             # register address, P at this edge
    response: tuple | None = None       # (header, data), waiting from this edge


class Cycle(NamedTuple):
    edge: int
    valid: int
    data: int
    taken: int
    packet: Packet | None       # packet whose beat is offered
    read: int | None            # modelled bits of the response to a read or store, P at this edge


class ConfigOutput:
    """cfg_out, the event queue and the event, result and count bits, one clk edge a step.

    Port values at an edge come from the state after the edge before, and the
    edge's inputs then update the state. A search counts in STATUS from the
    edge before its event enters, so step() also takes the next edge's inputs.

    A search end given as lock_event is formed as given. One given as
    search_end is formed unless a restart abandoned its search first.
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
        self.search_count = 0
        self.clear_edge = -10           # P of the last write of CONTROL with bit 1
        self.restarts = []              # P of every write of CONTROL with bit 0
        self.last = Edge()

    def _lock_event(self, edge, now):
        """Lock-control event formed for the edge, if any."""
        if edge.search_end is None:
            return edge.lock_event
        if edge.lock_event is not None:
            raise ValueError(f"edge {now}: a search end and another lock-control event")
        data, first = edge.search_end
        # The restart reaches the search at P+2, so a search end at P+4 or later is abandoned.
        if any(first <= restart <= now - 4 for restart in self.restarts):
            return None
        return (SEARCH_END_EVENT, data)

    def step(self, edge=Edge(), upcoming=Edge()):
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
        lock_event = self._lock_event(edge, now)
        if lock_event is not None:
            code, value = lock_event
            formed.append(Packet(event_header(code), value, now))
        if sensor_in_reset:
            self.result = 0
        elif edge.result is not None:
            value = sensor_data(*edge.result)
            # At P+1 of a read the replaced result was returned, so it is not lost.
            lost = self.result & NEW_RESULT and self.last.read != SENSOR_RESULT
            self.result = NEW_RESULT | (OVERRUN if lost else 0) | value
            if self.enable:
                formed.append(Packet(event_header(SENSOR_EVENT), value, now))
        elif self.last.read == SENSOR_RESULT:
            self.result &= ~(NEW_RESULT | OVERRUN)

        # SEARCH COUNT
        # The clear at P+1 also drops the searches that count at P+1 and P+2, so
        # the first search counted after it enters the queue at P+4.
        if now == self.clear_edge + 1:
            self.search_count = 0
        coming = self._lock_event(upcoming, now + 1)
        ending = coming is not None and coming[0] == SEARCH_END_EVENT
        if ending and now > self.clear_edge + 2:
            self.search_count = (self.search_count + 1) % 256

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
            read = self.search_count << COUNT_SHIFT | self.event_lost
        elif edge.read == SENSOR_CONTROL:
            read = self.enable
        elif edge.read == SENSOR_RESULT:
            read = self.result
        elif edge.read == CONTROL:
            read = 0
        if edge.store is not None:
            address, value = edge.store
            if address == CONTROL:
                read = 0
                if value & CLEAR_COUNT:
                    self.clear_edge = now
                if value & RESTART:
                    self.restarts.append(now)
            elif address == STATUS:
                read = self.search_count << COUNT_SHIFT | self.event_lost
            elif address == SENSOR_RESULT:
                # A write returns both bits as a read would and clears neither.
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
    following = list(edges[1:]) + [Edge()]
    return [model.step(edge, upcoming) for edge, upcoming in zip(edges, following)]
