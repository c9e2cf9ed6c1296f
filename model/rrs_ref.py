#!/usr/bin/env python3
# =============================================================================
# rrs_ref.py        Reference model of hash, tracker and RIT
# =============================================================================

import argparse
import random
import statistics

RIT_KEY_A = 0x9E3779B97F4A7C15
RIT_KEY_B = 0xC2B2AE3D27D4EB4F
RIT_SETS = 512
RIT_WAYS = 8
TRACKER_SETS = 1024
TRACKER_WAYS = 8
ROWS = 1 << 17
BANKS = 32


# -----------------------------------------------------------------------------
# Keyed hash
# -----------------------------------------------------------------------------

def rotl11(value, amount):
    return ((value << amount) | (value >> (11 - amount))) & 0x7FF


def round_function(half, round_key):
    t = half ^ round_key
    return t ^ (rotl11(t, 1) & rotl11(t, 2)) ^ rotl11(t, 5)


def round_keys(key):
    return [(key >> (11 * i)) & 0x7FF for i in range(3)]


def hash22(key, bank, row):
    x = (bank << 17) | row
    left, right = x >> 11, x & 0x7FF
    for round_key in round_keys(key):
        left, right = right, left ^ round_function(right, round_key)
    return (left << 11) | right


def hash22_inverse(key, y):
    left, right = y >> 11, y & 0x7FF
    for round_key in reversed(round_keys(key)):
        left, right = right ^ round_function(left, round_key), left
    x = (left << 11) | right
    return x >> 17, x & (ROWS - 1)


def tracker_index(key, bank, row):
    y = hash22(key, bank, row)
    return y & 0x3FF, y >> 10


def rit_index(key, bank, row):
    y = hash22(key, bank, row)
    return y & 0x1FF, y >> 9


# -----------------------------------------------------------------------------
# Activation tracker
# -----------------------------------------------------------------------------

class Tracker:
    def __init__(self, key, threshold, queue_depth=4):
        self.key = key
        self.threshold = threshold
        self.queue_depth = queue_depth
        self.epoch = 0
        self.sets = [[[0, 0, 0] for _ in range(TRACKER_WAYS)] for _ in range(TRACKER_SETS)]
        self.queue = []

    def live(self, way):
        return way[2] != 0 and way[0] == self.epoch

    def count(self, way):
        return way[2] if self.live(way) else 0

    def activate(self, bank, row):
        index, tag = tracker_index(self.key, bank, row)
        ways = self.sets[index]

        hit = [w for w in range(TRACKER_WAYS) if self.live(ways[w]) and ways[w][1] == tag]
        if hit:
            target = hit[0]
            new_count = ways[target][2] + 1
        else:
            target = min(range(TRACKER_WAYS), key=lambda w: (self.count(ways[w]), w))
            new_count = self.count(ways[target]) + 1
        ways[target] = [self.epoch, tag, new_count]

        if new_count < self.threshold:
            return False
        if (bank, row) in self.queue:
            ways[target][2] = self.lowest_other(ways, target)
            return False
        if len(self.queue) >= self.queue_depth:
            ways[target][2] = self.threshold
            return False
        self.queue.append((bank, row))
        ways[target][2] = self.lowest_other(ways, target)
        return True

    def lowest_other(self, ways, target):
        return min(self.count(ways[w]) for w in range(TRACKER_WAYS) if w != target)

    def pop(self):
        return self.queue.pop(0) if self.queue else None

    def flip(self, key):
        self.key = key
        self.epoch ^= 1

    def sweep(self):
        for ways in self.sets:
            for way in ways:
                if way[0] != self.epoch:
                    way[2] = 0


# -----------------------------------------------------------------------------
# Row indirection table
# -----------------------------------------------------------------------------

