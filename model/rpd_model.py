from collections import deque

HASH_MASKS = (
    0x9585321a748d78f4722edf05,
    0x5e1b2949936be3fbf332aafc,
    0xbc07653b8473f0a9ab821d08,
    0x9e1a0e6bcb975b32e0b8f904,
    0xa2f1f00e6f8b49f63d72e2e5,
    0x4f839995eb2c1e603489de5c,
    0x7a01e2d22c9cdae082055b55,
    0x567699f9427b24a37ef69a2a,
    0xe889eeef4bd4bd9e9115b365,
    0x39ce3f8cebb1e14346b4b241,
)

ENTRIES = 4096
WORKERS = 1024
KEY_MASK = (1 << 96) - 1
COUNT_MAX = 255
COMPLETION_DEPTH = 8
DECISION_DELAY = 7
RELEASES = ("1.3", "1.4")

HIT = 0
NEW = 1
UNPINNED = 2
ORPHAN = 3
STATUS_NAMES = ("hit", "new", "unpinned", "orphan")

STATISTICS = (
    "HEADERS",
    "HITS",
    "ALLOCATIONS",
    "RELEASES",
    "UNPINNED",
    "ORPHANS",
    "AGED",
    "COMPLETIONS",
    "DISCARDED",
    "SATURATIONS",
    "STALLS",
)


