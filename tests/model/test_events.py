import random

import pytest

from fsync_model import events
from fsync_model.events import SENSOR_CONTROL, SENSOR_RESULT, STATUS

SEARCH_END = 0xC1000000
LOCK = 0xC2000000
LOSS = 0xC4000000
SENSOR = 0xC5000000
ENABLE = 0x100


def always(edge):
    return 1


def ready_from(first):
    return lambda edge: int(edge >= first)


def simulate(length, script, ready=always):
    edges = [events.Edge(ready=ready(edge), **script.get(edge, {})) for edge in range(length)]
    return events.run(edges)


def taken(cycles):
    return [(cycle.edge, cycle.data) for cycle in cycles if cycle.taken]


def offered(cycles):
    return [(cycle.edge, cycle.data) for cycle in cycles if cycle.valid]


def reads(cycles):
    return {cycle.edge: cycle.read for cycle in cycles if cycle.read is not None}


def spaced(first, packets):
    """Beats of packets sent back to back with cfg_out_ready high."""
    beats = []
    for index, (header, data) in enumerate(packets):
        beats += [(first + 3 * index, header), (first + 3 * index + 1, data)]
    return beats


def sensor_low(first, length=64):
    return {edge: {"sensor_rst_n": 0} for edge in range(first, first + length)}


def merge(*scripts):
    merged = {}
    for script in scripts:
        for edge, fields in script.items():
            merged.setdefault(edge, {}).update(fields)
    return merged


# QUEUE ENTRY RULES

@pytest.mark.parametrize("queued, expected, lost", [
    (2, [(SEARCH_END, 0x11), (SEARCH_END, 0x12), (LOCK, 0x20), (SENSOR, 0xA955)], 0),
    (3, [(SEARCH_END, 0x11), (SEARCH_END, 0x12), (SEARCH_END, 0x13), (LOCK, 0x20)], 4),
    (4, [(SEARCH_END, 0x11), (SEARCH_END, 0x12), (SEARCH_END, 0x13), (SEARCH_END, 0x14)], 4),
])
def test_lock_and_sensor_event_at_one_edge(queued, expected, lost):
    script = {0: {"write": ENABLE}, 8: {"read": STATUS}}
    for index in range(1, queued + 1):
        script[index] = {"lock_event": (1, 0x10 + index)}
    script[6] = {"lock_event": (2, 0x20), "result": (0x155, 0x2A)}
    cycles = simulate(40, script, ready_from(10))
    assert taken(cycles) == spaced(10, expected)
    assert reads(cycles) == {8: lost}


@pytest.mark.parametrize("offset, delivered, lost", [(0, False, 4), (1, True, 0)])
def test_entry_freed_at_data_beat(offset, delivered, lost):
    script = {0: {"write": ENABLE}, 14: {"read": STATUS}}
    for index in range(1, 5):
        script[index] = {"lock_event": (1, index)}
    script[11 + offset] = {"result": (0x3FF, 0xFF)}
    cycles = simulate(40, script, lambda edge: int(edge in (10, 11) or edge >= 20))
    expected = [(10, SEARCH_END), (11, 1)]
    expected += spaced(20, [(SEARCH_END, 2), (SEARCH_END, 3), (SEARCH_END, 4)])
    if delivered:
        expected += [(29, SENSOR), (30, 0x3FFFF)]
    assert taken(cycles) == expected
    assert reads(cycles) == {14: lost}


# STATUS BIT 2

@pytest.mark.parametrize("second_drop, expected", [
    (None, {5: 0, 8: 4, 12: 0, 16: 0}),
    (8, {5: 0, 8: 4, 12: 0, 16: 0}),
    (9, {5: 0, 8: 4, 12: 4, 16: 0}),
    (10, {5: 0, 8: 4, 12: 4, 16: 0}),
])
def test_event_lost_bit(second_drop, expected):
    script = {edge: {"lock_event": (1, edge)} for edge in range(1, 5)}
    script[6] = {"lock_event": (2, 6)}
    if second_drop is not None:
        script[second_drop] = {"lock_event": (3, second_drop)}
    script = merge(script, {edge: {"read": STATUS} for edge in (5, 8, 12, 16)})
    cycles = simulate(20, script, ready=lambda edge: 0)
    assert reads(cycles) == expected
    assert taken(cycles) == []
    assert offered(cycles) == [(edge, SEARCH_END) for edge in range(2, 20)]


