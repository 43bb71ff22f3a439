#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import bcr_model as model

SEED = 20240517
NAME = "model_mixed"
LENGTH = 1800
TAIL = 4
BACKLOG_LIMIT = 256
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

CONFIGS = [
    model.LaneConfig(model.IN_ORDER, clock_line=0, address_line=1, data_line=2, len_pos=4),
    model.LaneConfig(model.SPLIT, clock_line=3, address_line=1, data_line=2, len_pos=12),
    model.LaneConfig(model.IN_ORDER, clock_line=5, address_line=6, data_line=7, len_pos=0),
    model.LaneConfig(model.SPLIT, clock_line=7, address_line=5, data_line=6, len_pos=8),
]

REGIONS = [0x4000_0000, 0x8000_1000, 0x2000_0000, 0xFFFF_F000]
LENGTHS = [1, 1, 1, 2, 4, 4, 4, 8, 16, 3, 5, 12]
FAULTS = [(300, "beat"), (650, "address"), (1100, "beat"), (1450, "address")]


def predicate_writes(lane):
    config = CONFIGS[lane]
    len_mask = 0xF << config.len_pos
    four_beats = 3 << config.len_pos
    clock_bit = 1 << (8 + config.clock_line)
    settings = [
        # region 0x4000
        dict(addr_value=0x4000_0000, addr_mask=0xFFFF_0000),
        # data pattern in both halves
        dict(addr_mask=0x0000_0003,
             data_value=0x0000_0000_0000_005A, data_mask=0x8000_0000_0000_00FF),
        # four-beat tenures in region 0x8000
        dict(addr_value=0x8000_1000, addr_mask=0xFFFF_F000,
             attr_value=four_beats | clock_bit, attr_mask=len_mask | clock_bit),
        # every field
        dict(addr_value=0x2000_0000, addr_mask=0xF000_0000,
             data_value=0xDEAD_0000_0000_0000, data_mask=0xFFFF_0000_0000_0000,
             attr_value=clock_bit, attr_mask=clock_bit | 0x0001 << (lane & 1)),
    ]
    writes = []
    for number, setting in enumerate(settings):
        base = model.predicate_base(lane, number)
        data_value = setting.get("data_value", 0)
        data_mask = setting.get("data_mask", 0)
        attr = setting.get("attr_mask", 0) << 16 | setting.get("attr_value", 0)
        writes += [
            (base + model.ADDR_VALUE, setting.get("addr_value", 0)),
            (base + model.ADDR_MASK, setting.get("addr_mask", 0)),
            (base + model.DATA_VALUE_LO, data_value & model.MASK32),
            (base + model.DATA_VALUE_HI, data_value >> 32),
            (base + model.DATA_MASK_LO, data_mask & model.MASK32),
            (base + model.DATA_MASK_HI, data_mask >> 32),
            (base + model.ATTR, attr),
        ]
        # lane 2 keeps predicate 3 loaded but disabled
        enable = 0 if (lane, number) == (2, 3) else 1
        writes.append((base + model.PRED_CTRL, enable))
    return writes


def register_writes():
    writes = [(model.lane_base(lane) + model.LANE_CFG, config.pack()) for lane, config in enumerate(CONFIGS)]
    for lane in range(model.LANES):
        writes += predicate_writes(lane)
    writes.append((model.CTRL, 0xF))
    return writes


