import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import bcr_model as model  # noqa: E402
import gen_vectors  # noqa: E402

CLOCK = 4
ADDRESS = 5
DATA = 6
CASES = ROOT / "tests" / "cases"


def make_block(protocol=model.SPLIT, enables=0x1, npred=4, len_pos=8):
    unit = model.Block(npred)
    config = model.LaneConfig(protocol, CLOCK, ADDRESS, DATA, len_pos)
    for lane in range(model.LANES):
        unit.write(model.lane_base(lane) + model.LANE_CFG, config.pack())
    unit.write(model.CTRL, enables)
    return unit


def edge(address=False, beat=False, tag=0, length=1, addr=0, data=0, delta=1, extra=0):
    strobe = 1 << CLOCK | int(address) << ADDRESS | int(beat) << DATA | (length - 1) | extra
    return model.TransitionRecord(delta, addr, data, tag, strobe).pack()


def low(delta=1, strobe=0):
    return model.TransitionRecord(delta, 0, 0, 0, strobe).pack()


def bus(unit, lane=0, low_delta=1, **fields):
    unit.take(lane, low(low_delta))
    return unit.take(lane, edge(**fields))


def lane_register(unit, offset, lane=0):
    return unit.read(model.lane_base(lane) + offset)


def set_predicate(unit, lane, number, addr=(0, 0), data=(0, 0), attr=(0, 0), enable=1):
    base = model.predicate_base(lane, number)
    unit.write(base + model.ADDR_VALUE, addr[0])
    unit.write(base + model.ADDR_MASK, addr[1])
    unit.write(base + model.DATA_VALUE_LO, data[0] & model.MASK32)
    unit.write(base + model.DATA_VALUE_HI, data[0] >> 32)
    unit.write(base + model.DATA_MASK_LO, data[1] & model.MASK32)
    unit.write(base + model.DATA_MASK_HI, data[1] >> 32)
    unit.write(base + model.ATTR, attr[1] << 16 | attr[0])
    unit.write(base + model.PRED_CTRL, enable)


def cycle_record(time, lane, tag=0):
    return model.CycleRecord(time, 0, 0, 0, 0, tag, 0, lane, 1)


# record formats

def test_transition_record_fields():
    word = (0x1234
            | 0x89AB_CDEF << 16
            | 0x0123_4567_89AB_CDEF << 48
            | 0x5A << 112
            | 0xC3 << 120)
    record = model.TransitionRecord.unpack(word)
    assert record == model.TransitionRecord(0x1234, 0x89AB_CDEF, 0x0123_4567_89AB_CDEF, 0x5A, 0xC3)
    assert record.pack() == word


def test_cycle_record_layout():
    fields = dict(time=(0, 32), latency=(32, 16), address=(48, 32), data=(80, 64), attributes=(144, 16),
                  tag=(160, 8), beat=(168, 8), lane=(176, 2), match=(178, 12))
    for name, (low_bit, width) in fields.items():
        values = {key: 0 for key in fields}
        values[name] = (1 << width) - 1
        word = model.CycleRecord(**values).pack()
        assert word == ((1 << width) - 1) << low_bit, name
        assert model.CycleRecord.unpack(word) == model.CycleRecord(**values)
    full = model.CycleRecord.unpack((1 << 192) - 1).pack()
    assert full >> 190 == 0


def test_record_beats_in_order_with_last():
    word = 0x333333333333333322222222222222221111111111111111
    assert model.record_beats(word) == [(0x1111111111111111, False),
                                        (0x2222222222222222, False),
                                        (0x3333333333333333, True)]


# time and edges

def test_time_is_sum_of_deltas_including_own():
    unit = make_block()
    for delta, time in ((5, 5), (0, 5), (7, 12), (0xFFFF, 12 + 0xFFFF)):
        unit.take(0, low(delta))
        assert lane_register(unit, model.TIME) == time
    cycle = unit.take(0, edge(address=True, beat=True, delta=3))
    assert cycle.time == 15 + 0xFFFF


def test_time_wraps_at_32_bits():
    unit = make_block()
    lane = unit.lanes[0]
    for _ in range(65537):
        lane.take(low(0xFFFF))
    assert lane.time == 0xFFFF_FFFF
    lane.take(low(3))
    assert lane.time == 2


