#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from functools import cmp_to_key
from dataclasses import dataclass, field

# SIZES AND TABLES
NUM_INPUTS = 16
NUM_OUTPUTS = 16
SLOT_CYCLES = 12
CONFIG_DEFAULT = 0x12
DROP_LIMIT = 0xFFFF

CLASS_BOUNDS = {
    3: (1, 2, 8),
    4: (1, 2, 4, 8),
    5: (1, 2, 4, 8, 12),
    6: (1, 2, 3, 4, 8, 12),
}


def count_ones(value):
    return bin(value).count("1")


def input_priority(index, slot):
    rotated = (index - slot) % 16
    return 15 - rotated if (slot >> 4) & 1 else rotated


# Nomination order inside an input: the larger rank, then the head loaded first.
def ahead(state, a, b):
    if a[:2] != b[:2]:
        return -1 if a[:2] > b[:2] else 1
    return -1 if state.heads[a[2]].load_order < state.heads[b[2]].load_order else 1


def fanout_class(classes, fanout):
    return sum(1 for bound in CLASS_BOUNDS[classes] if bound <= fanout) - 1


def make_descriptor(pointer, destination, stamp=0, length=0, parity_error=False):
    word = (pointer & 0xFFFF) | (destination & 0xFFFF) << 16 | (stamp & 0xFFFF) << 32 | (length & 0xFF) << 48
    parity = count_ones(word) & 1
    if parity_error:
        parity ^= 1
    return word | parity << 63


class CaseError(Exception):
    pass


# STATE
@dataclass
class Head:
    pointer: int = 0
    residue: int = 0
    stamp: int = 0
    class_id: int = 0
    served: int = 0
    valid: bool = False
    load_order: int = 0     # twice the cycle of the loading edge, plus one for a direct load

    def record(self):
        word0 = self.pointer << 16 | self.residue
        word1 = int(self.valid) << 24 | self.class_id << 21 | self.served << 16 | self.stamp
        return word0, word1


@dataclass
class Entry:
    pointer: int
    destination: int
    stamp: int


@dataclass
class Held:
    pointer: int
    destination: int
    class_id: int
    held_from: int      # absolute cycle, 12 * slot + phase


@dataclass
class InputState:
    heads: list
    regions: list
    hold: Held = None
    busy_until: int = -1    # last cycle with the capture or hold register full
    parity_drops: int = 0
    empty_drops: int = 0
    loaded: set = field(default_factory=set)


@dataclass
class Nomination:
    input: int
    class_id: int
    key: int
    request: int
    weight: int
    class_tie: bool
    iteration: int


@dataclass
class SlotTrace:
    slot: int
    backpressure: int
    grants: list = field(default_factory=list)          # (input, pointer, served, last)
    second_iteration: list = field(default_factory=list)
    priority_ties: list = field(default_factory=list)   # (iteration, output, inputs)
    class_ties: list = field(default_factory=list)      # (iteration, input, class)
    refills: list = field(default_factory=list)
    direct_loads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    full_waits: list = field(default_factory=list)
    drops: list = field(default_factory=list)