class RowIndirectionTable:
    """Two candidate sets per row: table 0 by hash A, table 1 by hash B."""

    def __init__(self):
        self.tables = [[dict() for _ in range(RIT_SETS)] for _ in range(2)]
        self.location = {}
        self.moves = 0

    def candidates(self, bank, row):
        return [(t, rit_index(k, bank, row)) for t, k in enumerate((RIT_KEY_A, RIT_KEY_B))]

    def free(self, table, index):
        return RIT_WAYS - len(self.tables[table][index])

    def lookup(self, bank, row):
        return self.location.get((bank, row), (None, None))[1]

    def place_pair(self, first, second):
        # least loaded candidate first, hash A on a tie; a shared set needs two ways
        options = []
        for ta, (ia, _) in self.candidates(*first):
            for tp, (ip, _) in self.candidates(*second):
                need_a = 2 if (ta, ia) == (tp, ip) else 1
                if self.free(ta, ia) >= need_a and self.free(tp, ip) >= 1:
                    load = min(self.free(ta, ia), self.free(tp, ip))
                    options.append((-load, ta, tp, (ta, ia), (tp, ip)))
        if not options:
            return None
        options.sort()
        return options[0][3], options[0][4]

    def reserve(self, first, second):
        places = self.place_pair(first, second)
        if places:
            return places
        blocked = [(t, i) for t, (i, _) in self.candidates(*first) + self.candidates(*second)]
        for table, index in blocked:
            for key in list(self.tables[table][index]):
                other = 1 - table
                other_index = self.candidates(*key)[other][1][0]
                if self.free(other, other_index) == 0:
                    continue
                self.shift(key, (table, index), (other, other_index))
                places = self.place_pair(first, second)
                if places:
                    self.moves += 1
                    return places
                self.shift(key, (other, other_index), (table, index))
        return None

    def shift(self, key, source, target):
        partner = self.tables[source[0]][source[1]].pop(key)
        self.tables[target[0]][target[1]][key] = partner
        self.location[key] = (target, partner)

    def commit(self, first, second, places):
        for key, partner, (table, index) in ((first, second[1], places[0]),
                                             (second, first[1], places[1])):
            assert self.free(table, index) > 0
            self.tables[table][index][key] = partner
            self.location[key] = ((table, index), partner)

    def remove(self, key):
        (table, index), _ = self.location.pop(key)
        del self.tables[table][index][key]

    def entries(self):
        return len(self.location)


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def fill(seed):
    generator = random.Random(seed)
    rit = RowIndirectionTable()
    swaps = 0
    while True:
        bank = generator.randrange(BANKS)
        aggressor = generator.randrange(ROWS)
        partner = generator.randrange(ROWS)
        if partner == aggressor:
            continue
        if rit.lookup(bank, aggressor) is not None or rit.lookup(bank, partner) is not None:
            continue
        first, second = (bank, aggressor), (bank, partner)
        places = rit.reserve(first, second)
        if places is None:
            return swaps, rit.moves
        rit.commit(first, second, places)
        swaps += 1


def command_fill(arguments):
    results = [fill(seed) for seed in range(arguments.seeds)]
    swaps = sorted(r[0] for r in results)
    moves = sorted(r[1] for r in results)
    print(f"seeds                  {arguments.seeds}")
    print(f"swaps per epoch min    {swaps[0]}")
    print(f"swaps per epoch median {statistics.median(swaps):.0f}")
    print(f"swaps per epoch max    {swaps[-1]}")
    print(f"target                 4096")
    print(f"load at first deferral {100.0 * swaps[0] / 4096:.1f} % (minimum)")
    print(f"resident moves median  {statistics.median(moves):.0f}")


def command_vectors(arguments):
    key = int(arguments.key, 0)
    print("bank row     trk_set trk_tag rit_a_macro rit_a_addr rit_a_tag rit_b_macro rit_b_addr rit_b_tag")
    for item in arguments.rows:
        bank, row = (int(v, 0) for v in item.split(":"))
        trk_set, trk_tag = tracker_index(key, bank, row)
        a_set, a_tag = rit_index(RIT_KEY_A, bank, row)
        b_set, b_tag = rit_index(RIT_KEY_B, bank, row)
        assert hash22_inverse(RIT_KEY_A, (a_tag << 9) | a_set) == (bank, row)
        print(f"{bank:4d} {row:6d}  {trk_set:03x}     {trk_tag:03x}     "
              f"{a_set >> 8:d}           {a_set & 0xFF:02x}         {a_tag:04x}      "
              f"{2 + (b_set >> 8):d}           {b_set & 0xFF:02x}         {b_tag:04x}")


def command_selftest(arguments):
    generator = random.Random(1)
    for _ in range(10000):
        key = generator.getrandbits(64)
        bank, row = generator.randrange(BANKS), generator.randrange(ROWS)
        assert hash22_inverse(key, hash22(key, bank, row)) == (bank, row)

    tracker = Tracker(key=0x1234, threshold=4, queue_depth=1)
    pushes = [tracker.activate(3, 100) for _ in range(4)]
    assert pushes == [False, False, False, True]
    assert [tracker.activate(3, 200) for _ in range(4)][-1] is False
    index, _ = tracker_index(0x1234, 3, 200)
    assert max(way[2] for way in tracker.sets[index]) == 4
    print("selftest passed")


def main():
    parser = argparse.ArgumentParser(description="Sparrow-RRS reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    fill_parser = commands.add_parser("fill", help="RIT swaps until the first deferral")
    fill_parser.add_argument("--seeds", type=int, default=50)
    fill_parser.set_defaults(run=command_fill)

    vector_parser = commands.add_parser("vectors", help="hash vectors for the testbench")
    vector_parser.add_argument("--key", default="0", help="tracker epoch key")
    vector_parser.add_argument("rows", nargs="+", help="bank:row pairs")
    vector_parser.set_defaults(run=command_vectors)

    selftest_parser = commands.add_parser("selftest", help="inverse hash and tracker rules")
    selftest_parser.set_defaults(run=command_selftest)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
