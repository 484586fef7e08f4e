#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpd_model import (COMPLETION_DEPTH, KEY_MASK, RpdModel, bank_of, completion_word,
                       hash_set, header_word, set_bits)

SEED = 20250207
WRITE_QUEUE_LIMIT = 6
COMPLETION_LIMIT = 3
SATURATION_GROUP = 63
MIX_GROUPS = (40, 41, 42, 43)


class Keys:
    def __init__(self, rng, ways):
        self.rng = rng
        self.ways = ways
        self.used = set()
        self.basis = {}
        while len(self.basis) < set_bits(ways):
            key = rng.getrandbits(96)
            value = hash_set(key, ways)
            for bit in sorted(self.basis, reverse=True):
                if value >> bit & 1:
                    value ^= self.basis[bit][0]
                    key ^= self.basis[bit][1]
            if value:
                self.basis[value.bit_length() - 1] = (value, key)

    def fresh(self, set_index=None):
        while True:
            key = self.rng.getrandbits(96)
            if set_index is not None:
                value = hash_set(key, self.ways) ^ set_index
                for bit in sorted(self.basis, reverse=True):
                    if value >> bit & 1:
                        value ^= self.basis[bit][0]
                        key ^= self.basis[bit][1]
                assert hash_set(key, self.ways) == set_index
            if key not in self.used:
                self.used.add(key)
                return key

    def set_of(self, key):
        return hash_set(key, self.ways)


class Stream:
    def __init__(self, ways, rng, map_rows):
        self.ways = ways
        self.rng = rng
        self.model = RpdModel(ways, map_rows)
        self.stimulus = []
        self.expected = []
        self.marks = []

    @property
    def edge(self):
        return len(self.stimulus)

    def mark(self, name):
        self.marks.append((self.edge, name))

    def junk(self, bits):
        return self.rng.getrandbits(bits) if self.rng.random() < 0.25 else 0

    def step(self, header=None, completion=None):
        hdr_valid = int(header is not None)
        hdr_data = header if hdr_valid else self.junk(128)
        cpl_valid = int(completion is not None)
        cpl_data = completion if cpl_valid else self.junk(16)
        dec_valid, dec_data = self.model.edge(hdr_valid, hdr_data, cpl_valid, cpl_data)
        self.stimulus.append((hdr_valid, hdr_data, cpl_valid, cpl_data))
        self.expected.append((dec_valid, dec_data))
        return self.model.headers[-1] if hdr_valid else None

    def idle(self, count=1):
        for _ in range(count):
            self.step()

    def header(self, key, first, last, group):
        return header_word(key, first, last, group, self.rng.getrandbits(4), self.rng.getrandbits(20))

    def send(self, key, first, last, group, completion=None):
        return self.step(self.header(key, first, last, group), completion)


def fill_set(stream, keys, set_index, count, groups):
    filled = []
    for i in range(count):
        key = keys.fresh(set_index)
        record = stream.send(key, 1, 0, groups[i % len(groups)])
        assert record["status"] == 1, "fill must allocate"
        filled.append((key, groups[i % len(groups)]))
    return filled


def empty_set(stream, filled):
    for key, group in filled:
        stream.send(key, 0, 1, group)
        stream.idle()