# SCHEDULER
class Scheduler:
    def __init__(self, classes=4, config=CONFIG_DEFAULT):
        if classes not in CLASS_BOUNDS:
            raise ValueError(f"NUM_CLASSES {classes} is outside 3 to 6")
        self.classes = classes
        self.depth = 128 // classes
        self.config = config
        self.slot = 0
        self.backpressure = 0
        self.offers = {}
        self.observers = []     # called with (slot, iteration, nominees, blocked) before each iteration
        self.inputs = [
            InputState(heads=[Head() for _ in range(classes)], regions=[deque() for _ in range(classes)])
            for _ in range(NUM_INPUTS)
        ]

    def class_of(self, destination):
        return fanout_class(self.classes, count_ones(destination))

    def weight(self, head, length):
        age = min((self.slot - head.stamp) & 0xFFFF, 255)
        length = min(length, 63)
        age_shift = self.config & 3
        length_shift = (self.config >> 2) & 3
        fanout_shift = (self.config >> 4) & 3
        total = (age << age_shift) + (length << length_shift) + (count_ones(head.residue) << fanout_shift)
        return 1023 if age == 255 else min(total, 1023)

    def awake(self, index):
        state = self.inputs[index]
        return any(head.valid for head in state.heads) or any(state.regions)

    def idle(self):
        return all(
            state.hold is None and not any(state.regions) and not any(head.valid for head in state.heads)
            for state in self.inputs
        )

    def record(self, index, class_id):
        return self.inputs[index].heads[class_id].record()

    # CASE RULES
    # An offer must transfer in its own phase: one per input and slot, capture and hold registers empty at the
    # start of the slot, and phases above 5 only to an awake input, because waking takes two more cycles.
    def offer_problem(self, index, phase):
        state = self.inputs[index]
        if not 0 <= phase < SLOT_CYCLES:
            return f"phase {phase} out of range"
        if index in self.offers:
            return "second offer in one slot"
        if state.hold is not None or state.busy_until >= self.slot * SLOT_CYCLES:
            return "capture or hold register still full"
        if phase > 5 and not self.awake(index):
            return f"late phase {phase} offered to a sleeping input"
        return None

    def can_offer(self, index, phase):
        return self.offer_problem(index, phase) is None

    def offer(self, index, word, phase):
        problem = self.offer_problem(index, phase)
        if problem:
            raise CaseError(f"slot {self.slot} input {index}: {problem}")
        self.offers[index] = (word, phase)

    def set_backpressure(self, mask):
        self.backpressure = mask & 0xFFFF

    # ONE SLOT
    def step(self):
        slot = self.slot
        base = slot * SLOT_CYCLES
        backpressure = self.backpressure
        trace = SlotTrace(slot, backpressure)

        # INGRESS CHECK
        for index, (word, phase) in sorted(self.offers.items()):
            state = self.inputs[index]
            destination = (word >> 16) & 0xFFFF
            if count_ones(word) & 1:
                state.parity_drops = min(state.parity_drops + 1, DROP_LIMIT)
                state.busy_until = base + phase + 1
                trace.drops.append((index, "parity"))
            elif destination == 0:
                state.empty_drops = min(state.empty_drops + 1, DROP_LIMIT)
                state.busy_until = base + phase + 1
                trace.drops.append((index, "empty"))
            else:
                state.hold = Held(word & 0xFFFF, destination, self.class_of(destination), base + phase + 2)
        self.offers = {}

        # WEIGHTS
        priority = [input_priority(index, slot) for index in range(NUM_INPUTS)]
        weights = [
            [self.weight(head, len(state.regions[class_id])) if head.valid else 0
             for class_id, head in enumerate(state.heads)]
            for state in self.inputs
        ]

        def nominate(index, free, iteration):
            state = self.inputs[index]
            ranked = []
            for class_id, head in enumerate(state.heads):
                if not head.valid or not head.residue & ~free & 0xFFFF:
                    continue
                if iteration == 1:
                    upper = 0xF
                else:
                    upper = 15 - count_ones(head.residue & free)
                ranked.append((upper, weights[index][class_id], class_id))
            if not ranked:
                return None
            ranked.sort(key=cmp_to_key(lambda a, b: ahead(state, a, b)))
            upper, weight, class_id = ranked[0]
            tie = len(ranked) > 1 and ranked[1][:2] == (upper, weight)
            key = upper << 14 | weight << 4 | priority[index]
            request = state.heads[class_id].residue & ~free & 0xFFFF
            return Nomination(index, class_id, key, request, weight, tie, iteration)

        def arbitrate(nominees, blocked, iteration):
            for observe in self.observers:
                observe(slot, iteration, nominees, blocked)
            granted = {}
            for output in range(NUM_OUTPUTS):
                if (blocked >> output) & 1:
                    continue
                rivals = sorted(((n.key, n.input) for n in nominees if (n.request >> output) & 1), reverse=True)
                if not rivals:
                    continue
                winner = rivals[0][1]
                granted[winner] = granted.get(winner, 0) | 1 << output
                tied = [i for key, i in rivals if key >> 4 == rivals[0][0] >> 4]
                if len(tied) > 1:
                    trace.priority_ties.append((iteration, output, tied))
            return granted

        # FIRST ITERATION
        first = [n for n in (nominate(i, backpressure, 1) for i in range(NUM_INPUTS)) if n]
        grant1 = arbitrate(first, backpressure, 1)
        taken = backpressure
        for served in grant1.values():
            taken |= served

        # SECOND ITERATION
        losers = [i for i in range(NUM_INPUTS) if i not in grant1]
        second = [n for n in (nominate(i, taken, 2) for i in losers) if n]
        grant2 = arbitrate(second, taken, 2)
        trace.second_iteration = sorted(grant2)

        winners = {n.input: (n, grant1[n.input]) for n in first if n.input in grant1}
        winners.update({n.input: (n, grant2[n.input]) for n in second if n.input in grant2})
        for nominee, _ in winners.values():
            if nominee.class_tie:
                trace.class_ties.append((nominee.iteration, nominee.input, nominee.class_id))

        # GRANT UPDATE
        released = {}
        for index in sorted(winners):
            nominee, served = winners[index]
            head = self.inputs[index].heads[nominee.class_id]
            head.residue &= ~served
            head.served += count_ones(served)
            last = head.residue == 0
            trace.grants.append((index, head.pointer, served, int(last)))
            if last:
                head.valid = False
                released[index] = nominee.class_id

        # LOAD WINDOW
        for index, state in enumerate(self.inputs):
            window_phase = 10 if index % 2 == 0 else 11
            refilled = None
            if index in released and state.regions[released[index]]:
                refilled = released[index]
                entry = state.regions[refilled].popleft()
                state.heads[refilled] = Head(entry.pointer, entry.destination, entry.stamp, refilled, 0, True,
                                             2 * (base + window_phase))
                state.loaded.add(refilled)
                trace.refills.append((index, refilled))

            held = state.hold
            if held is None or held.held_from > base + 11:
                continue
            class_id = held.class_id
            region = state.regions[class_id]
            if not state.heads[class_id].valid and refilled != class_id:
                phase = max(held.held_from - base, 9)
                state.heads[class_id] = Head(held.pointer, held.destination, slot & 0xFFFF, class_id, 0, True,
                                             2 * (base + phase) + 1)
                state.loaded.add(class_id)
                state.hold = None
                state.busy_until = base + phase
                trace.direct_loads.append((index, class_id, phase))
            elif held.held_from <= base + window_phase and len(region) < self.depth:
                region.append(Entry(held.pointer, held.destination, slot & 0xFFFF))
                state.hold = None
                state.busy_until = base + window_phase
                trace.writes.append((index, class_id))
            elif held.held_from <= base + window_phase:
                trace.full_waits.append((index, class_id))

        self.slot += 1
        return trace


