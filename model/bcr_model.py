from collections import deque
from dataclasses import dataclass

LANES = 4
NPRED_MIN = 4
NPRED_MAX = 12
IN_ORDER_LIMIT = 16
BUFFER_DEPTH = 512
LATENCY_MAX = 0xFFFF

MASK8 = 0xFF
MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF

IN_ORDER = 0
SPLIT = 1

ID_VALUE = 0x0BC2_0100
CTRL = 0x0004
STATUS = 0x0008
RECORDS = 0x000C

LANE_CFG = 0x000
ERR_BEAT = 0x004
ERR_ADDR = 0x008
CYCLES = 0x00C
MATCHES = 0x010
TIME = 0x014
OPEN = 0x018

PREDICATE_BASE = 0x100
PREDICATE_STRIDE = 0x40
ADDR_VALUE = 0x00
ADDR_MASK = 0x04
DATA_VALUE_LO = 0x08
DATA_VALUE_HI = 0x0C
DATA_MASK_LO = 0x10
DATA_MASK_HI = 0x14
ATTR = 0x18
PRED_CTRL = 0x1C
HITS = 0x20

STATUS_DRAINED = 1 << 0
STATUS_REJECTED = 1 << 1
STATUS_EMPTY = 1 << 3
STATUS_FULL = 1 << 4


def lane_base(lane):
    return 0x1000 * (lane + 1)


def predicate_base(lane, predicate):
    return lane_base(lane) + PREDICATE_BASE + PREDICATE_STRIDE * predicate


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def later(a, b):
    return signed32(a - b) > 0


def bit(value, index):
    return (value >> index) & 1


@dataclass
class TransitionRecord:
    delta: int = 0
    address: int = 0
    data: int = 0
    tag: int = 0
    strobe: int = 0

    def pack(self):
        return ((self.delta & MASK16)
                | (self.address & MASK32) << 16
                | (self.data & MASK64) << 48
                | (self.tag & MASK8) << 112
                | (self.strobe & MASK8) << 120)

    @classmethod
    def unpack(cls, word):
        return cls(delta=word & MASK16,
                   address=(word >> 16) & MASK32,
                   data=(word >> 48) & MASK64,
                   tag=(word >> 112) & MASK8,
                   strobe=(word >> 120) & MASK8)


@dataclass
class CycleRecord:
    time: int
    latency: int
    address: int
    data: int
    attributes: int
    tag: int
    beat: int
    lane: int
    match: int

    def pack(self):
        return ((self.time & MASK32)
                | (self.latency & MASK16) << 32
                | (self.address & MASK32) << 48
                | (self.data & MASK64) << 80
                | (self.attributes & MASK16) << 144
                | (self.tag & MASK8) << 160
                | (self.beat & MASK8) << 168
                | (self.lane & 0x3) << 176
                | (self.match & 0xFFF) << 178)

    @classmethod
    def unpack(cls, word):
        return cls(time=word & MASK32,
                   latency=(word >> 32) & MASK16,
                   address=(word >> 48) & MASK32,
                   data=(word >> 80) & MASK64,
                   attributes=(word >> 144) & MASK16,
                   tag=(word >> 160) & MASK8,
                   beat=(word >> 168) & MASK8,
                   lane=(word >> 176) & 0x3,
                   match=(word >> 178) & 0xFFF)


def record_beats(word):
    return [(word & MASK64, False),
            ((word >> 64) & MASK64, False),
            ((word >> 128) & MASK64, True)]


@dataclass
class LaneConfig:
    protocol: int = IN_ORDER
    clock_line: int = 0
    address_line: int = 0
    data_line: int = 0
    len_pos: int = 0
    both_edges: int = 0

    def pack(self):
        return ((self.protocol & 1)
                | (self.both_edges & 1) << 1
                | (self.clock_line & 7) << 4
                | (self.address_line & 7) << 8
                | (self.data_line & 7) << 12
                | (self.len_pos & 0xF) << 16)

    @classmethod
    def unpack(cls, value):
        return cls(protocol=value & 1,
                   both_edges=(value >> 1) & 1,
                   clock_line=(value >> 4) & 7,
                   address_line=(value >> 8) & 7,
                   data_line=(value >> 12) & 7,
                   len_pos=(value >> 16) & 0xF)