def test_bus_clock_edge_needs_low_before_high():
    unit = make_block()

    # first record after the enable is an edge
    assert unit.take(0, edge(address=True, beat=True)) is not None

    # clock held high is no edge, and its qualifiers are ignored
    assert unit.take(0, edge(address=True, beat=True, tag=1)) is None
    assert unit.take(0, low(strobe=1 << ADDRESS | 1 << DATA)) is None
    assert lane_register(unit, model.OPEN) == 0
    assert lane_register(unit, model.ERR_BEAT) == 0
    assert unit.take(0, edge(address=True, beat=True, tag=2)) is not None
    assert lane_register(unit, model.CYCLES) == 2


def test_both_edges_makes_every_change_an_edge():
    unit = make_block()
    config = model.LaneConfig(model.SPLIT, CLOCK, ADDRESS, DATA, 8, both_edges=1)
    unit.write(model.CTRL, 0)
    unit.write(model.lane_base(0) + model.LANE_CFG, config.pack())
    unit.write(model.CTRL, 1)

    # rising, falling, rising: three bus cycles in three records
    assert unit.take(0, edge(address=True, beat=True, tag=1)) is not None
    falling = model.TransitionRecord(1, 0, 0, 2, 1 << ADDRESS | 1 << DATA).pack()
    assert unit.take(0, falling) is not None
    assert unit.take(0, edge(address=True, beat=True, tag=3)) is not None

    # no change of the clock line is no edge
    assert unit.take(0, edge(address=True, beat=True, tag=4)) is None
    assert lane_register(unit, model.CYCLES) == 3
    assert config.pack() >> 1 & 1 == 1


def test_edge_uses_configured_lines():
    unit = make_block()
    config = model.LaneConfig(model.SPLIT, clock_line=7, address_line=0, data_line=3, len_pos=12)
    unit.write(model.CTRL, 0)
    unit.write(model.lane_base(0) + model.LANE_CFG, config.pack())
    unit.write(model.CTRL, 1)
    assert unit.take(0, edge(address=True, beat=True)) is None
    cycle = unit.take(0, low(strobe=1 << 7 | 1 << 0 | 1 << 3))
    assert cycle is not None and cycle.beat == 0


# lane enables

def test_enable_from_zero_clears_lane_state():
    unit = make_block(model.IN_ORDER)
    bus(unit, address=True, length=4, low_delta=100)
    bus(unit, address=True, length=4)
    assert lane_register(unit, model.OPEN) == 2
    unit.write(model.CTRL, 0)
    unit.write(model.CTRL, 1)
    assert lane_register(unit, model.TIME) == 0
    assert lane_register(unit, model.OPEN) == 0
    assert lane_register(unit, model.CYCLES) == 0

    # previous strobe and sequence numbers start again
    cycle = unit.take(0, edge(address=True, beat=True, length=2))
    assert cycle is None
    cycle = bus(unit, beat=True)
    assert (cycle.tag, cycle.beat, cycle.time) == (0, 0, 3)
    assert lane_register(unit, model.ERR_BEAT) == 1


def test_enable_write_rejected_while_lanes_run():
    unit = make_block(enables=0x3)
    unit.take(0, low(5))
    unit.write(model.CTRL, 0x7)
    assert unit.read(model.CTRL) == 0x3
    assert unit.read(model.STATUS) & model.STATUS_REJECTED
    assert lane_register(unit, model.TIME) == 5

    # clearing bits is always taken and keeps the running lanes
    unit.write(model.CTRL, 0x1)
    assert unit.read(model.CTRL) == 0x1
    assert lane_register(unit, model.TIME) == 5
    unit.write(model.STATUS, model.STATUS_REJECTED)
    assert not unit.read(model.STATUS) & model.STATUS_REJECTED
    with pytest.raises(RuntimeError):
        unit.take(1, low())


# split-transaction bus