def set_bits(ways):
    return (ENTRIES // ways).bit_length() - 1


def hash_set(key, ways=8):
    index = 0
    for j in range(set_bits(ways)):
        index |= (bin(key & HASH_MASKS[j]).count("1") & 1) << j
    return index


def bank_of(set_index, ways=8):
    return set_index & (16 // ways - 1)


def header_word(key, first, last, group, tag, reserved=0):
    return ((reserved & 0xFFFFF) << 108 | (tag & 0xF) << 104 | (group & 0x3F) << 98
            | int(last) << 97 | int(first) << 96 | (key & KEY_MASK))


def completion_word(worker, number):
    return (number & 0x3F) << 10 | (worker & 0x3FF)


def decode_header(data):
    return {
        "key": data & KEY_MASK,
        "first": (data >> 96) & 1,
        "last": (data >> 97) & 1,
        "group": (data >> 98) & 0x3F,
        "tag": (data >> 104) & 0xF,
    }


def decode_decision(data):
    return {
        "worker": data & 0x3FF,
        "destination": (data >> 10) & 0xFFFF,
        "tag": (data >> 26) & 0xF,
        "status": (data >> 30) & 0x3,
    }


class Entry:
    __slots__ = ("key", "worker", "valid", "time")

    def __init__(self, key, worker, time):
        self.key = key
        self.worker = worker
        self.valid = True
        self.time = time

    def word(self):
        return (self.time << 107 | int(self.valid) << 106 | self.worker << 96 | self.key)


# One call of edge() per core_clk edge, starting at an edge where table and counts are empty,
# after software has written the map rows and set CONTROL.enable. The map macro holds unknown
# contents after power-up, so the rows are always given.
class RpdModel:

    def __init__(self, ways, map_rows, release="1.3"):
        if ways not in (4, 8):
            raise ValueError("ways must be 4 or 8")
        if len(map_rows) != 64:
            raise ValueError("the map has 64 rows")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}")
        self.release = release
        self.disabled_offer = False
        self.ways = ways
        self.sets = ENTRIES // ways
        self.table = [[None] * ways for _ in range(self.sets)]
        self.pointer = 0
        self.map_rows = list(map_rows)
        self.counts = [0] * WORKERS
        self.slot_updates = {}
        self.completions = deque()
        self.decisions = {}
        self.slot_owner = None
        self.time = 0
        self.edge_number = 0
        self.statistics = dict.fromkeys(STATISTICS, 0)
        self.completion_peak = 0
        self.headers = []

    # counts

    def apply(self, update, counts=None):
        counts = self.counts if counts is None else counts
        worker, delta = update
        value = counts[worker] + delta
        saturated = value > COUNT_MAX or value < 0
        counts[worker] = min(max(value, 0), COUNT_MAX)
        return saturated

    def least_loaded(self, group):
        base = group * 16
        row = self.counts[base:base + 16]
        return base + row.index(min(row))

    def serve_slot(self, slot):
        update = None
        if self.slot_owner is not None:
            choice = self.slot_owner[0]
            if choice is not None:
                update = (choice, 1)
        elif self.completions and self.completions[0][0] <= slot - 2:
            _, worker, number = self.completions.popleft()
            update = (worker, -number)
        self.slot_owner = None
        if update is not None:
            self.slot_updates[slot] = update

    # table

    def lookup(self, key, set_index):
        for way, entry in enumerate(self.table[set_index]):
            if entry is not None and entry.valid and entry.key == key:
                return way
        return None

    def free_way(self, set_index):
        ways = self.table[set_index]
        for step in range(self.ways):
            way = (self.pointer + step) % self.ways
            if ways[way] is None or not ways[way].valid:
                return way
        return None

    def decide(self, header):
        key = header["key"]
        group = header["group"]
        set_index = hash_set(key, self.ways)
        way = self.lookup(key, set_index)
        write = None
        choice = None
        if way is not None:
            status = HIT
            entry = self.table[set_index][way]
            worker = entry.worker
            if header["last"]:
                entry.valid = False
                write = ("release", way, set_index)
                self.statistics["RELEASES"] += 1
            self.statistics["HITS"] += 1
        elif header["first"]:
            worker = self.least_loaded(group)
            choice = worker
            status = NEW
            if not header["last"]:
                way = self.free_way(set_index)
                if way is None:
                    status = UNPINNED
                    self.statistics["UNPINNED"] += 1
                else:
                    self.table[set_index][way] = Entry(key, worker, self.time)
                    self.pointer = (self.pointer + 1) % self.ways
                    write = ("allocation", way, set_index)
                    self.statistics["ALLOCATIONS"] += 1
        else:
            status = ORPHAN
            worker = group << 4 | (key & 0xF)
            self.statistics["ORPHANS"] += 1
        if header["first"]:
            self.slot_owner = (choice,)
        destination = (self.map_rows[worker >> 4] >> (16 * (worker & 15))) & 0xFFFF
        data = status << 30 | header["tag"] << 26 | destination << 10 | worker
        return data, status, worker, set_index, write

    # one edge

    def edge(self, hdr_valid=0, hdr_data=0, cpl_valid=0, cpl_data=0):
        n = self.edge_number

        if n - 1 in self.slot_updates:
            if self.apply(self.slot_updates.pop(n - 1)):
                self.statistics["SATURATIONS"] += 1

        self.serve_slot(n)

        if cpl_valid:
            self.completions.append((n, cpl_data & 0x3FF, (cpl_data >> 10) & 0x3F))
            self.statistics["COMPLETIONS"] += 1
            if len(self.completions) > COMPLETION_DEPTH:
                raise OverflowError(f"completion queue overflow at edge {n}: the stream needs a stall")
            self.completion_peak = max(self.completion_peak, len(self.completions))

        if hdr_valid:
            header = decode_header(hdr_data)
            self.statistics["HEADERS"] += 1
            data, status, worker, set_index, write = self.decide(header)
            self.decisions[n + DECISION_DELAY] = data
            self.headers.append({"edge": n, "header": header, "status": status, "worker": worker,
                                 "set": set_index, "write": write, "decision": data})

        self.edge_number = n + 1
        data = self.decisions.pop(n, None)
        if data is None:
            return 0, 0
        return 1, data

    # flow control

    # An offer refused at edge n, out of core reset. enable is CONTROL.enable where hdr_ready was
    # decided, at edge n - 1, and other tells whether another cause (the initialization, a queue at
    # its high-water mark, the map slot) held there. From release 1.4 an offer refused while enable
    # is 0 is not counted, whatever else held, and sets STATUS[2] instead.
    def refuse(self, enable, other):
        if enable and not other:
            raise ValueError("hdr_ready is low with no cause")
        if self.release != "1.3" and not enable:
            self.disabled_offer = True
        else:
            self.statistics["STALLS"] += 1

    # a core reset keeps the map and clears everything else, STATUS[2] included
    def core_reset(self):
        self.__init__(self.ways, self.map_rows, self.release)

    def status_word(self):
        return self.ways << 8 | int(self.disabled_offer) << 2 | 1 << 1

    # indirect views

    def table_word(self, index):
        way, set_index = divmod(index, self.sets)
        entry = self.table[set_index][way]
        return 0 if entry is None else entry.word()

    def settled_counts(self):
        counts = list(self.counts)
        saturations = self.statistics["SATURATIONS"]
        for slot in sorted(self.slot_updates):
            saturations += self.apply(self.slot_updates[slot], counts)
        return counts, saturations