def directed(stream, keys):
    rng = stream.rng

    stream.mark("two-packet request back to back")
    key = keys.fresh()
    stream.send(key, 1, 0, 1)
    stream.send(key, 0, 1, 1)
    stream.idle(8)

    stream.mark("three-packet request back to back")
    key = keys.fresh()
    stream.send(key, 1, 0, 1)
    stream.send(key, 0, 0, 1)
    stream.send(key, 0, 1, 1)
    stream.idle(8)

    stream.mark("later packets two behind the first")
    key = keys.fresh()
    stream.send(key, 1, 0, 2)
    stream.idle()
    stream.send(key, 0, 0, 2)
    stream.idle()
    stream.send(key, 0, 1, 2)
    stream.idle(8)

    stream.mark("release two behind the first")
    key = keys.fresh()
    stream.send(key, 1, 0, 2)
    stream.idle()
    stream.send(key, 0, 1, 2)
    stream.send(key, 0, 0, 2)
    stream.idle(8)

    stream.mark("packets behind a release with both writes queued")
    key = keys.fresh()
    stream.send(key, 1, 0, 2)
    stream.send(key, 0, 1, 2)
    for _ in range(4):
        stream.send(key, 0, 0, 2)
    stream.idle(8)

    stream.mark("single-packet request on the key of a live request")
    key = keys.fresh()
    stream.send(key, 1, 0, 22)
    stream.send(key, 1, 1, 22)
    stream.send(key, 0, 1, 22)
    stream.idle(8)

    stream.mark("first packet one behind a last packet of the same key")
    key = keys.fresh()
    stream.send(key, 1, 0, 3)
    stream.idle(10)
    stream.send(key, 0, 1, 3)
    stream.send(key, 1, 0, 3)
    stream.send(key, 0, 0, 3)
    stream.idle(2)
    stream.send(key, 0, 1, 3)
    stream.send(key, 1, 1, 3)
    stream.send(key, 0, 0, 3)
    stream.idle(8)

    stream.mark("first packet two behind a last packet of the same key")
    key = keys.fresh()
    stream.send(key, 1, 0, 3)
    stream.idle(10)
    stream.send(key, 0, 1, 3)
    stream.idle()
    stream.send(key, 1, 0, 3)
    stream.idle(3)
    stream.send(key, 0, 1, 3)
    stream.idle(8)

    stream.mark("two first misses of the same key")
    key = keys.fresh()
    stream.send(key, 1, 0, 4)
    stream.send(key, 1, 0, 4)
    stream.send(key, 0, 1, 4)
    stream.send(key, 0, 0, 4)
    stream.idle(8)
    key = keys.fresh()
    stream.send(key, 1, 0, 4)
    stream.idle()
    stream.send(key, 1, 0, 4)
    stream.idle()
    stream.send(key, 0, 1, 4)
    stream.idle(8)

    stream.mark("one free way, two first misses of different keys")
    set_index = rng.randrange(stream.model.sets)
    filled = fill_set(stream, keys, set_index, 7, (5, 6, 7))
    stream.idle(8)
    for distance in range(1, 8):
        first_key = keys.fresh(set_index)
        second_key = keys.fresh(set_index)
        stream.send(first_key, 1, 0, 5)
        stream.idle(distance - 1)
        stream.send(second_key, 1, 0, 6)
        stream.send(first_key, 0, 0, 5)
        stream.send(second_key, 0, 0, 6)
        stream.idle(2)
        stream.send(second_key, 0, 1, 6)
        stream.send(first_key, 0, 1, 5)
        stream.idle(8)

    stream.mark("full set, release then allocation one behind")
    key = keys.fresh(set_index)
    stream.send(key, 1, 0, 7)
    stream.idle(8)
    full_key = keys.fresh(set_index)
    stream.send(full_key, 1, 0, 8)
    stream.send(full_key, 0, 0, 8)
    stream.send(full_key, 0, 1, 8)
    stream.idle(4)
    released_key, released_group = filled[2]
    stream.send(released_key, 0, 1, released_group)
    stream.send(full_key, 1, 0, 8)
    stream.send(released_key, 1, 0, released_group)
    stream.send(full_key, 0, 1, 8)
    stream.idle(8)
    released_key, released_group = filled[4]
    stream.send(released_key, 0, 1, released_group)
    stream.send(released_key, 1, 0, released_group)
    stream.send(released_key, 0, 0, released_group)
    stream.send(released_key, 0, 1, released_group)
    stream.send(released_key, 0, 0, released_group)
    stream.idle(8)
    filled = [entry for entry in filled if entry[0] != released_key] + [(key, 7)]
    empty_set(stream, filled)
    stream.idle(8)

    stream.mark("orphans")
    key = keys.fresh()
    stream.send(key, 0, 0, 9)
    stream.send(key, 0, 1, 9)
    stream.idle()
    stream.send(key, 0, 0, 9)
    stream.idle(8)

    stream.mark("hit from another group")
    key = keys.fresh()
    stream.send(key, 1, 0, 10)
    stream.idle(3)
    stream.send(key, 0, 0, 11)
    stream.send(key, 0, 0, 12)
    stream.send(key, 1, 0, 13)
    stream.idle()
    stream.send(key, 0, 1, 14)
    stream.send(key, 0, 0, 14)
    stream.idle(8)

    stream.mark("single-packet requests")
    key = keys.fresh()
    stream.send(key, 1, 1, 15)
    stream.send(key, 1, 1, 15)
    stream.send(key, 0, 0, 15)
    stream.send(key, 1, 0, 15)
    stream.idle(3)
    stream.send(key, 1, 1, 15)
    stream.send(key, 0, 1, 15)
    stream.idle(8)

    stream.mark("adjacent first misses of one group")
    group = 16
    for _ in range(6):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(4)
    allocated = []
    for _ in range(4):
        key = keys.fresh()
        allocated.append(key)
        stream.send(key, 1, 0, group)
    stream.idle()
    for key in allocated:
        stream.send(key, 0, 1, group)
    stream.idle(8)
    for _ in range(5):
        stream.send(keys.fresh(), 1, 1, group)
        stream.idle()
    stream.idle(8)

    stream.mark("completions beside choices")
    group = 17
    base = group * 16
    for _ in range(16):
        stream.send(keys.fresh(), 1, 1, group)
        stream.idle()
    stream.idle(4)
    stream.step(completion=completion_word(base + 5, 1))
    stream.idle()
    for _ in range(4):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(6)

    stream.step(completion=completion_word(base + 7, 2))
    for _ in range(3):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle()
    for _ in range(4):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(6)

    stream.mark("first packet that hits keeps its slot")
    group = 21
    base = group * 16
    for _ in range(16):
        stream.send(keys.fresh(), 1, 1, group)
        stream.idle()
    hit_key = keys.fresh()
    stream.send(hit_key, 1, 0, group)
    stream.idle(6)
    stream.step(completion=completion_word(base + 12, 1))
    stream.send(hit_key, 1, 0, group)
    stream.send(hit_key, 1, 0, group)
    stream.idle()
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(hit_key, 0, 1, group)
    stream.idle(8)

    stream.mark("completion and choice for one worker")
    group = 18
    base = group * 16
    for _ in range(32):
        stream.send(keys.fresh(), 1, 1, group)
        stream.idle()
    stream.step(completion=completion_word(base + 15, 2))
    stream.idle(6)
    stream.step(completion=completion_word(base + 15, 1))
    stream.idle()
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(keys.fresh(), 1, 1, group)
    stream.idle(4)
    stream.send(keys.fresh(), 1, 1, group)
    stream.idle(8)

    stream.mark("saturation at 0")
    group = 19
    base = group * 16
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(keys.fresh(), 1, 1, group)
    stream.idle(4)
    stream.step(completion=completion_word(base, 63))
    stream.step(completion=completion_word(base + 1, 0))
    stream.step(completion=completion_word(base + 2, 1))
    stream.idle(2)
    for _ in range(4):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(8)

    stream.mark("queued completions behind first packets")
    group = 20
    base = group * 16
    for worker in range(2):
        stream.send(keys.fresh(), 1, 1, group, completion_word(base + 10 + worker, 1))
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(keys.fresh(), 1, 0, group)
    stream.send(keys.fresh(), 0, 0, group, completion_word(base + 3, 1))
    stream.idle(2)
    for _ in range(3):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(8)


