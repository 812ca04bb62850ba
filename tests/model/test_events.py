import random

import pytest

from fsync_model import events
from fsync_model.events import CONTROL, SENSOR_CONTROL, SENSOR_RESULT, STATUS

SEARCH_END = 0xC1000000
LOCK = 0xC2000000
LOSS = 0xC4000000
SENSOR = 0xC5000000
ENABLE = 0x100


def counted(searches):
    """STATUS bits 31:24 for a number of searches."""
    return searches % 256 << events.COUNT_SHIFT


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
    assert reads(cycles) == {8: counted(queued) | lost}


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
    assert reads(cycles) == {14: counted(4) | lost}


# STATUS BIT 2

@pytest.mark.parametrize("second_drop, lost", [
    (None, {5: 0, 8: 4, 12: 0, 16: 0}),
    (8, {5: 0, 8: 4, 12: 0, 16: 0}),
    (9, {5: 0, 8: 4, 12: 4, 16: 0}),
    (10, {5: 0, 8: 4, 12: 4, 16: 0}),
])
def test_event_lost_bit(second_drop, lost):
    script = {edge: {"lock_event": (1, edge)} for edge in range(1, 5)}
    script[6] = {"lock_event": (2, 6)}
    if second_drop is not None:
        script[second_drop] = {"lock_event": (3, second_drop)}
    script = merge(script, {edge: {"read": STATUS} for edge in (5, 8, 12, 16)})
    cycles = simulate(20, script, ready=lambda edge: 0)
    assert reads(cycles) == {edge: counted(4) | bit for edge, bit in lost.items()}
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
    assert reads(cycles) == {5: counted(1) | 4, 11: 0, 12: 0, 13: 0}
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
    assert reads(cycles) == {10: counted(4) | lost}


# SENSOR_RESULT BIT 30

NEW = events.NEW_RESULT
OVERRUN = events.OVERRUN


def result_word(temperature, droop, flags=0):
    return flags | events.sensor_data(temperature, droop)


def test_unread_result_replaced():
    script = {2: {"result": (1, 1)}, 4: {"result": (2, 2)}, 6: {"read": SENSOR_RESULT},
              8: {"read": SENSOR_RESULT}}
    found = reads(simulate(12, script))
    assert found == {6: result_word(2, 2, NEW | OVERRUN), 8: result_word(2, 2)}


def test_second_overwrite():
    script = {2: {"result": (1, 1)}, 4: {"result": (2, 2)}, 6: {"result": (3, 3)},
              8: {"read": SENSOR_RESULT}, 10: {"read": SENSOR_RESULT}}
    found = reads(simulate(12, script))
    assert found == {8: result_word(3, 3, NEW | OVERRUN), 10: result_word(3, 3)}


def test_result_after_read_is_not_overrun():
    script = {2: {"result": (1, 1)}, 4: {"read": SENSOR_RESULT}, 6: {"result": (2, 2)},
              8: {"read": SENSOR_RESULT}}
    assert reads(simulate(12, script)) == {4: result_word(1, 1, NEW), 8: result_word(2, 2, NEW)}


@pytest.mark.parametrize("lead, returned, after", [
    (2, result_word(2, 2, NEW | OVERRUN), result_word(3, 3, NEW)),
    (1, result_word(2, 2, NEW | OVERRUN), result_word(3, 3, NEW)),
    (0, result_word(3, 3, NEW | OVERRUN), result_word(3, 3)),
])
def test_result_near_clearing_read(lead, returned, after):
    script = merge({2: {"result": (1, 1)}, 4: {"result": (2, 2)}, 10: {"result": (3, 3)},
                    14: {"read": SENSOR_RESULT}, 16: {"read": SENSOR_RESULT}},
                   {10 - lead: {"read": SENSOR_RESULT}})
    assert reads(simulate(20, script)) == {10 - lead: returned, 14: after, 16: result_word(3, 3)}


def test_store_keeps_both_bits():
    script = {2: {"result": (1, 1)}, 4: {"result": (2, 2)},
              6: {"store": (SENSOR_RESULT, 0xFFFFFFFF)}, 8: {"read": SENSOR_RESULT},
              10: {"read": SENSOR_RESULT}}
    found = reads(simulate(12, script))
    assert found == {6: result_word(2, 2, NEW | OVERRUN), 8: result_word(2, 2, NEW | OVERRUN),
                     10: result_word(2, 2)}