class Source:
    def __init__(self, lane, generator):
        self.lane = lane
        self.config = CONFIGS[lane]
        self.random = generator
        self.clock = 0
        self.activity = 0.5
        self.split_open = {}
        self.in_order_open = []
        self.faults = {index + 40 * lane: kind for index, kind in FAULTS}
        self.fault = None
        self.hold_tag = None
        self.counts = dict(address=0, beat=0, both=0, error_beat=0, error_addr=0)

    def address(self):
        rand = self.random
        choice = rand.random()
        if choice < 0.6:
            return rand.choice(REGIONS) + 4 * rand.randrange(0x400)
        return rand.getrandbits(32)

    def data(self):
        rand = self.random
        value = rand.getrandbits(64)
        choice = rand.random()
        if choice < 0.12:
            value = (value & ~0xFF) | 0x5A
        elif choice < 0.22:
            value = (value & 0x0000_FFFF_FFFF_FFFF) | 0xDEAD_0000_0000_0000
        return value

    def length(self):
        return self.random.choice(LENGTHS)

    def noise(self, delta, clock):
        rand = self.random
        strobe = rand.getrandbits(8)
        strobe &= ~(1 << self.config.clock_line)
        strobe |= clock << self.config.clock_line
        return model.TransitionRecord(delta, rand.getrandbits(32), rand.getrandbits(64), rand.getrandbits(8), strobe)

    def edge(self, delta, address, beat, length, tag):
        config = self.config
        strobe = self.random.getrandbits(8)
        for line, value in ((config.clock_line, 1), (config.address_line, address), (config.data_line, beat)):
            strobe = (strobe & ~(1 << line)) | (int(value) << line)
        if config.protocol == model.SPLIT:
            strobe = (strobe & ~(0xF << (config.len_pos - 8))) | ((length - 1) << (config.len_pos - 8))
        else:
            tag = (tag & ~(0xF << config.len_pos)) | ((length - 1) << config.len_pos)
        record = model.TransitionRecord(delta, self.address(), self.data(), tag, strobe)
        self.clock = 1
        return record

    def next(self, index, delta):
        rand = self.random
        self.fault = self.faults.get(index, self.fault)
        if rand.random() < 0.02:
            self.activity = rand.choice([0.0, 0.3, 0.6, 0.9, 1.0])

        # falling half and idle records
        if self.clock:
            hold = rand.random() < 0.05
            self.clock = int(hold)
            return self.noise(delta, self.clock)
        if rand.random() >= self.activity:
            return self.noise(delta, 0)

        if self.config.protocol == model.SPLIT:
            return self.split_edge(delta)
        return self.in_order_edge(delta)

    def split_edge(self, delta):
        rand = self.random
        free = [tag for tag in range(256) if tag not in self.split_open]
        choice = rand.random()

        # protocol errors
        if self.fault == "beat":
            self.fault = None
            self.counts["error_beat"] += 1
            return self.edge(delta, False, True, 1, rand.choice(free))
        if self.fault == "address" and self.split_open:
            self.fault = None
            tag = rand.choice(sorted(self.split_open))
            length = self.length()
            self.split_open[tag] = length
            self.counts["error_addr"] += 1
            return self.edge(delta, True, False, length, tag)

        # new tenure, with its first beat now and then
        if not self.split_open or (choice < 0.35 and len(self.split_open) < 8):
            tag = rand.choice(free)
            length = self.length()
            if rand.random() < 0.3:
                self.counts["both"] += 1
                if length > 1:
                    self.split_open[tag] = length - 1
                    self.hold_tag = tag
                return self.edge(delta, True, True, length, tag)
            self.counts["address"] += 1
            self.split_open[tag] = length
            return self.edge(delta, True, False, length, tag)

        # beats, back to back on one tag or interleaved
        if self.hold_tag in self.split_open and rand.random() < 0.6:
            tag = self.hold_tag
        else:
            tag = rand.choice(sorted(self.split_open))
        self.hold_tag = tag
        self.split_open[tag] -= 1
        if self.split_open[tag] == 0:
            del self.split_open[tag]
        self.counts["beat"] += 1
        return self.edge(delta, False, True, 1, tag)

    def in_order_edge(self, delta):
        rand = self.random
        queue = self.in_order_open
        tag = rand.getrandbits(8)

        # fill the queue to its limit and one past it
        if self.fault == "address":
            length = self.length()
            if len(queue) == model.IN_ORDER_LIMIT:
                self.fault = None
                self.counts["error_addr"] += 1
                return self.edge(delta, True, False, length, tag)
            queue.append(length)
            self.counts["address"] += 1
            return self.edge(delta, True, False, length, tag)

        # run the queue empty and send one beat past it
        if self.fault == "beat":
            if not queue:
                self.fault = None
                self.counts["error_beat"] += 1
                return self.edge(delta, False, True, 1, tag)
            queue[0] -= 1
            if queue[0] == 0:
                queue.pop(0)
            self.counts["beat"] += 1
            return self.edge(delta, False, True, 1, tag)

        choice = rand.random()
        if not queue:
            length = self.length()
            queue.append(length)
            self.counts["address"] += 1
            return self.edge(delta, True, False, length, tag)

        # addresses run ahead of the beats
        if choice < 0.2 and len(queue) < 6:
            length = self.length()
            queue.append(length)
            self.counts["address"] += 1
            return self.edge(delta, True, False, length, tag)

        # a beat of the oldest tenure, with a new address now and then
        queue[0] -= 1
        if queue[0] == 0:
            queue.pop(0)
        if choice < 0.4 and len(queue) < 6:
            length = self.length()
            queue.append(length)
            self.counts["both"] += 1
            return self.edge(delta, True, True, length, tag)
        self.counts["beat"] += 1
        return self.edge(delta, False, True, 1, tag)