# SELF-TEST
def run_slots(model, offers, masks, last_slot):
    traces = {}
    while model.slot <= last_slot:
        if model.slot in masks:
            model.set_backpressure(masks[model.slot])
        for index, word, phase in offers.get(model.slot, []):
            model.offer(index, word, phase)
        trace = model.step()
        traces[trace.slot] = trace
    return traces


def expect(name, seen, wanted):
    if seen != wanted:
        raise AssertionError(f"{name}: model gives {seen}, expected {wanted}")
    print(f"self-test {name}: ok")


def self_test():
    # Priority tie. Both heads have age 1 and fanout 1, so weight 4 + 2 = 6. In slot 3 input 2 has P 15 and
    # input 9 has P 6; in slot 19 (bit 4 set) input 2 has P 0 and input 9 has P 9.
    model = Scheduler(4)
    offers = {
        2: [(2, make_descriptor(0x22, 1 << 3), 0), (9, make_descriptor(0x99, 1 << 3), 4)],
        18: [(2, make_descriptor(0x23, 1 << 3), 1), (9, make_descriptor(0x9A, 1 << 3), 0)],
    }
    traces = run_slots(model, offers, {}, 20)
    expect("priority slot 3", traces[3].grants, [(2, 0x22, 0x8, 1)])
    expect("priority slot 4", traces[4].grants, [(9, 0x99, 0x8, 1)])
    expect("priority slot 19", traces[19].grants, [(9, 0x9A, 0x8, 1)])
    expect("priority slot 20", traces[20].grants, [(2, 0x23, 0x8, 1)])

    # Second iteration. Outputs 0 and 1 are backpressured in slots 30 and 31. In slot 32 input 0 (age 3,
    # weight 16) takes both from input 1's class 1 head (age 2, weight 12). Input 1 then nominates its
    # class 0 head (t = 0, weight 6) and wins output 5.
    model = Scheduler(4)
    offers = {
        29: [(0, make_descriptor(0x100, 0x0003), 0)],
        30: [(1, make_descriptor(0x110, 0x0003), 0)],
        31: [(1, make_descriptor(0x111, 0x0020), 2)],
    }
    traces = run_slots(model, offers, {30: 0x0003, 32: 0}, 33)
    expect("second iteration slot 31", traces[31].grants, [])
    expect("second iteration slot 32", traces[32].grants, [(0, 0x100, 0x3, 1), (1, 0x111, 0x20, 1)])
    expect("second iteration winners", traces[32].second_iteration, [1])
    expect("second iteration slot 33", traces[33].grants, [(1, 0x110, 0x3, 1)])

    # Fanout split. Input 5's head for output 1 waits behind backpressure to age 4 (weight 18) and beats
    # input 4's fresh head for outputs 0 to 2 (age 1, weight 4 + 6 = 10), which keeps residue 0x2.
    model = Scheduler(4)
    offers = {
        47: [(5, make_descriptor(0x500, 0x0002), 0)],
        50: [(4, make_descriptor(0x400, 0x0007), 5)],
    }
    traces = run_slots(model, offers, {48: 0x0002, 51: 0}, 51)
    expect("split slot 51", traces[51].grants, [(4, 0x400, 0x5, 0), (5, 0x500, 0x2, 1)])
    expect("split record", model.record(4, 1), (0x400 << 16 | 0x2, 1 << 24 | 1 << 21 | 2 << 16 | 50))
    traces = run_slots(model, {}, {}, 52)
    expect("split slot 52", traces[52].grants, [(4, 0x400, 0x2, 1)])
    # Cap. With CONFIG 0x0c a head of age 255 would weigh 255 + 8 + 2 = 265 by the sum, but it takes the cap
    # and beats a head of its input that weighs 1 + 336 + 8 = 345 by its region length.
    model = Scheduler(3, config=0x0C)
    model.slot = 300
    state = model.inputs[7]
    state.heads[1] = Head(0x701, 0x0003, 45, 1, 0, True)
    state.heads[2] = Head(0x702, 0xFF00, 299, 2, 0, True)
    expect("cap weight", model.weight(state.heads[1], 1), 1023)
    expect("length weight", model.weight(state.heads[2], 42), 345)
    state.heads[1].load_order = 2
    state.heads[2].load_order = 1
    ranked = sorted([(15, 264, 1), (15, 264, 2)], key=cmp_to_key(lambda a, b: ahead(state, a, b)))
    expect("equal weights, head loaded first", ranked[0][2], 2)
    state.heads[1].load_order = 3
    state.heads[2].load_order = 4
    ranked = sorted([(15, 264, 1), (15, 264, 2)], key=cmp_to_key(lambda a, b: ahead(state, a, b)))
    expect("equal weights, head loaded first, smaller class", ranked[0][2], 1)
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Slot-level model of the multicast cell scheduler")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed slots")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