@pytest.mark.parametrize("request_fields, flags", [
    ({"store": (SENSOR_RESULT, 0)}, NEW | OVERRUN),
    ({"read": SENSOR_RESULT}, NEW),
])
def test_result_at_edge_after_store_or_read(request_fields, flags):
    script = {2: {"result": (1, 1)}, 5: request_fields, 6: {"result": (2, 2)},
              8: {"read": SENSOR_RESULT}}
    cycles = simulate(12, script)
    assert reads(cycles) == {5: result_word(1, 1, NEW), 8: result_word(2, 2, flags)}


@pytest.mark.parametrize("read_first, offset, read_edge, expected", [
    (False, 0, 20, result_word(2, 2, NEW | OVERRUN)),
    (False, 0, 21, result_word(2, 2, NEW | OVERRUN)),
    (False, 1, 21, result_word(2, 2, NEW | OVERRUN)),
    (False, 1, 22, 0),
    (False, 2, 21, result_word(1, 1, NEW)),
    (False, 2, 22, 0),
    (True, 0, 21, result_word(2, 2, NEW)),
    (True, 1, 21, result_word(2, 2, NEW)),
])
def test_overrun_at_sensor_reset(read_first, offset, read_edge, expected):
    script = merge({10: {"result": (1, 1)}, 84: {"read": SENSOR_RESULT}, 90: {"result": (5, 5)},
                    92: {"read": SENSOR_RESULT}},
                   sensor_low(20), {20 + offset: {"result": (2, 2)}},
                   {read_edge: {"read": SENSOR_RESULT}})
    if read_first:
        script[12] = {"read": SENSOR_RESULT}
    found = reads(simulate(96, script))
    assert found[read_edge] == expected
    assert found[84] == 0
    assert found[92] == result_word(5, 5, NEW)


def test_overrun_cleared_by_rst_n():
    script = merge({2: {"result": (1, 1)}, 4: {"result": (2, 2)}, 5: {"read": SENSOR_RESULT},
                    7: {"result": (3, 3)}, 12: {"read": SENSOR_RESULT}},
                   {edge: {"rst_n": 0} for edge in range(8, 12)})
    assert reads(simulate(16, script)) == {5: result_word(2, 2, NEW | OVERRUN), 12: 0}


@pytest.mark.parametrize("enable, full, expected", [
    (ENABLE, False, [(4, SENSOR), (5, 0x401), (9, SENSOR), (10, 0x802)]),
    (0, False, []),
    (ENABLE, True, spaced(20, [(LOCK, 1), (LOCK, 2), (LOSS, 3), (SENSOR, 0x401)])),
])
def test_sensor_event_is_not_a_read(enable, full, expected):
    # Three lock-control events and the first result fill the queue, so the second result's event
    # is dropped.
    filling = {edge: {"lock_event": (2 if edge < 3 else 4, edge)} for edge in range(1, 4) if full}
    script = merge({0: {"write": enable}, 3: {"result": (1, 1)}, 8: {"result": (2, 2)},
                    14: {"read": SENSOR_RESULT}, 16: {"read": SENSOR_RESULT}}, filling)
    cycles = simulate(40, script, ready_from(20) if full else always)
    assert reads(cycles) == {14: result_word(2, 2, NEW | OVERRUN), 16: result_word(2, 2)}
    assert taken(cycles) == expected


@pytest.mark.parametrize("seed", [1, 2])
def test_random_results_and_reads(seed):
    generator = random.Random(seed)
    script = {}
    for edge in range(1, 3000):
        if generator.random() < 0.3:
            script[edge] = {"result": (generator.getrandbits(10), generator.getrandbits(8))}
        if generator.random() < 0.2:
            script.setdefault(edge, {})["read"] = SENSOR_RESULT
    found = reads(simulate(3000, script))
    previous = 0
    for read_edge in sorted(found):
        # Results after the previous read's P are unread at this one.
        unread = [script[edge]["result"] for edge in range(previous + 1, read_edge + 1)
                  if "result" in script.get(edge, {})]
        taken = [script[edge]["result"] for edge in range(1, read_edge + 1)
                 if "result" in script.get(edge, {})]
        flags = (NEW if unread else 0) | (OVERRUN if len(unread) > 1 else 0)
        assert found[read_edge] == (result_word(*taken[-1], flags) if taken else 0)
        previous = read_edge
    assert any(value & OVERRUN for value in found.values())