# SENSOR EVENT

def test_sensor_event_data_beat():
    script = {1: {"write": ENABLE}, 5: {"result": (0x3A5, 0xC3), "read": SENSOR_RESULT},
              8: {"read": SENSOR_RESULT}}
    cycles = simulate(12, script)
    assert taken(cycles) == [(6, SENSOR), (7, 0x00030FA5)]
    assert reads(cycles) == {5: 0x80030FA5, 8: 0x00030FA5}


def test_no_event_while_disabled():
    script = {1: {"write": 0x0F1}, 5: {"result": (0x3A5, 0xC3)}, 7: {"read": SENSOR_RESULT},
              9: {"read": SENSOR_CONTROL}}
    cycles = simulate(20, script)
    assert offered(cycles) == []
    assert reads(cycles) == {7: 0x80030FA5, 9: 0}


def test_result_at_clearing_edge_keeps_new_bit():
    script = {3: {"result": (1, 1)}, 5: {"read": SENSOR_RESULT}, 6: {"result": (2, 2)},
              8: {"read": SENSOR_RESULT}, 10: {"read": SENSOR_RESULT}}
    cycles = simulate(12, script)
    assert reads(cycles) == {5: 0x80000401, 8: 0x80000802, 10: 0x00000802}


@pytest.mark.parametrize("initial, value, write_edge, expected", [
    (0, ENABLE, 8, [(11, SENSOR), (12, 0x801), (21, SENSOR), (22, 0x1003)]),
    (0, ENABLE, 9, [(21, SENSOR), (22, 0x1003)]),
    (ENABLE, 0, 8, []),
    (ENABLE, 0, 9, [(11, SENSOR), (12, 0x801)]),
])
def test_enable_write_near_result(initial, value, write_edge, expected):
    script = {1: {"write": initial}, write_edge: {"write": value}, 10: {"result": (1, 2)},
              11: {"read": SENSOR_CONTROL}, 20: {"result": (3, 4)}}
    cycles = simulate(30, script)
    assert taken(cycles) == expected
    assert reads(cycles) == {11: value}


# RESPONSES AND EVENTS

RESPONSE = (0x40000003, 0x10)


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_sensor_event_near_waiting_response_idle_port(offset):
    script = merge({1: {"write": ENABLE}, 10: {"response": RESPONSE}},
                   {10 + offset: {"result": (5, 6)}})
    cycles = simulate(30, script)
    if offset < 0:
        expected = [(10, SENSOR), (11, 0x1805), (13, 0x40000003), (14, 0x10)]
    else:
        expected = [(11, 0x40000003), (12, 0x10), (14, SENSOR), (15, 0x1805)]
    assert taken(cycles) == expected


@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_sensor_event_near_waiting_response_busy_port(offset):
    script = merge({1: {"write": ENABLE}, 2: {"lock_event": (4, 0x44)},
                    10: {"response": RESPONSE}},
                   {10 + offset: {"result": (5, 6)}})
    cycles = simulate(30, script, ready_from(15))
    expected = [(15, LOSS), (16, 0x44), (18, 0x40000003), (19, 0x10), (21, SENSOR),
                (22, 0x1805)]
    assert taken(cycles) == expected


def test_one_response_open():
    model = events.ConfigOutput()
    model.step(events.Edge(response=RESPONSE, ready=0))
    with pytest.raises(ValueError):
        model.step(events.Edge(response=RESPONSE))


# RESETS

