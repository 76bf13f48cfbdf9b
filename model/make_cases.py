#!/usr/bin/env python3
import argparse
import random
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mcs_model import (  # noqa: E402
    CLASS_BOUNDS,
    CONFIG_DEFAULT,
    NUM_INPUTS,
    Scheduler,
    count_ones,
    fanout_class,
    make_descriptor,
)

ROOT = Path(__file__).resolve().parent.parent
START_SLOT = 10
ALL_OUTPUTS = 0xFFFF


def package_classes():
    text = (ROOT / "rtl" / "mcs_pkg.sv").read_text()
    found = re.search(r"parameter\s+int\s+NUM_CLASSES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit("NUM_CLASSES not found in rtl/mcs_pkg.sv")
    return int(found.group(1))


def bits(outputs):
    mask = 0
    for output in outputs:
        mask |= 1 << output
    return mask


def class_fanouts(classes, class_id):
    return [f for f in range(1, 17) if fanout_class(classes, f) == class_id]


# CASE BUILDER
class Case:
    def __init__(self, name, classes, config=CONFIG_DEFAULT, seed=None):
        self.name = name
        self.classes = classes
        self.config = config
        self.model = Scheduler(classes, config)
        self.random = random.Random(zlib.crc32(f"{seed or name}/{classes}".encode()))
        self.arrivals = defaultdict(list)
        self.masks = {}
        self.traces = []
        self.accepted = {}          # pointer -> (input, destination)
        self.order = defaultdict(list)
        self.records = []
        self.next_pointer = 0x100
        self.end = None

    def descriptor(self, destination, stamp=0, parity_error=False):
        pointer = self.next_pointer
        self.next_pointer += 1
        length = self.random.randrange(256)
        word = make_descriptor(pointer, destination, stamp, length)
        if parity_error:
            word ^= 1 << self.random.randrange(64)
        return pointer, word

    def arrive(self, slot, index, destination, phase, stamp=0, parity_error=False):
        if slot < START_SLOT:
            raise ValueError("traffic starts at slot 10")
        pointer, word = self.descriptor(destination, stamp, parity_error)
        self.arrivals[slot].append((index, word, phase))
        if not parity_error and destination:
            self.accepted[pointer] = (index, destination)
            self.order[(index, fanout_class(self.classes, count_ones(destination)))].append(pointer)
        return pointer

    def mask(self, slot, value):
        self.masks[slot] = value

    def run(self, last_slot, hook=None):
        while self.model.slot <= last_slot:
            slot = self.model.slot
            if hook and slot >= START_SLOT:
                hook(self, slot)
            if slot in self.masks:
                self.model.set_backpressure(self.masks[slot])
            for index, word, phase in self.arrivals.get(slot, []):
                self.model.offer(index, word, phase)
            self.traces.append(self.model.step())

    def drain(self, limit, hook=None, after=START_SLOT):
        self.run(after, hook)
        while not self.model.idle() or self.model.slot <= max(self.arrivals):
            assert self.model.slot < limit, f"{self.name}: not drained by slot {limit}"
            self.run(self.model.slot, hook)
        self.finish()

    def grants(self):
        return [(t.slot, *g) for t in self.traces for g in t.grants]

    def finish(self, margin=2, drained=True):
        grants = self.grants()
        last = max(slot for slot, *_ in grants)
        if drained:
            assert self.model.idle(), f"{self.name}: traffic left at slot {self.model.slot}"
            self.check_scoreboard()
        self.run(last + margin)
        assert not any(t.grants for t in self.traces if t.slot > last), f"{self.name}: grant after the drain"
        self.end = last + margin

    # Every accepted descriptor is covered exactly once, in acceptance order per input and class.
    def check_scoreboard(self):
        for trace in self.traces:
            used = 0
            for index, pointer, served, last in trace.grants:
                assert served and not served & (used | trace.backpressure), f"{self.name}: slot {trace.slot}"
                used |= served
        covered = defaultdict(int)
        finished = defaultdict(list)
        for slot, index, pointer, served, last in self.grants():
            owner, destination = self.accepted[pointer]
            assert owner == index and not covered[pointer] & served and served & ~destination == 0
            covered[pointer] |= served
            assert bool(last) == (covered[pointer] == destination)
            if last:
                finished[(index, fanout_class(self.classes, count_ones(destination)))].append(pointer)
        for pointer, (index, destination) in self.accepted.items():
            assert covered[pointer] == destination, f"{self.name}: pointer {pointer:x} not covered"
        assert dict(finished) == dict(self.order), f"{self.name}: order per class differs"

    def expect_record(self, index, class_id):
        self.records.append((8 * index + class_id, *self.model.record(index, class_id)))

    def lines(self):
        assert self.end is not None and START_SLOT <= self.end
        body = []
        previous = 0
        for slot in sorted(self.masks):
            if self.masks[slot] != previous:
                body.append((slot, 2, (slot, self.masks[slot], 0, 0, 0)))
                previous = self.masks[slot]
        for slot, entries in self.arrivals.items():
            for index, word, phase in entries:
                body.append((slot, 1, (slot, index, word, phase, 0)))
        for slot, index, pointer, served, last in self.grants():
            assert START_SLOT <= slot <= self.end
            body.append((slot, 3, (slot, index, pointer, served, last)))
        for index, state in enumerate(self.model.inputs):
            body.append((0, 6, (0, index, state.parity_drops, state.empty_drops, 0)))
        # Every head record is checked at the end, not only the ones a case names.
        named = {index for index, _, _ in self.records}
        records = list(self.records)
        for index in range(NUM_INPUTS):
            for class_id in range(self.classes):
                if 8 * index + class_id not in named:
                    records.append((8 * index + class_id, *self.model.record(index, class_id)))
        for index, word0, word1 in records:
            body.append((0, 8, (0, index, word0, word1, 0)))
        body.sort(key=lambda item: (item[0], item[1], item[2]))
        rows = [(5, 0, START_SLOT, self.end, self.classes, 0), (7, 0, self.config, 0, 0, 0)]
        rows += [(kind, *fields) for _, kind, fields in body]
        return "".join(" ".join(f"{value:x}" for value in row) + "\n" for row in rows)

    def stat(self, attribute):
        return [(t.slot, item) for t in self.traces for item in getattr(t, attribute)]


# FANOUT 1 SATURATED
# Every input holds a backlog of four in its class 0 region, so both inputs of each pair release and refill
# every slot while the arrivals are written behind.
def fanout1_saturated(classes):
    case = Case("fanout1_saturated", classes)
    case.mask(START_SLOT, ALL_OUTPUTS)
    case.mask(START_SLOT + 5, 0)
    last_arrival = 59

    def traffic(case, slot):
        if slot > last_arrival:
            return
        for index in range(NUM_INPUTS):
            phase = case.random.randrange(8)
            if not case.model.can_offer(index, phase):
                phase = case.random.randrange(6)
            case.arrive(slot, index, 1 << index, phase)

    case.run(last_arrival + 8, traffic)
    case.finish()
    for slot in range(START_SLOT + 5, last_arrival + 6):
        served = {g[0] for g in case.traces[slot].grants}
        assert served == set(range(NUM_INPUTS)), f"fanout1_saturated: slot {slot} serves {sorted(served)}"
    both = [t.slot for t in case.traces if len(t.refills) == NUM_INPUTS]
    assert len(both) >= 40
    return case


# ARRIVAL AGAINST RELEASE
# Input i sends to output i alone. In round r its arrival B comes in phase (i + r) mod 12 of the slot in which
# its class 0 head A is released. With an empty region B is loaded directly, with C queued B goes behind C.
def arrival_vs_release(classes):
    case = Case("arrival_vs_release", classes)
    expected = []
    slot = START_SLOT
    for round_index in range(12):
        for variant in ("empty", "queued"):
            release = slot + 1 if variant == "empty" else slot + 2
            for index in range(NUM_INPUTS):
                phase = (index + round_index) % 12
                case.arrive(slot, index, 1 << index, 0)
                if variant == "queued":
                    case.arrive(slot + 1, index, 1 << index, 0)
                pointer = case.arrive(release, index, 1 << index, phase)
                if variant == "empty":
                    expected.append((pointer, release + 1 if phase <= 9 else release + 2))
                else:
                    expected.append((pointer, release + 2))
            if variant == "queued":
                case.mask(slot + 1, ALL_OUTPUTS)
                case.mask(slot + 2, 0)
            slot += 4 if variant == "empty" else 5
    case.run(slot + 2)
    case.finish()
    granted = {pointer: slot for slot, index, pointer, served, last in case.grants()}
    for pointer, slot in expected:
        assert granted[pointer] == slot, f"arrival_vs_release: pointer {pointer:x} in {granted[pointer]}, not {slot}"
    return case


# TWO RECORDS IN ONE SLOT
# In slot 13 the class 0 head A of inputs 6 and 7 is granted and refilled with B, while a class 2 arrival C is
# loaded directly. Backpressure then freezes B and C so that the final records are stable.
def two_records_one_slot(classes):
    case = Case("two_records_one_slot", classes)
    fanout = class_fanouts(classes, 2)[0]
    frozen = 0
    for index, first_output in ((6, 0), (7, 8)):
        near = [first_output + n for n in range(8)]
        case.arrive(10, index, 1 << near[0], 0)
        case.arrive(11, index, 1 << near[1], 3)
        case.arrive(13, index, bits(near[:fanout]), 0)
        frozen |= 1 << near[1] | bits(near[:fanout])
    case.mask(11, bits([0, 8]))
    case.mask(13, 0)
    case.mask(14, frozen)

    def neighbours(case, slot):
        if 20 <= slot <= 44 and slot % 3 == 0:
            for index in (0, 1, 2):
                free = [o for o in range(16) if not (frozen >> o) & 1]
                if not free:
                    return
                destination = bits(case.random.sample(free, case.random.randint(1, min(3, len(free)))))
                if case.model.can_offer(index, 0):
                    case.arrive(slot, index, destination, case.random.randrange(6))

    case.run(50, neighbours)
    trace = case.traces[13]
    for index in (6, 7):
        assert (index, 0) in trace.refills and any(d[:2] == (index, 2) for d in trace.direct_loads)
    assert not any(t.grants for t in case.traces if t.slot >= 48)
    case.end = 50
    for index in (6, 7):
        for class_id in (0, 1, 2):
            case.expect_record(index, class_id)
    return case


# ARBITRARY TIME STAMPS
# Arrivals carry stamps that would invert their age order, or wrap. Backpressure collects them, and the
# grants then follow the block's own acceptance order.
def arbitrary_stamps(classes):
    case = Case("arbitrary_stamps", classes)
    groups = ((list(range(8)), 1 << 0), (list(range(8, 16)), bits([4, 5])))
    expected = []
    for wave, first_slot in enumerate((10, 30)):
        block = 0
        for members, destination in groups:
            order = case.random.sample(members, len(members))
            pointers = []
            for step, index in enumerate(order):
                stamps = (0xFFFF - 3 * step, first_slot + 100 - step, case.random.randrange(0x10000))
                stamp = stamps[(step + wave) % 3]
                pointers.append(case.arrive(first_slot + step, index, destination, case.random.randrange(6), stamp))
            expected.append(pointers)
            block |= destination
        case.mask(first_slot, block)
        case.mask(first_slot + 10, 0)
    case.run(60)
    case.finish()
    granted = sorted((slot, pointer) for slot, index, pointer, served, last in case.grants())
    for pointers in expected:
        seen = [pointer for slot, pointer in granted if pointer in pointers]
        assert seen == pointers, "arbitrary_stamps: grants do not follow acceptance order"
    return case


# LONG BACKPRESSURE
# Output 0 is backpressured for 150 slots. Input 0's oldest head X wants only output 0, and its heads for
# outputs 1 to 5 must still be served. AGE_SHIFT 3 saturates the weights of X and of input 8's residue.
def long_backpressure(classes):
    config = 0x13
    case = Case("long_backpressure", classes, config)
    case.mask(10, 1 << 0)
    case.mask(160, 0)
    x = case.arrive(10, 0, 1 << 0, 0)
    case.arrive(10, 8, bits([0, 6, 7]), 2)
    first_y = case.arrive(11, 0, bits(range(1, 6)), 3)
    behind = []

    def traffic(case, slot):
        if 15 <= slot <= 150 and slot % 4 == 3:
            phase = case.random.randrange(12)
            if not case.model.can_offer(0, phase):
                phase = 0
            if case.model.can_offer(0, phase):
                case.arrive(slot, 0, bits(range(1, 6)), phase)
        if slot in (21, 41, 61):
            behind.append(case.arrive(slot, 0, 1 << 0, 1))
        if 12 <= slot <= 150 and slot % 2 == 0:
            for index in range(1, 6):
                phase = case.random.randrange(12)
                if case.model.can_offer(index, phase):
                    case.arrive(slot, index, 1 << index, phase)
        if 30 <= slot <= 140 and slot % 10 == 0 and case.model.can_offer(9, 0):
            case.arrive(slot, 9, bits([0, 6, 7, 12]), 0)

    case.drain(200, traffic, after=161)
    grants = case.grants()
    slot_x = [slot for slot, index, pointer, served, last in grants if pointer == x]
    slot_y = [slot for slot, index, pointer, served, last in grants if pointer == first_y]
    assert len(slot_x) == 1 and 160 <= slot_x[0] <= 163, f"long_backpressure: X granted in {slot_x}"
    assert slot_y and slot_y[-1] < 20
    input0 = [slot for slot, index, *_ in grants if index == 0 and slot < 160]
    assert len(input0) >= 20
    assert not any(served & 1 for slot, index, pointer, served, last in grants if slot < 160)
    return case


# BAD DESCRIPTORS
# Parity errors (in any field), empty bitmaps and both at once among good traffic. Parity is counted first.
def bad_descriptors(classes):
    case = Case("bad_descriptors", classes)
    kinds = []

    def traffic(case, slot):
        if slot > 80:
            return
        for index in range(NUM_INPUTS):
            if case.random.random() > 0.3:
                continue
            phase = case.random.randrange(12)
            if not case.model.can_offer(index, phase):
                phase = case.random.randrange(6)
                if not case.model.can_offer(index, phase):
                    continue
            stamp = case.random.randrange(0x10000)
            pick = case.random.random()
            if pick < 0.12:
                destination = bits(case.random.sample(range(16), case.random.randint(1, 16)))
                case.arrive(slot, index, destination, phase, stamp, parity_error=True)
                kinds.append("parity")
            elif pick < 0.22:
                case.arrive(slot, index, 0, phase, stamp)
                kinds.append("empty")
            elif pick < 0.27:
                case.arrive(slot, index, 0, phase, stamp, parity_error=True)
                kinds.append("both")
            else:
                fanout = case.random.choice((1, 1, 2, 3, 5, 8))
                case.arrive(slot, index, bits(case.random.sample(range(16), fanout)), phase, stamp)

    case.drain(150, traffic, after=81)
    parity = sum(state.parity_drops for state in case.model.inputs)
    empty = sum(state.empty_drops for state in case.model.inputs)
    assert parity == kinds.count("parity") + kinds.count("both") and empty == kinds.count("empty")
    assert kinds.count("both") >= 3 and empty >= 5
    return case


# FANOUT SPLIT
# Contested multicast at high load, so cells are served over several slots and losers of the first iteration
# are re-scored by the outputs already taken.
def fanout_split(classes):
    case = Case("fanout_split", classes)

    def traffic(case, slot):
        if slot > 70:
            return
        for index in range(NUM_INPUTS):
            if case.random.random() > 0.2:
                continue
            phase = case.random.randrange(12)
            if not case.model.can_offer(index, phase):
                phase = case.random.randrange(6)
                if not case.model.can_offer(index, phase):
                    continue
            fanout = case.random.choice((1, 2, 3, 4, 6, 8, 11, 16))
            case.arrive(slot, index, bits(case.random.sample(range(16), fanout)), phase)

    case.drain(200, traffic, after=71)
    counts = defaultdict(int)
    for slot, index, pointer, served, last in case.grants():
        counts[pointer] += 1
    assert sum(1 for n in counts.values() if n >= 2) >= 30
    assert sum(1 for n in counts.values() if n >= 4) >= 3
    assert len(case.stat("second_iteration")) >= 30
    return case


# PRIORITY TIES
# Batches of one class 0 cell (output 0) and one class 1 cell (outputs 1 and 2, or 3 and 4 for inputs 8 to 15)
# per input. The heads of a class are loaded in one window and have the same weight, so only the shifting
# priority orders them, in the first iteration at output 0 and in the second at the class 1 outputs.
def priority_ties(classes):
    case = Case("priority_ties", classes)
    batches = []

    def traffic(case, slot):
        if len(batches) == 3 or not case.model.idle() or case.model.offers:
            return
        if batches and slot < batches[-1] + 2:
            return
        batches.append(slot)
        for index in range(NUM_INPUTS):
            case.arrive(slot, index, 1 << 0, case.random.randrange(6))
        for index in range(NUM_INPUTS):
            case.arrive(slot + 1, index, bits([1, 2]) if index < 8 else bits([3, 4]), case.random.randrange(12))

    case.run(START_SLOT, traffic)
    while len(batches) < 3:
        case.run(case.model.slot, traffic)
    case.drain(200, traffic)
    ties = case.stat("priority_ties")
    assert len({slot for slot, _ in ties}) >= 40 and {slot >> 4 & 1 for slot, _ in ties} == {0, 1}
    assert sum(1 for slot, item in ties if item[0] == 2) >= 10
    return case


# CLASS TIES
# CONFIG 0x22 gives 4 per slot of age and 4 per destination. For each pair of classes the lower class head is
# older by d slots and the higher class head has d more destinations, so their weights are equal and the older
# head, loaded first, is nominated first.
def class_ties(classes):
    config = 0x22
    case = Case("class_ties", classes, config)
    slot = START_SLOT
    checks = []
    pairs = [(low, high) for low in range(classes) for high in range(low + 1, classes)]
    repeat = 0
    while repeat < 1 or slot < 60:
        for number, (low, high) in enumerate(pairs):
            index = (number + repeat * 5) % NUM_INPUTS
            delay, f_low, f_high = min((f_high - f_low, f_low, f_high)
                                       for f_low in class_fanouts(classes, low)
                                       for f_high in class_fanouts(classes, high))
            low_outputs = bits(range(f_low))
            high_outputs = bits(range(16 - f_high, 16))
            older = case.arrive(slot, index, low_outputs, 0)
            newer = case.arrive(slot + delay, index, high_outputs, 2)
            case.mask(slot + 1, low_outputs)
            case.mask(slot + delay + 1, 0)
            checks.append((slot + delay + 1, index, newer, older, low))
            slot += delay + 3
        repeat += 1
    case.run(slot + 2)
    case.finish()
    for tie_slot, index, newer, older, low in checks:
        trace = case.traces[tie_slot]
        assert (1, index, low) in trace.class_ties, f"class_ties: no tie in slot {tie_slot}"
        assert [g[1] for g in trace.grants if g[0] == index] == [older]
        assert [g[1] for g in case.traces[tie_slot + 1].grants if g[0] == index] == [newer]
    assert {index % 2 for _, index, *_ in checks} == {0, 1}
    return case


# FULL REGION
# Input 2 (class 0, output 2) and input 3 (top class) fill their regions to D behind a blocked head, with one
# more descriptor waiting in the hold register. The refill and that write then meet on the full region.
def full_region(classes):
    case = Case("full_region", classes)
    depth = 128 // classes
    top = classes - 1
    top_fanout = class_fanouts(classes, top)[0]
    streams = {2: 1 << 2, 3: bits(range(16 - top_fanout, 16))}
    blocked = streams[2] | streams[3]
    case.mask(START_SLOT, blocked)
    offered = defaultdict(int)
    waiting = []

    def traffic(case, slot):
        full = all(case.model.inputs[index].hold and len(case.model.inputs[index].regions[class_id]) == depth
                   for index, class_id in ((2, 0), (3, top)))
        if not waiting and full:
            waiting.append(slot)
            case.mask(slot + 3, 0)
        for index, destination in streams.items():
            if offered[index] < depth + 2 and case.model.can_offer(index, 0):
                phase = case.random.randrange(12)
                if not case.model.can_offer(index, phase):
                    phase = 0
                case.arrive(slot, index, destination, phase)
                offered[index] += 1

    case.drain(200, traffic)
    waits = case.stat("full_waits")
    assert {item[0] for slot, item in waits} == {2, 3}
    for index in streams:
        assert offered[index] == depth + 2
        assert len(case.order[(index, 0 if index == 2 else top)]) == depth + 2
    return case


# RANDOM MIX
# Moderate random load with random backpressure and a few bad descriptors, then a drain.
def random_mix(classes):
    config = 0x39
    case = Case("random_mix", classes, config)
    mask = 0

    def traffic(case, slot):
        nonlocal mask
        if slot <= 175 and case.random.random() < 0.2:
            mask = bits(o for o in range(16) if case.random.random() < 0.15)
            case.mask(slot, mask)
        if slot == 176:
            case.mask(slot, 0)
        if slot > 170:
            return
        for index in range(NUM_INPUTS):
            if case.random.random() > 0.2:
                continue
            phase = case.random.randrange(12)
            if not case.model.can_offer(index, phase):
                phase = case.random.randrange(6)
                if not case.model.can_offer(index, phase):
                    continue
            stamp = case.random.randrange(0x10000)
            pick = case.random.random()
            if pick < 0.55:
                fanout = 1
            elif pick < 0.95:
                fanout = case.random.randint(2, 8)
            else:
                fanout = case.random.randint(9, 16)
            destination = bits(case.random.sample(range(16), fanout))
            bad = case.random.random()
            if bad < 0.03:
                case.arrive(slot, index, destination, phase, stamp, parity_error=True)
            elif bad < 0.05:
                case.arrive(slot, index, 0, phase, stamp)
            else:
                case.arrive(slot, index, destination, phase, stamp)

    case.drain(208, traffic, after=177)
    assert case.end <= 209 and len(case.grants()) >= 400
    return case


# HEAVY CONTENTION
# Every input offers whenever it can, with multicast of every fanout and the default weights, so each output's
# compare tree meets nominees of every group with keys that differ in every field.
def heavy_contention(classes, name="heavy_contention", config=0x12, seed=None):
    case = Case(name, classes, config, seed)

    def traffic(case, slot):
        if slot > 40:
            return
        for index in range(NUM_INPUTS):
            phase = case.random.randrange(8)
            if not case.model.can_offer(index, phase):
                phase = case.random.randrange(6)
                if not case.model.can_offer(index, phase):
                    continue
            fanout = case.random.randint(1, 16)
            destination = bits(case.random.sample(range(16), fanout))
            case.arrive(slot, index, destination, phase, case.random.randrange(0x10000))

    case.drain(600, traffic, after=41)
    assert len(case.grants()) >= 1000, f"{name}: {len(case.grants())} grants"
    return case


# AGED CONTENTION
# The same load with an age shift of 3 and a length shift of 2, so the weights of waiting heads spread over the
# upper weight bits instead of staying below 256.
def aged_contention(classes):
    return heavy_contention(classes, "aged_contention", 0x1B)


# WEIGHT SPREAD
# Age and length shifts of 3 and no fanout term: waiting heads saturate at 1023 while new ones stay low, so the
# second iteration compares keys that differ only in the taken count and the priority.
def weight_spread(classes):
    return heavy_contention(classes, "weight_spread", 0x0F, seed="weight_spread_a")


# ORDER AT THE CAP
# CONFIG 0x30 weighs age and eight per destination, so heads of different classes reach one weight only at age
# 255. Each tester input queues one head of every class, in rising and then in falling class order, on its own
# output and on outputs of other inputs, and backpressure holds them until the youngest is 255 slots old. With
# only the own outputs then freed, every input must serve its heads in the order it loaded them, which is the
# order it queued them.
def capped_order(classes):
    config = 0x30
    case = Case("capped_order", classes, config)
    largest = CLASS_BOUNDS[classes][-1]
    testers = 8 if largest <= 9 else 4
    checks = []
    for order in (list(range(classes)), list(reversed(range(classes)))):
        for first in range(0, NUM_INPUTS, testers):
            group = range(first, first + testers)
            fillers = [o for o in range(16) if o not in group]
            slot = max(case.model.slot, START_SLOT)
            case.mask(slot, ALL_OUTPUTS)
            queued = defaultdict(list)
            for step, class_id in enumerate(order):
                fanouts = [f for f in class_fanouts(classes, class_id) if f <= len(fillers) + 1]
                for index in group:
                    spread = case.random.sample(fillers, case.random.choice(fanouts) - 1)
                    queued[index].append(case.arrive(slot + step, index, 1 << index | bits(spread), 0))
            release = slot + classes - 1 + 255
            case.mask(release, ALL_OUTPUTS & ~bits(group))
            case.mask(release + classes, 0)
            checks.append((release, queued))
            case.run(release + classes)
            while not case.model.idle():
                case.run(case.model.slot)
    case.finish()
    for release, queued in checks:
        for step in range(classes):
            trace = case.traces[release + step]
            for index, pointers in queued.items():
                seen = [(g[1], g[2]) for g in trace.grants if g[0] == index]
                assert seen == [(pointers[step], 1 << index)], f"capped_order: slot {trace.slot} input {index}"
    return case


# LOAD ORDER
# CONFIG 0x30 as above. Each tester input queues A and then B on its own output, so that B waits in region 0,
# and then C of class 1 on its own output and on outputs of other inputs. All three are held until C is at the
# cap, and then only the own outputs are freed. A goes first, then C, which was loaded before the refilled B
# although B was queued earlier, and B last, while C waits for its other outputs.
def load_order(classes):
    config = 0x30
    case = Case("load_order", classes, config)
    testers = range(8)
    fillers = [o for o in range(16) if o not in testers]
    slot = START_SLOT
    case.mask(slot, ALL_OUTPUTS)
    queued = {}
    for index in testers:
        spread = case.random.sample(fillers, min(class_fanouts(classes, 1)) - 1)
        first = case.arrive(slot, index, 1 << index, 0)
        refilled = case.arrive(slot + 1, index, 1 << index, 0)
        loaded = case.arrive(slot + 2, index, 1 << index | bits(spread), 0)
        queued[index] = (first, loaded, refilled)
    release = slot + 2 + 256
    case.mask(release, ALL_OUTPUTS & ~bits(testers))
    case.mask(release + 3, 0)
    case.run(release + 3)
    while not case.model.idle():
        case.run(case.model.slot)
    case.finish()
    for step in range(3):
        trace = case.traces[release + step]
        for index, pointers in queued.items():
            seen = [(g[1], g[2]) for g in trace.grants if g[0] == index]
            assert seen == [(pointers[step], 1 << index)], f"load_order: slot {trace.slot} input {index}"
    return case


# SPLIT KEYS
# CONFIG 0x03 weighs eight per slot of age and one per destination. On each output an older and a younger class 0
# head meet with weights of 257 and 9, or 16m + 17 and 16m + 9, so the older key is larger only in its upper bits
# and the younger one only in its lower bits. The pairs cross every level of the output compare trees, with the
# older head on either side.
def split_keys(classes):
    config = 0x03
    case = Case("split_keys", classes, config)
    checks = []
    for distance, shifts in ((4, (0, 4, 8, 12)), (8, (0, 8)), (1, (0, 8))):
        pairs = [(index, index + distance) for index in range(NUM_INPUTS) if (index // distance) % 2 == 0]
        for older_side in (0, 1):
            for shift in shifts:
                if case.random.random() < 0.5:
                    offset = case.random.randrange(8)
                    ages = (32 + 2 * offset, 2 * offset + 1)
                else:
                    offset = case.random.randrange(15)
                    ages = (2 * offset + 2, 2 * offset + 1)
                slot = max(case.model.slot, START_SLOT)
                release = slot + ages[0]
                outputs = [(number + shift) % 16 for number in range(len(pairs))]
                case.mask(slot, bits(outputs))
                case.mask(release, 0)
                for pair, output in zip(pairs, outputs):
                    older, younger = pair if older_side == 0 else pair[::-1]
                    first = case.arrive(release - ages[0], older, 1 << output, 0)
                    second = case.arrive(release - ages[1], younger, 1 << output, 0)
                    checks.append((release, older, first, younger, second, 1 << output))
                case.run(release + 2)
    case.finish()
    for release, older, first, younger, second, output in checks:
        assert [(g[1], g[2]) for g in case.traces[release].grants if g[0] == older] == [(first, output)]
        assert [(g[1], g[2]) for g in case.traces[release + 1].grants if g[0] == younger] == [(second, output)]
    return case


CASES = (
    fanout1_saturated,
    arrival_vs_release,
    two_records_one_slot,
    arbitrary_stamps,
    long_backpressure,
    bad_descriptors,
    fanout_split,
    priority_ties,
    class_ties,
    full_region,
    random_mix,
    heavy_contention,
    aged_contention,
    weight_spread,
    capped_order,
    load_order,
    split_keys,
)


def main():
    parser = argparse.ArgumentParser(description="Generate the directed bench cases from the reference model")
    parser.add_argument("--classes", type=int, help="NUM_CLASSES, default from rtl/mcs_pkg.sv")
    parser.add_argument("--out", type=Path, help="output folder, default tests/cases")
    arguments = parser.parse_args()

    package = package_classes()
    classes = arguments.classes or package
    default_out = ROOT / "tests" / "cases"
    out = arguments.out or default_out
    if classes not in CLASS_BOUNDS:
        raise SystemExit(f"NUM_CLASSES {classes} is outside 3 to 6")
    if classes != package and out.resolve() == default_out.resolve():
        raise SystemExit(f"tests/cases follows the package (K = {package}); give --out for K = {classes}")

    out.mkdir(parents=True, exist_ok=True)
    names = []
    for build in CASES:
        case = build(classes)
        (out / f"{case.name}.txt").write_text(case.lines())
        names.append(f"{case.name}.txt")
        grants = len(case.grants())
        print(f"{case.name}: slots {START_SLOT}-{case.end}, {grants} grants")
    (out / "list.txt").write_text("".join(name + "\n" for name in names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