def test_split_burst_opens_counts_and_closes():
    unit = make_block()
    assert bus(unit, address=True, tag=5, length=4, addr=0x1000, low_delta=10) is None
    assert lane_register(unit, model.OPEN) == 1
    cycles = [bus(unit, beat=True, tag=5, data=index) for index in range(4)]
    assert [cycle.beat for cycle in cycles] == [0, 1, 2, 3]
    assert all(cycle.tag == 5 and cycle.address == 0x1000 for cycle in cycles)
    assert cycles[0].attributes == (1 << CLOCK | 1 << ADDRESS | 3) << 8 | 5
    assert [cycle.data for cycle in cycles] == [0, 1, 2, 3]
    assert [cycle.latency for cycle in cycles] == [2, 4, 6, 8]
    assert lane_register(unit, model.OPEN) == 0

    # a beat past the expected count finds the tag free
    assert bus(unit, beat=True, tag=5) is None
    assert lane_register(unit, model.ERR_BEAT) == 1
    assert lane_register(unit, model.CYCLES) == 4


@pytest.mark.parametrize("len_pos, tag, strobe_extra, expected", [
    (0, 0x07, 0, 8),
    (4, 0xF0, 0, 16),
    (12, 0x00, 0x80, 12),
])
def test_beat_count_from_len_pos(len_pos, tag, strobe_extra, expected):
    unit = make_block(len_pos=len_pos)
    unit.take(0, edge(address=True, tag=tag, length=1, extra=strobe_extra))
    cycles = [bus(unit, beat=True, tag=tag) for _ in range(20)]
    assert sum(cycle is not None for cycle in cycles) == expected
    assert cycles[expected - 1].beat == expected - 1


def test_split_address_and_beat_in_one_record():
    unit = make_block()
    single = bus(unit, address=True, beat=True, tag=9, length=1, addr=0x20)
    assert (single.tag, single.beat, single.address, single.latency) == (9, 0, 0x20, 0)
    assert lane_register(unit, model.OPEN) == 0

    first = bus(unit, address=True, beat=True, tag=9, length=3, addr=0x30)
    second = bus(unit, beat=True, tag=9)
    third = bus(unit, beat=True, tag=9)
    assert [first.beat, second.beat, third.beat] == [0, 1, 2]
    assert third.address == 0x30
    assert lane_register(unit, model.OPEN) == 0
    assert lane_register(unit, model.ERR_ADDR) == 0


def test_split_beat_on_free_tag_is_dropped():
    unit = make_block()
    bus(unit, address=True, tag=1, length=2)
    assert bus(unit, beat=True, tag=2) is None
    assert lane_register(unit, model.ERR_BEAT) == 1
    assert bus(unit, beat=True, tag=1).beat == 0


def test_split_address_on_open_tag_replaces_tenure():
    unit = make_block()
    bus(unit, address=True, tag=3, length=4, addr=0xA0)
    bus(unit, beat=True, tag=3)
    bus(unit, address=True, tag=3, length=2, addr=0xB0)
    assert lane_register(unit, model.ERR_ADDR) == 1
    assert lane_register(unit, model.OPEN) == 1
    cycles = [bus(unit, beat=True, tag=3) for _ in range(3)]
    assert [(cycle.address, cycle.beat) for cycle in cycles[:2]] == [(0xB0, 0), (0xB0, 1)]
    assert cycles[2] is None
    assert lane_register(unit, model.ERR_BEAT) == 1

    # address and beat on an open tag replace it and give its first beat
    bus(unit, address=True, tag=4, length=3, addr=0xC0)
    cycle = bus(unit, address=True, beat=True, tag=4, length=2, addr=0xD0)
    assert (cycle.address, cycle.beat) == (0xD0, 0)
    assert lane_register(unit, model.ERR_ADDR) == 2


def test_split_interleaved_tags_keep_their_counts():
    unit = make_block()
    bus(unit, address=True, tag=1, length=3, addr=0x100)
    bus(unit, address=True, tag=2, length=2, addr=0x200)
    order = [2, 1, 1, 2, 1]
    cycles = [bus(unit, beat=True, tag=tag) for tag in order]
    assert [(cycle.tag, cycle.address, cycle.beat) for cycle in cycles] == [
        (2, 0x200, 0), (1, 0x100, 0), (1, 0x100, 1), (2, 0x200, 1), (1, 0x100, 2)]
    assert lane_register(unit, model.OPEN) == 0