@dataclass
class Predicate:
    addr_value: int = 0
    addr_mask: int = 0
    data_value: int = 0
    data_mask: int = 0
    attr_value: int = 0
    attr_mask: int = 0
    enabled: bool = False
    hits: int = 0

    def matches(self, address, data, attributes):
        return (self.enabled
                and ((address ^ self.addr_value) & self.addr_mask) == 0
                and ((data ^ self.data_value) & self.data_mask) == 0
                and ((attributes ^ self.attr_value) & self.attr_mask) == 0)


@dataclass
class Tenure:
    number: int
    address: int
    attributes: int
    start: int
    expected: int
    beats: int = 0


class Lane:
    def __init__(self, index, npred):
        self.index = index
        self.config = LaneConfig()
        self.predicates = [Predicate() for _ in range(npred)]
        self.err_beat = 0
        self.err_addr = 0
        self.cycles = 0
        self.matches = 0
        self.clear()

    def clear(self):
        self.time = 0
        self.previous_strobe = 0
        self.sequence = 0
        self.split_open = {}
        self.in_order_open = deque()
        self.watermark = 0

    @property
    def open_count(self):
        if self.config.protocol == SPLIT:
            return len(self.split_open)
        return len(self.in_order_open)

    def take(self, word):
        record = TransitionRecord.unpack(word)
        config = self.config

        # time and bus-clock edge
        self.time = (self.time + record.delta) & MASK32
        clock_now = bit(record.strobe, config.clock_line)
        clock_before = bit(self.previous_strobe, config.clock_line)
        if config.both_edges:
            edge = clock_now != clock_before
        else:
            edge = clock_now and not clock_before
        self.previous_strobe = record.strobe
        self.watermark = self.time
        if not edge:
            return None

        address_qualifier = bit(record.strobe, config.address_line)
        data_qualifier = bit(record.strobe, config.data_line)
        if config.protocol == SPLIT:
            tenure = self._split(record, address_qualifier, data_qualifier)
        else:
            tenure = self._in_order(record, address_qualifier, data_qualifier)
        if tenure is None:
            return None
        return self._complete(tenure, record)

    def _open(self, number, record):
        attributes = (record.strobe << 8) | record.tag
        expected = 1 + ((attributes >> self.config.len_pos) & 0xF)
        return Tenure(number, record.address, attributes, self.time, expected)

    def _split(self, record, address_qualifier, data_qualifier):
        tag = record.tag
        if address_qualifier:
            if tag in self.split_open:
                self.err_addr = (self.err_addr + 1) & MASK32
            self.split_open[tag] = self._open(tag, record)
        if not data_qualifier:
            return None
        tenure = self.split_open.get(tag)
        if tenure is None:
            self.err_beat = (self.err_beat + 1) & MASK32
            return None
        if tenure.beats + 1 == tenure.expected:
            del self.split_open[tag]
        return tenure

    def _in_order(self, record, address_qualifier, data_qualifier):
        # the beat goes to a tenure of an earlier record, so it is taken before the address
        tenure = None
        if data_qualifier:
            if self.in_order_open:
                tenure = self.in_order_open[0]
                if tenure.beats + 1 == tenure.expected:
                    self.in_order_open.popleft()
            else:
                self.err_beat = (self.err_beat + 1) & MASK32
        if address_qualifier:
            if len(self.in_order_open) == IN_ORDER_LIMIT:
                self.err_addr = (self.err_addr + 1) & MASK32
            else:
                self.in_order_open.append(self._open(self.sequence, record))
                self.sequence = (self.sequence + 1) & MASK8
        return tenure

    def _complete(self, tenure, record):
        latency = min((self.time - tenure.start) & MASK32, LATENCY_MAX)
        match = 0
        for number, predicate in enumerate(self.predicates):
            if predicate.matches(tenure.address, record.data, tenure.attributes):
                match |= 1 << number
                predicate.hits = min(predicate.hits + 1, MASK32)
        cycle = CycleRecord(time=self.time,
                            latency=latency,
                            address=tenure.address,
                            data=record.data,
                            attributes=tenure.attributes,
                            tag=tenure.number,
                            beat=tenure.beats,
                            lane=self.index,
                            match=match)
        tenure.beats += 1
        self.cycles = (self.cycles + 1) & MASK32
        if match:
            self.matches = (self.matches + 1) & MASK32
        return cycle


