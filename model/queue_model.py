#!/usr/bin/env python3

import argparse
import random
from collections import deque

ENTRIES = 4096
WRITE_DEPTH = 16
WRITE_RESERVED = 7
COMPLETION_DEPTH = 16
COMPLETION_RESERVED = 2
WRITE_DELAY = 5
LOOKUP_DELAY = 2
OPEN_REQUESTS = 16


def run(ways, lengths, cycles, seed, hot_bank=False, completion_rate=None):
    rng = random.Random(seed)
    sets = ENTRIES // ways
    banks = 16 // ways
    valid = [0] * sets
    pointer = 0

    queues = [deque() for _ in range(ways)]
    completions = deque()
    pending_writes = {}
    lookup_bank = {}
    slot_busy = set()

    open_requests = []
    average = sum(lengths) / len(lengths)
    if completion_rate is None:
        completion_rate = 1 / average

    ready = True
    stalls = 0
    write_stalls = 0
    cause_write = False
    write_peak = 0
    completion_peak = 0
    overflows = 0
    accepted = 0

    def new_request():
        set_index = rng.randrange(sets)
        if hot_bank:
            set_index -= set_index % banks
        return {"set": set_index, "length": rng.choice(lengths), "sent": 0, "way": None}

    while len(open_requests) < OPEN_REQUESTS:
        open_requests.append(new_request())

    for n in range(cycles):

        # drains to banks the lookup leaves free
        busy_bank = lookup_bank.pop(n, None)
        for queue in queues:
            if queue and queue[0][0] < n and queue[0][1] != busy_bank:
                queue.popleft()

        # writes formed by headers five edges back
        for way, bank in pending_writes.pop(n, ()):
            queues[way].append((n, bank))
            if len(queues[way]) > WRITE_DEPTH:
                overflows += 1

        # count slot
        if n in slot_busy:
            slot_busy.discard(n)
        elif completions and completions[0] <= n - 2:
            completions.popleft()
        if rng.random() < completion_rate:
            completions.append(n)
            if len(completions) > COMPLETION_DEPTH:
                overflows += 1

        # header, hdr_valid held high
        if ready:
            accepted += 1
            request = rng.choice(open_requests)
            first = request["sent"] == 0
            last = request["sent"] == request["length"] - 1
            set_index = request["set"]
            bank = set_index % banks
            lookup_bank[n + LOOKUP_DELAY] = bank
            if first:
                slot_busy.add(n + 1)
            write_way = None
            if first and not last:
                occupied = valid[set_index]
                for step in range(ways):
                    way = (pointer + step) % ways
                    if not occupied >> way & 1:
                        valid[set_index] |= 1 << way
                        pointer = (pointer + 1) % ways
                        request["way"] = way
                        write_way = way
                        break
            elif last and request["way"] is not None:
                valid[set_index] &= ~(1 << request["way"])
                write_way = request["way"]
            if write_way is not None:
                pending_writes.setdefault(n + WRITE_DELAY, []).append((write_way, bank))
            request["sent"] += 1
            if last:
                open_requests.remove(request)
                open_requests.append(new_request())
        else:
            stalls += 1
            write_stalls += cause_write

        # hdr_ready register for the next edge
        write_level = max(len(queue) for queue in queues)
        write_peak = max(write_peak, write_level)
        completion_peak = max(completion_peak, len(completions))
        cause_write = WRITE_DEPTH - write_level < WRITE_RESERVED
        ready = not cause_write and COMPLETION_DEPTH - len(completions) >= COMPLETION_RESERVED

    return {"stall": stalls / cycles, "write_stall": write_stalls / cycles, "write_peak": write_peak, "completion_peak": completion_peak,
            "overflows": overflows, "rate": accepted / cycles}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cases = [
        ("3 packets", (3,), False, None),
        ("1 or 5 packets", (1, 5), False, None),
        ("3 packets, one bank", (3,), True, None),
        ("completion each cycle", (3,), False, 1.0),
    ]
    print(f"write queues {WRITE_DEPTH} deep with {WRITE_RESERVED} reserved, "
          f"completion queue {COMPLETION_DEPTH} deep with {COMPLETION_RESERVED} reserved, "
          f"{arguments.cycles} cycles")
    print(f"{'ways':>4}  {'traffic':<22} {'stalled':>9} {'by writes':>9} {'headers/cycle':>13} "
          f"{'write peak':>10} {'completion peak':>15} {'overflows':>9}")
    failed = False
    for ways in (8, 4):
        for name, lengths, hot_bank, completion_rate in cases:
            result = run(ways, lengths, arguments.cycles, arguments.seed, hot_bank, completion_rate)
            print(f"{ways:>4}  {name:<22} {result['stall']:>9.5f} {result['write_stall']:>9.5f} "
                  f"{result['rate']:>13.4f} "
                  f"{result['write_peak']:>10} {result['completion_peak']:>15} {result['overflows']:>9}")
            failed |= result["overflows"] > 0
    if failed:
        raise SystemExit("a queue overflowed")


if __name__ == "__main__":
    main()