def test_reset_with_sensor_event_queued():
    script = {1: {"write": ENABLE}, 2: {"lock_event": (2, 0x22)},
              3: {"lock_event": (3, 0x33), "result": (7, 8)}, 4: {"lock_event": (4, 0x44)},
              5: {"lock_event": (1, 0x55), "read": STATUS}, 11: {"read": STATUS},
              12: {"read": SENSOR_CONTROL}, 13: {"read": SENSOR_RESULT},
              20: {"result": (1, 1)}}
    script = merge(script, {edge: {"rst_n": 0} for edge in range(6, 10)})
    cycles = simulate(30, script, ready_from(7))
    assert reads(cycles) == {5: 4, 11: 0, 12: 0, 13: 0}
    assert taken(cycles) == []
    assert offered(cycles) == [(edge, LOCK) for edge in range(3, 7)]


def test_reset_with_sensor_event_in_progress():
    script = {1: {"write": ENABLE}, 3: {"result": (7, 8)}, 12: {"lock_event": (1, 0x99)}}
    script = merge(script, {edge: {"rst_n": 0} for edge in range(6, 10)})
    cycles = simulate(30, script, lambda edge: int(edge == 4 or edge >= 7))
    assert offered(cycles) == [(4, SENSOR), (5, 0x2007), (6, 0x2007), (13, SEARCH_END),
                               (14, 0x99)]
    assert taken(cycles) == [(4, SENSOR), (13, SEARCH_END), (14, 0x99)]


def test_reset_drops_waiting_response():
    script = merge({4: {"response": RESPONSE}, 12: {"lock_event": (1, 0x99)}},
                   {edge: {"rst_n": 0} for edge in range(5, 9)})
    cycles = simulate(20, script, ready_from(20))
    assert offered(cycles) == [(5, 0x40000003)] + [(edge, SEARCH_END) for edge in range(13, 20)]


def test_sensor_reset_with_sensor_event_queued():
    script = merge({1: {"write": ENABLE}, 2: {"lock_event": (2, 0x22)}, 3: {"result": (7, 8)},
                    6: {"read": SENSOR_RESULT}, 7: {"read": SENSOR_RESULT},
                    8: {"read": SENSOR_CONTROL}},
                   sensor_low(5))
    cycles = simulate(30, script, ready_from(10))
    assert taken(cycles) == [(10, LOCK), (11, 0x22), (13, SENSOR), (14, 0x2007)]
    assert reads(cycles) == {6: 0x80002007, 7: 0, 8: ENABLE}


def test_sensor_reset_with_sensor_event_in_progress():
    script = merge({1: {"write": ENABLE}, 3: {"result": (7, 8)}}, sensor_low(5))
    cycles = simulate(30, script, lambda edge: int(edge == 4 or edge >= 10))
    assert taken(cycles) == [(4, SENSOR), (10, 0x2007)]


@pytest.mark.parametrize("offset, expected, first_read", [
    (0, [(6, SENSOR), (7, 0x2809)], 0x80002809),
    (1, [(7, SENSOR), (8, 0x2809)], 0x80002809),
    (2, [], 0),
])
def test_results_at_sensor_reset(offset, expected, first_read):
    script = merge({1: {"write": ENABLE}, 6: {"read": SENSOR_RESULT}, 7: {"read": SENSOR_RESULT}},
                   sensor_low(5), {5 + offset: {"result": (9, 10)}})
    cycles = simulate(80, script)
    assert taken(cycles) == expected
    assert reads(cycles) == {6: first_read, 7: 0}


@pytest.mark.parametrize("offset, lost", [(1, 4), (2, 0)])
def test_result_at_sensor_reset_into_full_queue(offset, lost):
    script = merge({0: {"write": ENABLE}, 10: {"read": STATUS}},
                   {edge: {"lock_event": (1, edge)} for edge in range(1, 5)},
                   sensor_low(5), {5 + offset: {"result": (9, 10)}})
    cycles = simulate(12, script, ready=lambda edge: 0)
    assert reads(cycles) == {10: lost}


# RANDOM TRAFFIC

