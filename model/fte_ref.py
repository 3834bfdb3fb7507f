#!/usr/bin/env python3
"""Leros-FTE reference model: one slice at transaction level and the top's slice selection."""

import argparse
import random
from collections import deque

WAYS = 4
SETS = 256
SLICES = 8
GEN_BITS = 4
GENS = 1 << GEN_BITS

# result codes
CREATED = 0
UPDATED = 1
REFUSED_SET_FULL = 2
REFUSED_QUOTA = 3

# eviction reasons
TIMEOUT = 0
QUOTA = 1
FULL_LIMIT = 2

ICMP_TYPE = 11
ICMP_CODE = 1

TICK_PERIOD_MIN = 16


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def decode_descriptor(word):
    return {
        "key": field(word, 0, 64),
        "source": field(word, 64, 32),
        "first": field(word, 96, 1),
        "last": field(word, 97, 1),
        "length": field(word, 98, 14),
        "handle": field(word, 112, 16),
    }


def encode_descriptor(key, source, first=0, last=0, length=0, handle=0):
    return (key | source << 64 | first << 96 | last << 97 | length << 98 | handle << 112)


def slice_of(source):
    return (source & 7) ^ ((source >> 29) & 7)


def source_slot(source):
    return (source >> 3) & 0xFF


def set_index(way, key):
    return (key & 0xFF) ^ ((key >> (8 * (way + 1))) & 0xFF)


def common_set_index(way, key):
    return key & 0xFF


def tag_bits(wheel_slots):
    tick_bits = (4 * wheel_slots - 1).bit_length()
    return 64 - 1 - GEN_BITS - tick_bits - 2 - 8


def tag(key, width):
    return (key >> 8) & ((1 << width) - 1)


def clamp_limit(value):
    value &= 0x7FF
    return min(max(value, 1), 1024)


def clamp_tick_period(value):
    return max(value & 0xFFFFFFFF, TICK_PERIOD_MIN)


class Train:
    __slots__ = ("index", "gen", "key", "slot", "first", "last", "arrival", "serial")

    def __init__(self, index, gen, key, slot, first, last, arrival, serial):
        self.index = index
        self.gen = gen
        self.key = key
        self.slot = slot
        self.first = first
        self.last = last
        self.arrival = arrival
        self.serial = serial