# in-order bus

def test_in_order_beats_go_to_oldest_tenure():
    unit = make_block(model.IN_ORDER)
    bus(unit, address=True, tag=0x77, length=2, addr=0x10)
    bus(unit, address=True, tag=0x66, length=1, addr=0x20)
    cycles = [bus(unit, beat=True, tag=0x55) for _ in range(3)]
    assert [(cycle.tag, cycle.beat, cycle.address) for cycle in cycles] == [(0, 0, 0x10), (0, 1, 0x10), (1, 0, 0x20)]
    assert cycles[0].attributes & 0xFF == 0x77
    assert lane_register(unit, model.OPEN) == 0


def test_in_order_address_with_beat_of_older_tenure():
    unit = make_block(model.IN_ORDER)
    bus(unit, address=True, length=1, addr=0xA1)
    first = bus(unit, address=True, beat=True, length=1, addr=0xA2, data=0xD1)
    assert (first.address, first.data, first.tag) == (0xA1, 0xD1, 0)
    assert lane_register(unit, model.OPEN) == 1
    second = bus(unit, beat=True, data=0xD2)
    assert (second.address, second.data, second.tag) == (0xA2, 0xD2, 1)


def test_in_order_address_and_beat_with_nothing_open():
    unit = make_block(model.IN_ORDER)
    assert bus(unit, address=True, beat=True, length=1, addr=0xA1) is None
    assert lane_register(unit, model.ERR_BEAT) == 1
    assert lane_register(unit, model.OPEN) == 1
    cycle = bus(unit, beat=True)
    assert (cycle.address, cycle.tag) == (0xA1, 0)


def test_in_order_beat_with_nothing_open_is_dropped():
    unit = make_block(model.IN_ORDER)
    assert bus(unit, beat=True) is None
    assert lane_register(unit, model.ERR_BEAT) == 1
    assert lane_register(unit, model.CYCLES) == 0


def test_in_order_limit_of_sixteen():
    unit = make_block(model.IN_ORDER)
    for number in range(17):
        bus(unit, address=True, length=1, addr=number)
    assert lane_register(unit, model.OPEN) == 16
    assert lane_register(unit, model.ERR_ADDR) == 1

    # the dropped address takes no sequence number
    bus(unit, beat=True)
    bus(unit, address=True, length=1, addr=0x99)
    cycles = [bus(unit, beat=True) for _ in range(16)]
    assert cycles[-1].tag == 16 and cycles[-1].address == 0x99
    assert [cycle.address for cycle in cycles[:15]] == list(range(1, 16))


def test_in_order_closing_beat_makes_room_for_address():
    unit = make_block(model.IN_ORDER)
    for number in range(16):
        bus(unit, address=True, length=1, addr=number)
    cycle = bus(unit, address=True, beat=True, length=1, addr=0x40)
    assert cycle.address == 0
    assert lane_register(unit, model.ERR_ADDR) == 0
    assert lane_register(unit, model.OPEN) == 16


def test_in_order_sequence_number_wraps():
    unit = make_block(model.IN_ORDER)
    bus(unit, address=True, length=1)
    tags = [bus(unit, address=True, beat=True, length=1).tag for _ in range(258)]
    tags.append(bus(unit, beat=True).tag)
    assert tags[:3] == [0, 1, 2]
    assert tags[255:259] == [255, 0, 1, 2]


# latency