# SEARCH COUNT

def search_ends(*edges):
    return {edge: {"lock_event": (1, edge)} for edge in edges}


@pytest.mark.parametrize("read_edge, expected", [(8, 0), (9, 1), (10, 1)])
def test_search_counts_from_edge_before_entry(read_edge, expected):
    script = merge(search_ends(10), {read_edge: {"read": STATUS}})
    assert reads(simulate(20, script, ready_from(30))) == {read_edge: counted(expected)}


@pytest.mark.parametrize("distance", [0, 1, 2, 3, 4, 5])
def test_clear_near_search_end(distance):
    script = merge(search_ends(3, 5, 20 + distance),
                   {19: {"read": STATUS}, 20: {"store": (CONTROL, 0x2)}, 21: {"read": STATUS},
                    23: {"read": STATUS}, 30: {"read": STATUS}, 40: {"read": CONTROL}})
    found = reads(simulate(44, script))
    assert found == {19: counted(2 + (distance == 0)), 20: 0, 21: 0, 23: counted(distance == 4),
                     30: counted(distance >= 4), 40: 0}


@pytest.mark.parametrize("address, value, kept", [
    (CONTROL, 0x00000001, True),
    (CONTROL, 0x00000002, False),
    (CONTROL, 0x00000003, False),
    (CONTROL, 0xFFFFFFFC, True),
    (CONTROL, 0xFFFFFFFF, False),
    (0x003, 0x00000002, True),
    (STATUS, 0xFFFFFFFF, True),
])
def test_clear_by_control_bit_1_only(address, value, kept):
    script = merge(search_ends(3, 5, 7), {10: {"store": (address, value)}, 16: {"read": STATUS},
                                          20: {"read": STATUS}}, search_ends(18))
    found = reads(simulate(24, script))
    assert found[16] == counted(3 if kept else 0)
    assert found[20] == counted(4 if kept else 1)


def test_count_wraps_and_counts_after_clear():
    ends = list(range(1, 520, 2))
    script = merge(search_ends(*ends), {520: {"read": STATUS}, 530: {"store": (CONTROL, 0x2)},
                                       540: {"read": STATUS}}, search_ends(545, 550),
                   {551: {"read": STATUS}})
    found = reads(simulate(560, script))
    assert len(ends) == 260
    assert {edge: value & ~events.EVENT_LOST for edge, value in found.items()} == {
        520: counted(260), 530: 0, 540: 0, 551: counted(2)}
    assert found[520] >> events.COUNT_SHIFT == 4


def test_count_cleared_by_rst_n():
    script = merge(search_ends(3, 5),
                   {6: {"read": STATUS}, 12: {"read": STATUS}, 21: {"read": STATUS}},
                   {edge: {"rst_n": 0} for edge in range(8, 12)}, search_ends(20))
    assert reads(simulate(24, script)) == {6: counted(2), 12: 0, 21: counted(1)}


@pytest.mark.parametrize("value, lead, sent, count", [
    (0x1, 3, True, 2),
    (0x1, 4, False, 1),
    (0x2, 3, True, 0),
    (0x2, 4, True, 1),
    (0x3, 3, True, 0),
    (0x3, 4, False, 0),
])
def test_control_write_near_search_end(value, lead, sent, count):
    script = merge(search_ends(3), {30: {"search_end": (0x77, 6)},
                                    30 - lead: {"store": (CONTROL, value)}, 36: {"read": STATUS},
                                    50: {"search_end": (0x88, 40)}, 52: {"read": STATUS}})
    cycles = simulate(56, script)
    assert reads(cycles) == {30 - lead: 0, 36: counted(count), 52: counted(count + 1)}
    expected = [(4, SEARCH_END), (5, 3)] + ([(31, SEARCH_END), (32, 0x77)] if sent else [])
    assert taken(cycles) == expected + [(51, SEARCH_END), (52, 0x88)]