class Slice:
    """One slice. Every call takes effect at once, in call order."""

    def __init__(self, slice_id=0, wheel_slots=32, quota=32, full_limit=512, indexing=set_index,
                 tag_width=None):
        self.slice_id = slice_id
        self.wheel_slots = wheel_slots
        self.tag_width = tag_width or tag_bits(wheel_slots)
        self.tick_mod = 4 * wheel_slots
        self.quota = clamp_limit(quota)
        self.full_limit = clamp_limit(full_limit)
        self.indexing = indexing
        self.trains = {}
        self.gens = [0] * (WAYS * SETS)
        self.lists = {}
        self.wheel = [deque() for _ in range(wheel_slots)]
        self.live = 0
        self.due = 0
        self.held_tick = False
        self.serial = 0
        self.notices = []
        self.icmp = []

    # tables

    def candidates(self, key):
        return [way << 8 | self.indexing(way, key) for way in range(WAYS)]

    def count(self, slot):
        return len(self.lists.get(slot, ()))

    def age(self, train):
        return (self.live - train.arrival) % self.tick_mod

    def oldest(self):
        heads = [slot[0] for slot in self.wheel if slot]
        if not heads:
            return None
        return max(heads, key=lambda t: (self.age(t), -t.serial))

    # removal and its notice

    def remove(self, train, reason):
        assert self.lists[train.slot][0] is train, "removal of a train that is not its slot's head"
        self.lists[train.slot].popleft()
        self.wheel[train.arrival % self.wheel_slots].remove(train)
        del self.trains[train.index]
        g = GEN_BITS
        notice = (train.index | self.slice_id << 10 | train.gen << 13 | reason << 13 + g
                  | train.first << 15 + g | train.last << 16 + g | train.slot << 17 + g
                  | train.arrival << 25 + g)
        self.notices.append(notice)
        if reason == TIMEOUT and train.first:
            self.icmp.append(ICMP_TYPE | ICMP_CODE << 8 | train.index << 16 | self.slice_id << 26
                             | train.gen << 29 | train.slot << 29 + GEN_BITS
                             | train.arrival << 37 + GEN_BITS
                             | tag(train.key, self.tag_width) << 48)
        return notice

    # insert, in the order of the interface's insert outcome

    def insert(self, word):
        d = decode_descriptor(word)
        key = d["key"]
        slot = source_slot(d["source"])
        positions = self.candidates(key)

        for index in positions:
            train = self.trains.get(index)
            if train is not None and tag(train.key, self.tag_width) == tag(key, self.tag_width):
                train.first |= d["first"]
                train.last |= d["last"]
                return self.result(d["handle"], UPDATED, train)

        free = [index for index in positions if index not in self.trains]
        if not free:
            return self.result(d["handle"], REFUSED_SET_FULL)

        # the position is chosen before the eviction, whose position is not yet free
        index = min(free)
        if self.count(slot) >= self.quota:
            self.remove(self.lists[slot][0], QUOTA)
            if self.count(slot) >= self.quota:
                return self.result(d["handle"], REFUSED_QUOTA)
        elif len(self.trains) >= self.full_limit:
            if self.count(slot):
                self.remove(self.lists[slot][0], FULL_LIMIT)
            else:
                self.remove(self.oldest(), FULL_LIMIT)

        self.gens[index] = (self.gens[index] + 1) % GENS
        self.serial += 1
        train = Train(index, self.gens[index], key, slot, d["first"], d["last"], self.live,
                      self.serial)
        self.trains[index] = train
        self.lists.setdefault(slot, deque()).append(train)
        self.wheel[self.live % self.wheel_slots].append(train)
        return self.result(d["handle"], CREATED, train)

    def result(self, handle, code, train=None):
        word = handle | self.slice_id << 26 | code << 29 + GEN_BITS
        if train is not None:
            word |= (train.index << 16 | train.gen << 29 | train.first << 32 + GEN_BITS
                     | train.last << 33 + GEN_BITS)
        return word

    # timer wheel

    def tick(self):
        if self.due < self.wheel_slots:
            self.live = (self.live + 1) % self.tick_mod
            self.due += 1
        else:
            # a full lap behind: hold one tick back, drop the rest
            self.held_tick = True

    def sweep_slot(self):
        """Finish the oldest due slot; returns False when nothing is due."""
        if self.due == 0:
            return False
        slot = self.wheel[(self.live - self.due) % self.wheel_slots]
        while slot and self.age(slot[0]) > self.wheel_slots:
            self.remove(slot[0], TIMEOUT)
        self.due -= 1
        if self.held_tick:
            self.held_tick = False
            self.tick()
        return True

    def sweep(self):
        while self.sweep_slot():
            pass


class Top:
    """Eight slices behind the dispatcher's slice selection."""

    def __init__(self, **settings):
        self.slices = [Slice(slice_id=i, **settings) for i in range(SLICES)]

    def insert(self, word):
        return self.slices[slice_of(decode_descriptor(word)["source"])].insert(word)

    def tick(self, sweep=True):
        for s in self.slices:
            s.tick()
            if sweep:
                s.sweep()


# refusal rate against occupancy

def refusal_rate(occupancy, indexing, seed=1, warmup=None, attempts=40000):
    """Full-set refusals per create attempt with the slice held at one occupancy.

    Trains leave oldest first, as the timeout takes them, and every attempt uses a new random
    key. No limit applies, so every refusal is a full set."""
    rng = random.Random(seed)
    taken = set()
    order = deque()
    refused = 0
    tried = 0
    warmup = 4 * occupancy if warmup is None else warmup
    for step in range(warmup + attempts):
        key = rng.getrandbits(64)
        positions = [way << 8 | indexing(way, key) for way in range(WAYS)]
        free = [p for p in positions if p not in taken]
        if step >= warmup:
            tried += 1
            refused += not free
        if free:
            index = min(free)
            taken.add(index)
            order.append(index)
            if len(order) > occupancy:
                taken.discard(order.popleft())
    return refused / tried


