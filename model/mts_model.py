#!/usr/bin/env python3
"""Triangle-MTS reference model: the table, its insert search, aging and the engine's list cost."""

import argparse
import math
import random
import statistics

WAYS = 4
BUCKETS = 256
KEY_BITS = 60
PIPES = 4
ENTRIES = WAYS * BUCKETS

POLYNOMIALS = (0x2B, 0x1D, 0x4D, 0x63)
SEEDS = (0x00, 0xFF, 0x5A, 0xA5)

# acknowledge codes
INSERTED = 0
UPDATED = 1
REFUSED = 2
DELETED = 3
NOT_FOUND = 4
TABLE_FULL = 5
DONE = 6
BAD_COMMAND = 7

# list kinds
KIND_CHAIN = 0
KIND_UPDATE = 1
KIND_DELETE = 2
KIND_AGE = 3

# search nodes on levels 0 to 3
LEVEL_NODES = (4, 12, 24, 24)


def crc8(polynomial, seed, key):
    crc = seed
    for position in range(KEY_BITS - 1, -1, -1):
        feedback = ((crc >> 7) ^ (key >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


def bucket_hash(way, key):
    return crc8(POLYNOMIALS[way], SEEDS[way], key)


def chain_paths():
    paths = [[a] for a in range(WAYS)]
    level = list(paths)
    for _ in range(WAYS - 1):
        level = [path + [way] for path in level for way in range(WAYS) if way not in path]
        paths.extend(level)
    return paths


CHAIN_CODES = {tuple(path): code for code, path in enumerate(chain_paths())}


def plan_search_cycles(level, width):
    """Engine cycles for an insert that ends on the given level, as the plan costs it.

    One cycle hashes and reads the candidates, whole levels are then read
    width buckets a cycle, and one reread and one write-and-broadcast cycle
    follow. A level of None is a failed search, which reads everything and
    writes nothing.
    """
    if level is None:
        return 1 + math.ceil(sum(LEVEL_NODES[1:]) / width)
    reads = math.ceil(sum(LEVEL_NODES[1:level + 1]) / width)
    return 1 + reads + 2


# Cycles from the start of service to the list load, measured on the RTL by
# the engine's unit bench for zero to three moves, then a failed search (to
# its acknowledgement). Registers after each shadow read add a bubble before
# level 1 and one cycle before each level's decision.
MEASURED_CYCLES = {
    2: (3, 12, 24, 36, 37),
    3: (3, 9, 17, 25, 26),
    4: (3, 8, 14, 20, 21),
}


def search_cycles(level, width):
    """Engine cycles for an insert that ends on the given level, as the RTL measures."""
    if level is None:
        return MEASURED_CYCLES[width][4]
    return MEASURED_CYCLES[width][level]


# one-record lists (update, delete) and answers without a list
RECORD_LIST_CYCLES = 3
NO_LIST_CYCLES = 2


class Entry:
    __slots__ = ("key", "result", "static")

    def __init__(self, key, result, static):
        self.key = key
        self.result = result
        self.static = static


class Table:
    """The shadow and its four replicas' hit bits, changed one request at a time."""

    def __init__(self, polynomials=POLYNOMIALS, seeds=SEEDS):
        self.polynomials = polynomials
        self.seeds = seeds
        self.slots = [[None] * BUCKETS for _ in range(WAYS)]
        self.hits = [[[0] * BUCKETS for _ in range(WAYS)] for _ in range(PIPES)]
        self.count = 0
        self.hash_cache = {}

    def hashes(self, key):
        cached = self.hash_cache.get(key)
        if cached is None:
            cached = tuple(crc8(self.polynomials[w], self.seeds[w], key) for w in range(WAYS))
            self.hash_cache[key] = cached
        return cached

    def find(self, key):
        for way, bucket in enumerate(self.hashes(key)):
            entry = self.slots[way][bucket]
            if entry is not None and entry.key == key:
                return way, bucket
        return None

    def search(self, key):
        """Breadth-first search for a free place, in the interface's order.

        Returns (level, path) with path a list of (way, bucket) from the new
        key's candidate to the free place, or None when all 64 nodes are taken.
        """
        candidates = self.hashes(key)
        level = []
        for way in range(WAYS):
            path = [(way, candidates[way])]
            if self.slots[way][candidates[way]] is None:
                return 0, path
            level.append(path)

        for depth in range(1, WAYS):
            next_level = []
            for path in level:
                last_way, last_bucket = path[-1]
                occupant = self.slots[last_way][last_bucket]
                used = {way for way, _ in path}
                for way in range(WAYS):
                    if way in used:
                        continue
                    place = (way, self.hashes(occupant.key)[way])
                    if self.slots[way][place[1]] is None:
                        return depth, path + [place]
                    next_level.append(path + [place])
            level = next_level
        return None

    def move_chain(self, path, entry):
        """Write a chain: entry into path[0], each occupant one step along."""
        moving = entry
        moving_hits = [1] * PIPES
        for way, bucket in path:
            displaced = self.slots[way][bucket]
            displaced_hits = [self.hits[pipe][way][bucket] for pipe in range(PIPES)]
            self.slots[way][bucket] = moving
            for pipe in range(PIPES):
                self.hits[pipe][way][bucket] = moving_hits[pipe]
            moving = displaced
            moving_hits = displaced_hits
        return moving is None

    def records(self, places):
        return [(way, bucket, self.slots[way][bucket]) for way, bucket in places]

    def learn(self, key, result, static=False):
        """Returns (code, list, level); list is None when nothing is written."""
        place = self.find(key)
        if place is not None:
            way, bucket = place
            entry = self.slots[way][bucket]
            if entry.static and not static:
                return REFUSED, None, None
            entry.result = result
            entry.static = entry.static or static
            return UPDATED, {"kind": KIND_UPDATE, "records": self.records([place])}, None

        found = self.search(key)
        if found is None:
            return TABLE_FULL, None, None
        level, path = found
        self.move_chain(path, Entry(key, result, static))
        self.count += 1
        chain = CHAIN_CODES[tuple(way for way, _ in path)]
        return INSERTED, {"kind": KIND_CHAIN, "chain": chain, "records": self.records(path)}, level

    def remove(self, way, bucket):
        self.slots[way][bucket] = None
        for pipe in range(PIPES):
            self.hits[pipe][way][bucket] = 0
        self.count -= 1

    def delete(self, key):
        place = self.find(key)
        if place is None:
            return NOT_FOUND, None
        self.remove(*place)
        return DELETED, {"kind": KIND_DELETE, "records": [(place[0], place[1], None)]}

    def flush(self):
        for way in range(WAYS):
            for bucket in range(BUCKETS):
                entry = self.slots[way][bucket]
                if entry is not None and not entry.static:
                    self.remove(way, bucket)
        return DONE

    def lookup(self, pipe, key):
        place = self.find(key)
        if place is None:
            return False, 0
        way, bucket = place
        self.hits[pipe][way][bucket] = 1
        return True, self.slots[way][bucket].result

    def age(self, bucket):
        """Read and clear the bucket's hit bits, then delete unhit dynamic entries.

        Returns the status word of the age request.
        """
        hit_mask = 0
        deleted_mask = 0
        for way in range(WAYS):
            hit = 0
            for pipe in range(PIPES):
                hit |= self.hits[pipe][way][bucket]
                self.hits[pipe][way][bucket] = 0
            hit_mask |= hit << way
            entry = self.slots[way][bucket]
            if entry is not None and not entry.static and not hit:
                self.remove(way, bucket)
                deleted_mask |= 1 << way
        return bucket | hit_mask << 8 | deleted_mask << 12


def random_key(generator):
    return generator.getrandbits(KEY_BITS)


def first_failure_load(seed, polynomials=POLYNOMIALS):
    generator = random.Random(seed)
    table = Table(polynomials=polynomials)
    while True:
        key = random_key(generator)
        if table.find(key) is not None:
            continue
        code, _, _ = table.learn(key, 0)
        if code == TABLE_FULL:
            return table.count / ENTRIES


def fill(table, generator, target, keys, attempts=100000):
    """Learn random keys until the target count; a refused key is dropped."""
    for _ in range(attempts):
        if table.count >= target:
            return True
        key = random_key(generator)
        code, _, _ = table.learn(key, 0)
        if code == INSERTED:
            keys.append(key)
    return table.count >= target


def steady_workload(load, seed, requests, update_share=0.2):
    """Learns, updates and deletes that hold the table at one load.

    New-key learns and deletes alternate around the target count, and a share
    of requests are learns of keys already present. Returns the insert levels
    (None for table full) and the count of each outcome.
    """
    generator = random.Random(seed)
    table = Table()
    target = round(load * ENTRIES)
    keys = []
    if not fill(table, generator, target, keys):
        return None

    levels = []
    outcomes = {"insert": 0, "update": 0, "delete": 0, "full": 0}
    for _ in range(requests):
        if generator.random() < update_share:
            key = keys[generator.randrange(len(keys))]
            code, _, _ = table.learn(key, generator.getrandbits(16))
            assert code == UPDATED
            outcomes["update"] += 1
        elif table.count < target:
            key = random_key(generator)
            code, _, level = table.learn(key, 0)
            levels.append(level)
            if code == INSERTED:
                keys.append(key)
                outcomes["insert"] += 1
            else:
                outcomes["full"] += 1
        else:
            index = generator.randrange(len(keys))
            keys[index], keys[-1] = keys[-1], keys[index]
            code, _ = table.delete(keys.pop())
            assert code == DELETED
            outcomes["delete"] += 1
    return levels, outcomes


def learn_cycles(levels, width):
    return sum(search_cycles(level, width) for level in levels) / len(levels)


def mix_cycles(levels, outcomes, width):
    cycles = sum(search_cycles(level, width) for level in levels)
    cycles += (outcomes["update"] + outcomes["delete"]) * RECORD_LIST_CYCLES
    lists = outcomes["insert"] + outcomes["update"] + outcomes["delete"]
    return cycles / lists


def highest_holding(sweep, limit=8.0):
    """Highest load whose mean cost is within the limit, interpolated to the next step."""
    loads = sorted(sweep)
    over = [load for load in loads if sweep[load] > limit]
    if not over:
        return "%.2f or more" % loads[-1]
    first_over = over[0]
    below = [load for load in loads if load < first_over]
    if not below:
        return "below %.2f" % first_over
    low_load = below[-1]
    low, high = sweep[low_load], sweep[first_over]
    return "%.2f" % (low_load + (limit - low) / (high - low) * (first_over - low_load))


def report(seeds, requests):
    widths = (2, 3, 4)
    print("Engine cycles by insert depth, as measured on the RTL")
    print("  width  depth 0  depth 1  depth 2  depth 3  table full")
    for width in widths:
        row = [search_cycles(level, width) for level in range(WAYS)] + [search_cycles(None, width)]
        print("  %5d  %7d  %7d  %7d  %7d  %10d" % tuple([width] + row))

    loads = [first_failure_load(seed) for seed in range(seeds)]
    shared = [first_failure_load(seed, polynomials=(POLYNOMIALS[0],) * WAYS) for seed in range(seeds)]
    print()
    print("Load at the first failed insert, random keys, %d seeds" % seeds)
    print("  four polynomials      mean %.3f  stdev %.3f  min %.3f  max %.3f" % (
        statistics.mean(loads), statistics.stdev(loads), min(loads), max(loads)))
    print("  one polynomial (0x2B) mean %.3f  stdev %.3f  min %.3f  max %.3f" % (
        statistics.mean(shared), statistics.stdev(shared), min(shared), max(shared)))

    print()
    print("Steady load: 40%% new-key learns, 20%% updates, 40%% deletes, %d requests x 4 seeds" % requests)
    print("  load   share of new-key learns by depth          new-key learn cycles  cycles a list (mix)")
    print("         0      1      2      3      full          w2     w3     w4     w2     w3     w4")
    learn_sweep = {width: {} for width in widths}
    mix_sweep = {width: {} for width in widths}
    for step in range(5, 100, 5):
        load = step / 100
        levels = []
        outcomes = {"insert": 0, "update": 0, "delete": 0, "full": 0}
        for seed in range(4):
            measured = steady_workload(load, 1000 + seed, requests)
            if measured is None:
                break
            levels.extend(measured[0])
            for name in outcomes:
                outcomes[name] += measured[1][name]
        else:
            shares = [levels.count(level) / len(levels) for level in (0, 1, 2, 3, None)]
            for width in widths:
                learn_sweep[width][load] = learn_cycles(levels, width)
                mix_sweep[width][load] = mix_cycles(levels, outcomes, width)
            costs = [learn_sweep[width][load] for width in widths] + [mix_sweep[width][load] for width in widths]
            print("  %.2f   %s    %s" % (load, " ".join("%.4f" % share for share in shares),
                                        " ".join("%6.2f" % cost for cost in costs)))
            continue
        print("  %.2f   not reached by random learns" % load)

    print()
    print("Load up to which the mean stays within 8 cycles")
    for width in widths:
        print("  width %d: new-key learns only %s, mix %s" % (
            width, highest_holding(learn_sweep[width]), highest_holding(mix_sweep[width])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=200)
    parser.add_argument("--requests", type=int, default=20000)
    arguments = parser.parse_args()
    report(arguments.seeds, arguments.requests)


if __name__ == "__main__":
    main()