def mix(stream, keys, edges):
    rng = stream.rng
    model = stream.model
    active = []
    released = []
    hot_sets = [rng.randrange(model.sets) for _ in range(4)]
    end = stream.edge + edges
    lengths = (1, 2, 3, 3, 4, 5)

    while stream.edge < end:
        header = None
        if rng.random() < 0.72:
            roll = rng.random()
            if active and (len(active) >= 6 or roll < 0.62):
                request = rng.choice(active)
                position = request["sent"]
                last = position == request["length"] - 1
                group = request["group"]
                if rng.random() < 0.02:
                    group = rng.randrange(64)
                if position == 0 and request["skip_first"]:
                    position = 1
                    request["sent"] = 1
                    last = request["length"] == 2
                header = (request["key"], int(position == 0), int(last), group)
                request["sent"] = position + 1
                if last or request["sent"] >= request["length"]:
                    active.remove(request)
                    released.append(request["key"])
            else:
                choice = rng.random()
                if released and choice < 0.08:
                    key = released.pop(rng.randrange(len(released)))
                elif choice < 0.22:
                    key = keys.fresh(rng.choice(hot_sets))
                else:
                    key = keys.fresh()
                length = rng.choice(lengths)
                request = {"key": key, "length": length, "sent": 0,
                           "group": rng.choice(MIX_GROUPS),
                           "skip_first": length > 2 and rng.random() < 0.03}
                if rng.random() < 0.03 and length > 1:
                    twin = dict(request, length=1)
                    twin["sent"] = 0
                    active.append(twin)
                active.append(request)
                continue

        completion = None
        if rng.random() < 0.27 and len(model.completions) < COMPLETION_LIMIT - 1:
            busy = [w for g in MIX_GROUPS for w in range(g * 16, g * 16 + 16) if model.counts[w] > 0]
            if busy:
                worker = rng.choice(busy)
                number = 1
                roll = rng.random()
                if roll < 0.1:
                    number = rng.randrange(2, 4)
                elif roll < 0.12:
                    number = rng.randrange(20, 64)
                elif roll < 0.13:
                    number = 0
                completion = completion_word(worker, number)

        if header is None:
            stream.step(completion=completion)
        else:
            stream.send(*header, completion=completion)

    for request in active:
        while request["sent"] < request["length"]:
            position = request["sent"]
            stream.send(request["key"], int(position == 0), int(position == request["length"] - 1),
                        request["group"])
            request["sent"] += 1
            stream.idle()