@pytest.mark.parametrize("restart, sent", [(5, True), (6, False), (26, False), (27, True)])
def test_restart_abandons_search_in_progress(restart, sent):
    script = {restart: {"store": (CONTROL, 0x1)}, 30: {"search_end": (0x77, 6)},
              36: {"read": STATUS}}
    cycles = simulate(40, script)
    assert reads(cycles) == {restart: 0, 36: counted(sent)}
    assert taken(cycles) == ([(31, SEARCH_END), (32, 0x77)] if sent else [])


def test_search_end_meets_other_lock_event():
    model = events.ConfigOutput()
    with pytest.raises(ValueError):
        model.step(events.Edge(lock_event=(2, 0), search_end=(0, 0)))


@pytest.mark.parametrize("fields", [{"lock_event": (1, 0x66)}, {"search_end": (0x66, 0)}])
def test_dropped_search_end_counts(fields):
    script = merge({edge: {"lock_event": (2 + edge % 3, edge)} for edge in range(1, 5)},
                   {6: fields, 4: {"read": STATUS}, 8: {"read": STATUS}, 12: {"read": STATUS}})
    cycles = simulate(30, script, ready_from(14))
    assert reads(cycles) == {4: 0, 8: counted(1) | events.EVENT_LOST, 12: counted(1)}
    held = [(events.event_header(2 + edge % 3), edge) for edge in range(1, 5)]
    assert taken(cycles) == spaced(14, held)


@pytest.mark.parametrize("lead, count", [(3, 1), (2, 1), (1, 2), (0, 2)])
def test_status_store_near_search_end(lead, count):
    script = merge(search_ends(3, 10), {10 - lead: {"store": (STATUS, 0xFFFFFFFF)}})
    assert reads(simulate(14, script)) == {10 - lead: counted(count)}


def test_status_store_keeps_event_lost():
    script = merge(search_ends(1, 2, 3, 4, 5), {7: {"store": (STATUS, 0)}, 9: {"read": STATUS},
                                               11: {"read": STATUS}})
    found = reads(simulate(14, script, ready=lambda edge: 0))
    assert found == {7: counted(5) | events.EVENT_LOST, 9: counted(5) | events.EVENT_LOST,
                     11: counted(5)}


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
    clears = []                 # P of writes of CONTROL with bit 1
    scheduled = {}
    request_open = False
    closed = -1
    beats = []

    # Lock-control events are drawn ahead, since a search counts from the edge before its event.
    lock_events = {}
    for edge in range(1, length):
        if generator.random() < 0.2:
            lock_events[edge] = (generator.randint(1, 4), generator.getrandbits(26))

    for edge in range(length + drain):
        fields = {}
        if edge < length:
            fields["ready"] = int(generator.random() < 0.55)
            if edge in lock_events:
                code, data = lock_events[edge]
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
                choice = generator.random()
                if choice < 0.45:
                    fields["read"] = STATUS
                elif choice < 0.55:
                    value = generator.getrandbits(32)
                    fields["store"] = (CONTROL, value)
                    if value & events.CLEAR_COUNT:
                        clears.append(edge)
                    header = events.response_header(events.WRITE_RESPONSE, CONTROL)
                    scheduled[edge + 1] = (header, 0)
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

        cycle = model.step(events.Edge(**fields), events.Edge(lock_event=lock_events.get(edge + 1)))
        cycles.append(cycle)

        if "read" in fields:
            reads[edge] = cycle.read
            header = events.response_header(events.READ_RESPONSE, STATUS)
            scheduled[edge + 1] = (header, cycle.read)
        if cycle.taken:
            beats.append((edge, cycle.data))
            if len(beats) % 2 == 0 and beats[-2][1] >> 30 != events.EVENT_PACKET:
                request_open = False
                closed = edge
    return cycles, formed, given, reads, clears


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_keeps_order(seed):
    cycles, formed, given, status_reads, clears = random_traffic(seed, 8000)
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
        assert status_reads[read_edge] & events.EVENT_LOST == expected
        cleared = read_edge + 1

    # STATUS BITS 31:24
    search_ends = [edge for edge, header, _ in formed if header == SEARCH_END]
    assert len(clears) > 3
    for read_edge, value in status_reads.items():
        clear = max((edge for edge in clears if edge < read_edge), default=-10)
        expected = sum(clear + 4 <= end <= read_edge + 1 for end in search_ends)
        assert value == counted(expected) | value & events.EVENT_LOST