class Merge:
    def __init__(self):
        self.fifos = [deque() for _ in range(LANES)]

    def oldest(self):
        heads = [lane for lane in range(LANES) if self.fifos[lane]]
        if not heads:
            return None
        best = heads[0]
        for lane in heads[1:]:
            if later(self.fifos[best][0].time, self.fifos[lane][0].time):
                best = lane
        return best

    def ready(self, lane, watermarks):
        time = self.fifos[lane][0].time
        for other, watermark in enumerate(watermarks):
            if other == lane or watermark is None:
                continue
            if later(watermark, time):
                continue
            if watermark == time and other > lane:
                continue
            return False
        return True

    def pop(self, watermarks):
        lane = self.oldest()
        if lane is None or not self.ready(lane, watermarks):
            return None
        return self.fifos[lane].popleft()


def merge(streams, watermarks):
    unit = Merge()
    for lane, stream in enumerate(streams):
        unit.fifos[lane].extend(stream)
    written = []
    while (record := unit.pop(watermarks)) is not None:
        written.append(record)
    return written


class Block:
    def __init__(self, npred=10):
        if not NPRED_MIN <= npred <= NPRED_MAX:
            raise ValueError(f"NPRED {npred} outside {NPRED_MIN} to {NPRED_MAX}")
        self.npred = npred
        self.lanes = [Lane(index, npred) for index in range(LANES)]
        self.merge = Merge()
        self.buffer = deque()
        self.enables = 0
        self.rejected = False
        self.records = 0

    # transfers
    def take(self, lane, word):
        if not bit(self.enables, lane):
            raise RuntimeError(f"lane {lane} is disabled and takes no record")
        cycle = self.lanes[lane].take(word)
        if cycle is not None and cycle.match:
            self.merge.fifos[lane].append(cycle)
        self._write_buffer()
        return cycle

    def run(self, streams):
        for index in range(max(len(stream) for stream in streams)):
            for lane, stream in enumerate(streams):
                if index < len(stream):
                    self.take(lane, stream[index])

    def watermarks(self):
        return [lane.watermark if bit(self.enables, lane.index) else None for lane in self.lanes]

    def _write_buffer(self):
        watermarks = self.watermarks()
        while len(self.buffer) < BUFFER_DEPTH:
            record = self.merge.pop(watermarks)
            if record is None:
                break
            self.buffer.append(record.pack())
            self.records = (self.records + 1) & MASK32

    def drain(self):
        words = list(self.buffer)
        self.buffer.clear()
        self._write_buffer()
        while self.buffer:
            words.extend(self.buffer)
            self.buffer.clear()
            self._write_buffer()
        return words

    def beats(self):
        return [beat for word in self.drain() for beat in record_beats(word)]

    @property
    def drained(self):
        return not any(self.merge.fifos)

    # registers
    def _decode(self, address):
        lane = address // 0x1000 - 1
        if not 0 <= lane < LANES:
            return None, None, None
        offset = address & 0xFFF
        if offset < PREDICATE_BASE:
            return lane, None, offset
        predicate, field = divmod(offset - PREDICATE_BASE, PREDICATE_STRIDE)
        if predicate >= self.npred:
            return None, None, None
        return lane, predicate, field

    def write(self, address, data):
        data &= MASK32
        if address == CTRL:
            self._write_ctrl(data & 0xF)
        elif address == STATUS:
            if data & STATUS_REJECTED:
                self.rejected = False
        elif address == RECORDS:
            self.records = 0
        else:
            lane, predicate, field = self._decode(address)
            if lane is None:
                return
            if predicate is None:
                self._write_lane(self.lanes[lane], field, data)
            else:
                self._write_predicate(self.lanes[lane].predicates[predicate], field, data)

    def _write_ctrl(self, enables):
        if enables & ~self.enables == 0:
            self.enables = enables
        elif self.enables == 0 and self.drained:
            for lane in self.lanes:
                lane.clear()
            self.enables = enables
        else:
            self.rejected = True
        self._write_buffer()

    def self_test(self):
        """A memory self-test run: the lane enables are cleared, and open tenures, match FIFOs
        and the record buffer are emptied; configuration, counters and lane times are kept."""
        self.enables = 0
        for lane in self.lanes:
            lane.sequence = 0
            lane.split_open = {}
            lane.in_order_open = deque()
        for fifo in self.merge.fifos:
            fifo.clear()
        self.buffer.clear()

    @staticmethod
    def _write_lane(lane, field, data):
        if field == LANE_CFG:
            lane.config = LaneConfig.unpack(data)
        elif field == ERR_BEAT:
            lane.err_beat = 0
        elif field == ERR_ADDR:
            lane.err_addr = 0
        elif field == CYCLES:
            lane.cycles = 0
        elif field == MATCHES:
            lane.matches = 0

    @staticmethod
    def _write_predicate(predicate, field, data):
        if field == ADDR_VALUE:
            predicate.addr_value = data
        elif field == ADDR_MASK:
            predicate.addr_mask = data
        elif field == DATA_VALUE_LO:
            predicate.data_value = (predicate.data_value & ~MASK32 & MASK64) | data
        elif field == DATA_VALUE_HI:
            predicate.data_value = (predicate.data_value & MASK32) | data << 32
        elif field == DATA_MASK_LO:
            predicate.data_mask = (predicate.data_mask & ~MASK32 & MASK64) | data
        elif field == DATA_MASK_HI:
            predicate.data_mask = (predicate.data_mask & MASK32) | data << 32
        elif field == ATTR:
            predicate.attr_value = data & MASK16
            predicate.attr_mask = data >> 16
        elif field == PRED_CTRL:
            predicate.enabled = bool(data & 1)
        elif field == HITS:
            predicate.hits = 0

    def read(self, address):
        if address == 0x0000:
            return ID_VALUE | self.npred
        if address == CTRL:
            return self.enables
        if address == STATUS:
            level = len(self.buffer)
            return ((STATUS_DRAINED if self.drained else 0)
                    | (STATUS_REJECTED if self.rejected else 0)
                    | (STATUS_EMPTY if level == 0 else 0)
                    | (STATUS_FULL if level == BUFFER_DEPTH else 0)
                    | level << 16)
        if address == RECORDS:
            return self.records
        lane_index, predicate_index, field = self._decode(address)
        if lane_index is None:
            return 0
        lane = self.lanes[lane_index]
        if predicate_index is None:
            return {LANE_CFG: lane.config.pack(),
                    ERR_BEAT: lane.err_beat,
                    ERR_ADDR: lane.err_addr,
                    CYCLES: lane.cycles,
                    MATCHES: lane.matches,
                    TIME: lane.time,
                    OPEN: lane.open_count}.get(field, 0)
        predicate = lane.predicates[predicate_index]
        return {ADDR_VALUE: predicate.addr_value,
                ADDR_MASK: predicate.addr_mask,
                DATA_VALUE_LO: predicate.data_value & MASK32,
                DATA_VALUE_HI: predicate.data_value >> 32,
                DATA_MASK_LO: predicate.data_mask & MASK32,
                DATA_MASK_HI: predicate.data_mask >> 32,
                ATTR: predicate.attr_mask << 16 | predicate.attr_value,
                PRED_CTRL: int(predicate.enabled),
                HITS: predicate.hits}.get(field, 0)