def saturation(stream, keys):
    group = SATURATION_GROUP
    base = group * 16
    stream.mark("saturation at 255")
    for _ in range(16 * 255 + 40):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(6)
    for worker in (3, 7, 12):
        stream.step(completion=completion_word(base + worker, 2))
        stream.idle()
    stream.idle(2)
    for _ in range(8):
        stream.send(keys.fresh(), 1, 1, group)
    stream.idle(4)
    for _ in range(4):
        stream.send(keys.fresh(), 1, 1, group)
        stream.idle()
    stream.step(completion=completion_word(base, 63))
    stream.idle(2)
    stream.send(keys.fresh(), 1, 1, group)
    stream.send(keys.fresh(), 1, 1, group)


# pessimistic occupancy: a write enters at E4, leaves no sooner than E7, and drains only
# in a cycle in which no lookup of the three edges before uses its bank
def write_queue_peak(stream):
    ways = stream.ways
    busy = {}
    for record in stream.model.headers:
        for offset in (1, 2, 3):
            busy.setdefault(record["edge"] + offset, set()).add(bank_of(record["set"], ways))
    queues = [[] for _ in range(ways)]
    for record in stream.model.headers:
        if record["write"] is not None:
            _, way, set_index = record["write"]
            queues[way].append((record["edge"] + 4, record["edge"] + 7, bank_of(set_index, ways)))
    peak = 0
    for queue in queues:
        drained = []
        free_from = 0
        for enter, earliest, bank in queue:
            edge = max(earliest, free_from)
            while bank in busy.get(edge, ()):
                edge += 1
            drained.append((enter, edge))
            free_from = edge + 1
        events = sorted([(enter, 1) for enter, _ in drained] + [(leave, -1) for _, leave in drained])
        level = 0
        for _, change in events:
            level += change
            peak = max(peak, level)
    return peak


def write_files(stream, map_rows, directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "vectors_stim.hex"), "w") as out:
        for hdr_valid, hdr_data, cpl_valid, cpl_data in stream.stimulus:
            word = hdr_valid << 148 | hdr_data << 20 | cpl_valid << 16 | cpl_data
            out.write(f"{word:038x}\n")
    with open(os.path.join(directory, "vectors_expect.hex"), "w") as out:
        for dec_valid, dec_data in stream.expected:
            out.write(f"{dec_valid << 32 | dec_data:09x}\n")
    with open(os.path.join(directory, "vectors_map.hex"), "w") as out:
        for row in map_rows:
            out.write(f"{row:064x}\n")


def make_map(rng):
    return [rng.getrandbits(256) for _ in range(64)]


def build(ways=8, seed=SEED, mix_edges=2300):
    rng = random.Random(seed)
    map_rows = make_map(rng)
    keys = Keys(rng, ways)
    stream = Stream(ways, rng, map_rows)
    stream.step(completion=completion_word(rng.randrange(1024), 1))
    stream.idle()
    directed(stream, keys)
    stream.idle(8)
    stream.mark("mixed traffic")
    mix(stream, keys, mix_edges)
    stream.idle(8)
    saturation(stream, keys)
    stream.mark("tail")
    stream.idle(12)
    return stream, map_rows


def summary(stream):
    model = stream.model
    statuses = [0, 0, 0, 0]
    for record in model.headers:
        statuses[record["status"]] += 1
    counts, saturations = model.settled_counts()
    lines = [f"edges {stream.edge}, headers {len(model.headers)}",
             "status hit {} new {} unpinned {} orphan {}".format(*statuses),
             f"completion queue peak {model.completion_peak} of {COMPLETION_DEPTH}",
             f"write queue peak (pessimistic) {write_queue_peak(stream)}"]
    statistics = dict(model.statistics, SATURATIONS=saturations)
    lines.append(" ".join(f"{name}={value}" for name, value in statistics.items()))
    return lines, statistics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ways", type=int, default=8, choices=(4, 8))
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--marks", action="store_true", help="list the edge of each directed part")
    arguments = parser.parse_args()

    stream, map_rows = build(arguments.ways, arguments.seed)
    lines, _ = summary(stream)
    if stream.model.completion_peak > COMPLETION_LIMIT:
        sys.exit(f"completion queue reached {stream.model.completion_peak}, above {COMPLETION_LIMIT}")
    peak = write_queue_peak(stream)
    if peak > WRITE_QUEUE_LIMIT:
        sys.exit(f"write queue estimate reached {peak}, above {WRITE_QUEUE_LIMIT}")
    write_files(stream, map_rows, arguments.out)
    for line in lines:
        print(line)
    if arguments.marks:
        for edge, name in stream.marks:
            print(f"{edge:6d}  {name}")


if __name__ == "__main__":
    main()