def random_traffic(seed, length, drain=200):
    """Random events, backpressure and requests, one request open at a time."""
    generator = random.Random(seed)
    model = events.ConfigOutput()
    cycles = []
    formed = []                 # (edge, header, data) in the order of entry
    given = []                  # (edge, header, data) of responses in request order
    reads = {}
    writes = {}
    scheduled = {}
    request_open = False
    closed = -1
    beats = []
    for edge in range(length + drain):
        fields = {}
        if edge < length:
            fields["ready"] = int(generator.random() < 0.55)
            if generator.random() < 0.2:
                code, data = generator.randint(1, 4), generator.getrandbits(26)
                fields["lock_event"] = (code, data)
                formed.append((edge, events.event_header(code), data))
            if generator.random() < 0.2:
                temperature, droop = generator.getrandbits(10), generator.getrandbits(8)
                fields["result"] = (temperature, droop)
                enable = [value for written, value in writes.items() if written <= edge - 2]
                if enable and enable[-1]:
                    formed.append((edge, SENSOR, temperature | droop << 10))
            if not request_open and edge > closed + 1 and generator.random() < 0.1:
                request_open = True
                if generator.random() < 0.5:
                    fields["read"] = STATUS
                else:
                    value = generator.choice([0, ENABLE])
                    fields["write"] = value
                    writes[edge] = value
                    delay = generator.choice([1, 7])
                    header = events.response_header(events.WRITE_RESPONSE, SENSOR_CONTROL)
                    scheduled[edge + delay] = (header, value)
        if edge in scheduled:
            fields["response"] = scheduled.pop(edge)
            given.append((edge, *fields["response"]))

        cycle = model.step(events.Edge(**fields))
        cycles.append(cycle)

        if cycle.read is not None:
            reads[edge] = cycle.read
            header = events.response_header(events.READ_RESPONSE, STATUS)
            scheduled[edge + 1] = (header, cycle.read)
        if cycle.taken:
            beats.append((edge, cycle.data))
            if len(beats) % 2 == 0 and beats[-2][1] >> 30 != events.EVENT_PACKET:
                request_open = False
                closed = edge
    return cycles, formed, given, reads


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_keeps_order(seed):
    cycles, formed, given, status_reads = random_traffic(seed, 8000)
    assert len(given) > 100 and len(formed) > 1000
    assert not any(cycle.valid for cycle in cycles[-20:])

    # PACKETS ON THE PORT
    beats = [(cycle.edge, cycle.data) for cycle in cycles if cycle.taken]
    assert len(beats) % 2 == 0
    packets = []
    last_data_edge = -1
    for (header_edge, header), (data_edge, data) in zip(beats[::2], beats[1::2]):
        first_offer = next(cycle.edge for cycle in cycles[last_data_edge + 1:] if cycle.valid)
        assert header >> 30 != 0 and data_edge > header_edge
        packets.append((first_offer, data_edge, header, data))
        last_data_edge = data_edge

    # RESPONSE ORDER
    sent = [packet for packet in packets if packet[2] >> 30 != events.EVENT_PACKET]
    assert [packet[2:] for packet in sent] == [response[1:] for response in given]
    event_offers = [packet[0] for packet in packets if packet[2] >> 30 == events.EVENT_PACKET]
    for (first_offer, _, _, _), (waits, _, _) in zip(sent, given):
        assert first_offer > waits
        assert not any(waits < offer < first_offer for offer in event_offers)

    # EVENT ORDER AND DROPS
    sent_events = [packet for packet in packets if packet[2] >> 30 == events.EVENT_PACKET]
    accepted = []
    drops = []
    for edge, header, data in formed:
        data_edges = [packet[1] for packet in sent_events[:len(accepted)]]
        occupied = sum(data_edge >= edge for data_edge in data_edges)
        occupied += len(accepted) - len(data_edges)
        if occupied < events.QUEUE_ENTRIES:
            accepted.append((edge, header, data))
        else:
            drops.append(edge)
    assert drops
    assert [packet[2:] for packet in sent_events] == [event[1:] for event in accepted]
    for packet, (edge, _, _) in zip(sent_events, accepted):
        assert packet[0] > edge

    # STATUS BIT 2
    cleared = 0
    for read_edge in sorted(status_reads):
        expected = 4 if any(cleared <= drop <= read_edge for drop in drops) else 0
        assert status_reads[read_edge] == expected
        cleared = read_edge + 1