def filled_refusal_rate(occupancy, indexing, seed=1, fills=20, probes=4000):
    """The same after filling an empty slice to the occupancy, with no train leaving."""
    rng = random.Random(seed)
    refused = 0
    for _ in range(fills):
        taken = set()
        while len(taken) < occupancy:
            key = rng.getrandbits(64)
            free = [p for p in (way << 8 | indexing(way, key) for way in range(WAYS)) if p not in taken]
            if free:
                taken.add(min(free))
        for _ in range(probes):
            key = rng.getrandbits(64)
            refused += all((way << 8 | indexing(way, key)) in taken for way in range(WAYS))
    return refused / (fills * probes)


OCCUPANCIES = (256, 512, 640, 768, 900, 1000)


def print_refusal():
    print("Full-set refusals per create attempt (Monte Carlo, seed 1)")
    print("held: trains leave oldest first, 40,000 attempts after 4 x occupancy creates")
    print("filled: 20 fills of an empty slice, 4,000 new keys probed after each")
    print()
    print(f"{'':>14} {'held':>19} {'filled':>19}")
    print(f"{'trains':>7} {'fill':>6} {'skewed':>9} {'common':>9} {'skewed':>9} {'common':>9}")
    for n in OCCUPANCIES:
        print(f"{n:>7} {n / (WAYS * SETS):>6.1%} {refusal_rate(n, set_index):>9.2%} "
              f"{refusal_rate(n, common_set_index):>9.2%} "
              f"{filled_refusal_rate(n, set_index):>9.2%} "
              f"{filled_refusal_rate(n, common_set_index):>9.2%}")


# false merges of the tag

DESCRIPTORS_PER_SECOND = 1.1e9
CREATE_SHARE = 1 / 3


def false_merge_rate(valid_candidates, wheel_slots=32):
    """False merges per second per engine. A valid train at a candidate position already shares
    the set index, so it matches a new key when its tag does."""
    return DESCRIPTORS_PER_SECOND * CREATE_SHARE * valid_candidates / 2.0 ** tag_bits(wheel_slots)


def false_merge_check(seed=1, width=6, trains=600, probes=200000):
    """Probe a slice with a 6-bit tag with new keys: the share that joins a train must be the
    mean number of valid candidate positions times 2**-6."""
    rng = random.Random(seed)
    s = Slice(quota=1024, full_limit=1024, tag_width=width)
    while len(s.trains) < trains:
        s.insert(encode_descriptor(rng.getrandbits(64), rng.getrandbits(32)))
    merges = 0
    valid = 0
    for _ in range(probes):
        key = rng.getrandbits(64)
        present = [s.trains[p] for p in s.candidates(key) if p in s.trains]
        valid += len(present)
        merges += any(tag(t.key, width) == tag(key, width) for t in present)
    return merges / probes, valid / probes / 2.0 ** width


def print_false_merge():
    print("False merges per engine at 1.1e9 descriptors/s, a third of them creates")
    print()
    print(f"{'slots':>5} {'tag':>4} {'valid':>6} {'per second':>11} {'mean interval':>14} {'per day':>8}")
    for slots in (32, 64, 96):
        for valid in (4.0, 2.5, 1.0):
            rate = false_merge_rate(valid, slots)
            print(f"{slots:>5} {tag_bits(slots):>4} {valid:>6.1f} {rate:>11.2e} "
                  f"{1 / rate / 3600:>12.1f} h {rate * 86400:>8.1f}")
    measured, expected = false_merge_check()
    print()
    print("Check: a slice with a 6-bit tag, 600 trains, 200,000 new keys (seed 1)")
    print(f"  joined a train {measured:.4f}, valid candidates x 2**-6 {expected:.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--refusal", action="store_true", help="refusal rate against occupancy")
    parser.add_argument("--false-merge", action="store_true", help="false-merge rate of the tag")
    args = parser.parse_args()
    if not (args.refusal or args.false_merge):
        parser.error("give --refusal or --false-merge")
    if args.refusal:
        print_refusal()
    if args.false_merge:
        print_false_merge()


if __name__ == "__main__":
    main()