@pytest.mark.parametrize("gap, latency", [
    (0xFFFE, 0xFFFE),
    (0xFFFF, 0xFFFF),
    (0x10000, 0xFFFF),
    (0x30000, 0xFFFF),
])
def test_latency_saturates(gap, latency):
    unit = make_block()
    bus(unit, address=True, tag=1, length=1, low_delta=50)
    for _ in range(gap // 0xFFFF):
        unit.take(0, low(0xFFFF))
    cycle = bus(unit, beat=True, tag=1, delta=gap % 0xFFFF, low_delta=0)
    assert cycle.time == 51 + gap
    assert cycle.latency == latency


def test_latency_across_time_wrap():
    unit = make_block()
    lane = unit.lanes[0]
    for _ in range(65536):
        lane.take(low(0xFFFF))
    lane.take(low(0xFFF0))
    assert lane.time == 0xFFFF_FFF0
    bus(unit, address=True, tag=1, length=1, low_delta=0)
    cycle = bus(unit, beat=True, tag=1, low_delta=20, delta=5)
    assert cycle.time == 10
    assert cycle.latency == 25


# predicates

@pytest.mark.parametrize("field, setting, hit, miss_bit", [
    ("address", dict(addr=(0x1234_0000, 0xFFFF_0000)), 0x1234_ABCD, 16),
    ("data", dict(data=(0x5A, 0xFF)), 0xFFFF_FF5A, 3),
    ("data", dict(data=(0x8000_0000_0000_0000, 0xC000_0000_0000_0000)), 0xBFFF_FFFF_FFFF_FFFF, 62),
    ("attributes", dict(attr=(0x803C, 0x80FF)), 0x803C, 2),
    ("attributes", dict(attr=(0x803C, 0x80FF)), 0x803C, 15),
])
def test_predicate_masks(field, setting, hit, miss_bit):
    unit = make_block()
    set_predicate(unit, 0, 1, **setting)

    def match(value):
        if field == "address":
            return bus(unit, address=True, beat=True, addr=value).match
        if field == "attributes":
            return bus(unit, address=True, beat=True, tag=value & 0xFF, extra=value >> 8).match
        return bus(unit, address=True, beat=True, data=value).match

    assert match(hit) == 0b10
    assert match(hit ^ 1 << miss_bit) == 0
    assert lane_register(unit, model.CYCLES) == 2
    assert lane_register(unit, model.MATCHES) == 1


def test_predicate_compares_tenure_address_and_attributes():
    unit = make_block()
    set_predicate(unit, 0, 0, addr=(0x40, 0xFFFF_FFFF), attr=(0x07, 0xFF))
    bus(unit, address=True, tag=7, length=2, addr=0x40)
    cycles = [bus(unit, beat=True, tag=7, addr=0x99) for _ in range(2)]
    assert [cycle.match for cycle in cycles] == [1, 1]


def test_predicate_enable():
    unit = make_block()
    set_predicate(unit, 0, 0, enable=0)
    set_predicate(unit, 0, 2)
    cycle = bus(unit, address=True, beat=True, addr=0x1234, data=0x5678)
    assert cycle.match == 0b100
    unit.write(model.predicate_base(0, 2) + model.PRED_CTRL, 0)
    assert bus(unit, address=True, beat=True).match == 0
    assert unit.read(model.predicate_base(0, 2) + model.HITS) == 1


@pytest.mark.parametrize("npred", [4, 12])
def test_match_bits_above_npred_are_zero(npred):
    unit = make_block(npred=npred)
    for number in range(model.NPRED_MAX):
        set_predicate(unit, 0, number)
    cycle = bus(unit, address=True, beat=True)
    assert cycle.match == (1 << npred) - 1
    assert model.CycleRecord.unpack(cycle.pack()).match == (1 << npred) - 1
    assert unit.read(model.predicate_base(0, npred - 1) + model.PRED_CTRL) == 1
    assert unit.read(model.predicate_base(0, 11) + model.PRED_CTRL) == (1 if npred == 12 else 0)
    assert unit.read(0) == 0x0BC2_0100 | npred


def test_counters_hits_and_clearing():
    unit = make_block()
    set_predicate(unit, 0, 0, addr=(0x10, 0xFFFF_FFFF))
    set_predicate(unit, 0, 1, data=(1, 1))
    for addr, data in ((0x10, 1), (0x10, 0), (0x20, 1), (0x20, 0)):
        bus(unit, address=True, beat=True, addr=addr, data=data)
    hits = [unit.read(model.predicate_base(0, number) + model.HITS) for number in range(2)]
    assert hits == [2, 2]
    assert lane_register(unit, model.CYCLES) == 4
    assert lane_register(unit, model.MATCHES) == 3

    for offset in (model.CYCLES, model.MATCHES):
        unit.write(model.lane_base(0) + offset, 0)
    unit.write(model.predicate_base(0, 0) + model.HITS, 0)
    assert lane_register(unit, model.CYCLES) == 0
    assert lane_register(unit, model.MATCHES) == 0
    assert unit.read(model.predicate_base(0, 0) + model.HITS) == 0
    assert unit.read(model.predicate_base(0, 1) + model.HITS) == 2


def test_hits_saturate():
    unit = make_block()
    set_predicate(unit, 0, 0)
    unit.lanes[0].predicates[0].hits = model.MASK32 - 1
    for _ in range(3):
        bus(unit, address=True, beat=True)
    assert unit.read(model.predicate_base(0, 0) + model.HITS) == model.MASK32


def test_only_matched_records_reach_buffer():
    unit = make_block()
    set_predicate(unit, 0, 3, data=(0xAA, 0xFF))
    for data in (0xAA, 0xBB, 0xAA):
        bus(unit, address=True, beat=True, data=data)
    words = unit.drain()
    assert [model.CycleRecord.unpack(word).data for word in words] == [0xAA, 0xAA]
    assert unit.read(model.RECORDS) == 2
    unit.write(model.RECORDS, 0)
    assert unit.read(model.RECORDS) == 0


# merge

def test_merge_time_order():
    streams = [[cycle_record(5, 0), cycle_record(30, 0)],
               [cycle_record(10, 1)],
               [cycle_record(1, 2), cycle_record(20, 2)],
               []]
    written = model.merge(streams, [None] * 4)
    assert [record.time for record in written] == [1, 5, 10, 20, 30]


def test_merge_equal_times_in_lane_order():
    streams = [[cycle_record(7, 0, tag=1)],
               [cycle_record(7, 1, tag=1), cycle_record(7, 1, tag=2)],
               [],
               [cycle_record(6, 3), cycle_record(7, 3)]]
    written = model.merge(streams, [None] * 4)
    assert [(record.lane, record.tag) for record in written] == [(3, 0), (0, 1), (1, 1), (1, 2), (3, 0)]


def test_merge_tie_beats_arrival_order():
    unit = make_block(enables=0xF)
    for lane in range(4):
        set_predicate(unit, lane, 0)
    for lane in range(4):
        unit.take(lane, low(4))

    # lane 2 completes at time 5 one record before lane 0 does
    unit.take(2, edge(address=True, beat=True))
    for lane in (0, 1, 3):
        unit.take(lane, low(1))
    unit.take(0, edge(address=True, beat=True, delta=0))
    for lane in (1, 2, 3):
        unit.take(lane, low(0))
    for lane in range(4):
        unit.take(lane, low(1))
    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
    assert [(record.lane, record.time) for record in written] == [(0, 5), (2, 5)]


def test_merge_compares_across_time_wrap():
    streams = [[cycle_record(0x10, 0)], [cycle_record(0xFFFF_FFF0, 1)], [], []]
    written = model.merge(streams, [None] * 4)
    assert [record.lane for record in written] == [1, 0]
    assert model.later(0x10, 0xFFFF_FFF0)
    assert not model.later(0xFFFF_FFF0, 0x10)


@pytest.mark.parametrize("watermarks, written", [
    ([None, 9, None, None], 0),
    ([None, 10, None, None], 1),
    ([None, 11, None, None], 1),
    ([None, 0xFFFF_FFFF, None, None], 0),
    ([None, 20, 10, 10], 1),
    ([None, 20, 10, 9], 0),
    ([None, None, None, None], 1),
])
def test_merge_watermark_rule_for_lane_0(watermarks, written):
    streams = [[cycle_record(10, 0)], [], [], []]
    assert len(model.merge(streams, watermarks)) == written


@pytest.mark.parametrize("watermarks, written", [
    ([10, None, None, None], 0),
    ([11, None, None, None], 1),
    ([11, None, 10, 10], 1),
    ([11, 11, 10, 10], 1),
    ([11, 10, 10, 10], 0),
])
def test_merge_watermark_rule_for_lane_2(watermarks, written):
    streams = [[], [], [cycle_record(10, 2)], []]
    assert len(model.merge(streams, watermarks)) == written


def test_block_holds_record_until_other_lanes_pass():
    unit = make_block(enables=0x3)
    set_predicate(unit, 0, 0)
    unit.take(0, edge(address=True, beat=True, delta=10))
    unit.take(1, low(9))
    assert unit.read(model.STATUS) & model.STATUS_EMPTY
    assert not unit.read(model.STATUS) & model.STATUS_DRAINED
    unit.take(1, low(1))
    assert unit.read(model.STATUS) >> 16 == 1
    assert unit.read(model.RECORDS) == 1


def test_disabled_lane_drains_and_is_ignored():
    unit = make_block(enables=0x3)
    set_predicate(unit, 1, 0)
    unit.take(1, edge(address=True, beat=True, delta=10))
    assert unit.read(model.RECORDS) == 0
    unit.write(model.CTRL, 0x2)
    assert unit.read(model.RECORDS) == 1
    assert unit.read(model.STATUS) & model.STATUS_DRAINED


def test_disabled_lanes_release_a_waiting_match():
    # lane 0's match at 1,000 waits for lane 1 at 990; disabling both lanes lets it out
    unit = make_block(enables=0x3)
    set_predicate(unit, 0, 0)
    unit.take(0, edge(address=True, beat=True, delta=1000))
    unit.take(1, low(990))
    assert unit.read(model.RECORDS) == 0
    unit.write(model.CTRL, 0x0)
    assert unit.read(model.RECORDS) == 1
    assert model.CycleRecord.unpack(unit.drain()[0]).time == 1000

    # lane 2 cannot join running lanes; enabling from all zero starts every time at 0
    unit.write(model.CTRL, 0x3)
    unit.take(0, low(5))
    unit.write(model.CTRL, 0x7)
    assert unit.read(model.CTRL) == 0x3 and unit.read(model.STATUS) & model.STATUS_REJECTED
    unit.write(model.CTRL, 0x0)
    unit.write(model.CTRL, 0x7)
    assert [lane_register(unit, model.TIME, lane) for lane in range(3)] == [0, 0, 0]


def test_lanes_2_to_the_30_apart_keep_order():
    # source rule 3 at its limit: a quiet lane 2^30 ticks ahead still orders after the busy lane
    unit = make_block(enables=0x3)
    set_predicate(unit, 0, 0)
    set_predicate(unit, 1, 0)
    for _ in range(1 << 14):
        unit.take(1, low(0xFFFF))
    unit.take(1, low(1 << 14))
    assert lane_register(unit, model.TIME, 1) == 1 << 30
    unit.take(1, edge(address=True, beat=True, delta=0))
    unit.take(0, edge(address=True, beat=True, delta=10))
    assert unit.read(model.RECORDS) == 1
    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
    assert [(record.lane, record.time) for record in written] == [(0, 10)]
    # past 2^31 the sign of the difference flips and time 10 compares as the later one,
    # which rule 3 keeps the source from
    assert model.later(10, (1 << 31) + 11)
    assert not model.later(10, (1 << 30) + 11)


def test_self_test_clears_enables_and_lanes_restart_together():
    unit = make_block(enables=0x3)
    set_predicate(unit, 0, 0)
    set_predicate(unit, 1, 0)
    unit.take(0, low(1000))
    unit.take(1, low(400))
    unit.take(0, edge(address=True, length=2))
    unit.self_test()
    assert unit.read(model.CTRL) == 0
    assert unit.read(model.STATUS) & model.STATUS_DRAINED
    assert lane_register(unit, model.OPEN) == 0
    assert unit.lanes[0].predicates[0].enabled
    with pytest.raises(RuntimeError):
        unit.take(0, low())
    # the lanes are enabled again from a common time, so the later record is written last
    unit.write(model.CTRL, 0x3)
    unit.take(1, edge(address=True, beat=True, delta=5))
    unit.take(0, edge(address=True, beat=True, delta=10))
    unit.take(1, low(10))
    written = [model.CycleRecord.unpack(word) for word in unit.drain()]
    assert [(record.lane, record.time) for record in written] == [(1, 5), (0, 10)]


def test_buffer_full_holds_merge():
    unit = make_block()
    set_predicate(unit, 0, 0)
    for _ in range(model.BUFFER_DEPTH + 3):
        bus(unit, address=True, beat=True)
    status = unit.read(model.STATUS)
    assert status & model.STATUS_FULL and status >> 16 == model.BUFFER_DEPTH
    assert len(unit.beats()) == 3 * (model.BUFFER_DEPTH + 3)


# registers

def test_register_map():
    unit = make_block(npred=4)
    config = model.LaneConfig(model.SPLIT, 1, 2, 3, 12)
    unit.write(model.lane_base(2) + model.LANE_CFG, config.pack() | 0xFFF0_0000)
    assert unit.read(model.lane_base(2) + model.LANE_CFG) == 0x000C_3211
    unit.write(model.predicate_base(3, 1) + model.ATTR, 0x1234_5678)
    assert unit.read(model.predicate_base(3, 1) + model.ATTR) == 0x1234_5678
    unit.write(model.predicate_base(3, 1) + model.DATA_VALUE_HI, 0xCAFE)
    assert unit.lanes[3].predicates[1].data_value == 0xCAFE << 32
    for address in (0x0010, 0x0800, 0x5000, model.lane_base(0) + 0x01C, model.predicate_base(0, 4)):
        unit.write(address, 0xFFFF_FFFF)
        assert unit.read(address) == 0


# vectors

def read_case(name):
    writes = []
    for line in (CASES / f"{name}.cfg").read_text().splitlines():
        address, data = line.split()
        assert len(address) == 4 and len(data) == 8
        writes.append((int(address, 16), int(data, 16)))
    streams = []
    for lane in range(model.LANES):
        lines = (CASES / f"{name}.lane{lane}.hex").read_text().splitlines()
        assert all(len(line) == 32 for line in lines)
        streams.append([int(line, 16) for line in lines])
    lines = (CASES / f"{name}.expect").read_text().splitlines()
    assert all(len(line) == 48 for line in lines)
    return writes, streams, [int(line, 16) for line in lines]


def test_vectors_reproduced_from_seed(tmp_path):
    gen_vectors.write(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in CASES.glob("model_mixed.*"))
    for name in names:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_vectors_keep_contract():
    writes, streams, expected = read_case("model_mixed")

    # lane configs, predicates below 4, then the enables
    addresses = [address for address, _ in writes]
    assert addresses[:4] == [model.lane_base(lane) + model.LANE_CFG for lane in range(4)]
    assert addresses[-1] == model.CTRL and writes[-1][1] == 0xF
    for address in addresses[4:-1]:
        offset = (address & 0xFFF) - model.PREDICATE_BASE
        assert 0 <= offset < 4 * model.PREDICATE_STRIDE
    protocols = sorted(data & 1 for _, data in writes[:4])
    assert protocols == [model.IN_ORDER, model.IN_ORDER, model.SPLIT, model.SPLIT]

    # equal time on every lane at every record
    assert len({len(stream) for stream in streams}) == 1
    assert 500 <= len(streams[0]) <= 2000
    deltas = [[word & model.MASK16 for word in stream] for stream in streams]
    assert all(lane_deltas == deltas[0] for lane_deltas in deltas)

    for npred in (model.NPRED_MIN, model.NPRED_MAX):
        block, written, matches_per_index = gen_vectors.simulate(writes, streams, npred)
        assert written == expected
    assert len(expected) < 4096
    assert gen_vectors.backlog(matches_per_index) < gen_vectors.BACKLOG_LIMIT
    assert gen_vectors.check(block, expected, matches_per_index, []) == []


def test_vector_check_rejects_overload():
    writes, streams, sources = gen_vectors.generate()
    block, expected, matches_per_index = gen_vectors.simulate(writes, streams)
    assert gen_vectors.check(block, expected, matches_per_index, sources) == []
    burst = matches_per_index[:100] + [2] * 200 + matches_per_index[100:]
    assert gen_vectors.backlog(burst) >= gen_vectors.BACKLOG_LIMIT
    problems = gen_vectors.check(block, expected[:1], burst, sources)
    assert any("backlog" in problem for problem in problems)
    assert any("latency" in problem for problem in problems)