def deltas(rand):
    values = []
    for _ in range(LENGTH):
        choice = rand.random()
        if choice < 0.04:
            values.append(0)
        elif choice < 0.06:
            values.append(rand.randrange(100, 3000))
        elif choice < 0.063:
            values.append(rand.randrange(30000, 0x10000))
        else:
            values.append(rand.randrange(1, 7))
    return values


def generate(seed=SEED):
    rand = random.Random(seed)
    sources = [Source(lane, random.Random(rand.getrandbits(64))) for lane in range(model.LANES)]
    streams = [[] for _ in range(model.LANES)]
    for index, delta in enumerate(deltas(rand)):
        for source, stream in zip(sources, streams):
            stream.append(source.next(index, delta).pack())

    # idle tail moves every lane past its last bus cycle, so the merge can release it
    for source, stream in zip(sources, streams):
        for _ in range(TAIL):
            stream.append(source.noise(1, 0).pack())
    return register_writes(), streams, sources


def simulate(writes, streams, npred=model.NPRED_MIN):
    block = model.Block(npred)
    for address, data in writes:
        block.write(address, data)
    matches_per_index = []
    for index in range(len(streams[0])):
        count = 0
        for lane, stream in enumerate(streams):
            cycle = block.take(lane, stream[index])
            if cycle is not None and cycle.match:
                count += 1
        matches_per_index.append(count)
    return block, block.drain(), matches_per_index


def backlog(matches_per_index):
    # the drain moves one record every three cycles and the source gives one record a cycle at most
    level = 0.0
    peak = 0.0
    for count in matches_per_index:
        level = max(0.0, level + count - 1 / 3)
        peak = max(peak, level)
    return peak


def check(block, expected, matches_per_index, sources):
    problems = []
    if not block.drained:
        problems.append("records left in the match FIFOs")
    if len(expected) >= 4096:
        problems.append(f"{len(expected)} expected records")
    if backlog(matches_per_index) >= BACKLOG_LIMIT:
        problems.append(f"record buffer backlog {backlog(matches_per_index):.0f}")
    for lane in block.lanes:
        if lane.err_beat == 0 or lane.err_addr == 0:
            problems.append(f"lane {lane.index} lacks a protocol error")
    for source in sources:
        if source.counts["both"] == 0:
            problems.append(f"lane {source.lane} has no record with address and beat")
    if not any(model.CycleRecord.unpack(word).latency == model.LATENCY_MAX for word in expected):
        problems.append("no saturated latency among the expected records")
    return problems


def write(directory=CASES):
    writes, streams, sources = generate()
    block, expected, matches_per_index = simulate(writes, streams)
    problems = check(block, expected, matches_per_index, sources)
    if problems:
        raise SystemExit("\n".join(problems))

    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    lines = [f"{address:04x} {data:08x}" for address, data in writes]
    (directory / f"{NAME}.cfg").write_text("\n".join(lines) + "\n")
    for lane, stream in enumerate(streams):
        lines = [f"{word:032x}" for word in stream]
        (directory / f"{NAME}.lane{lane}.hex").write_text("\n".join(lines) + "\n")
    lines = [f"{word:048x}" for word in expected]
    (directory / f"{NAME}.expect").write_text("\n".join(lines) + "\n")
    return block, expected


def main():
    parser = argparse.ArgumentParser(description="write the model_mixed vectors")
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()
    block, expected = write(arguments.out)
    print(f"{len(expected)} expected records")
    for lane in block.lanes:
        print(f"lane {lane.index}: {lane.cycles} cycles, {lane.matches} matched, "
              f"{lane.err_beat} beat errors, {lane.err_addr} address errors")


if __name__ == "__main__":
    main()
