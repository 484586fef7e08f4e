#!/usr/bin/env python3

import argparse
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpd_model import (DECISION_DELAY, HIT, NEW, ORPHAN, RELEASES, UNPINNED, RpdModel, decode_decision,
                       decode_header, hash_set)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = ("vectors_stim.hex", "vectors_expect.hex", "vectors_map.hex")


class VectorError(Exception):
    pass


def read_words(path, digits, spare_masks):
    words = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise VectorError(f"{os.path.basename(path)} line {number}: not {digits} hex digits")
            word = int(text, 16)
            if any(word & mask for mask in spare_masks):
                raise VectorError(f"{os.path.basename(path)} line {number}: spare bits set")
            words.append(word)
    return words


def load(directory):
    stimulus = read_words(os.path.join(directory, FILES[0]), 38, (0x7 << 149, 0x7 << 17))
    expected = read_words(os.path.join(directory, FILES[1]), 9, (0x7 << 33,))
    map_rows = read_words(os.path.join(directory, FILES[2]), 64, ())
    if len(map_rows) != 64:
        raise VectorError(f"map has {len(map_rows)} rows, not 64")
    if len(stimulus) != len(expected):
        raise VectorError(f"{len(stimulus)} stimulus words against {len(expected)} expected words")
    return stimulus, expected, map_rows


def split(word):
    return (word >> 148 & 1, word >> 20 & ((1 << 128) - 1), word >> 16 & 1, word & 0xFFFF)


def check_model(stimulus, expected, map_rows, ways):
    model = RpdModel(ways, map_rows)
    errors = []
    for edge, (word, want) in enumerate(zip(stimulus, expected)):
        dec_valid, dec_data = model.edge(*split(word))
        if (dec_valid << 32 | dec_data) != want:
            errors.append(f"edge {edge}: model gives {dec_valid << 32 | dec_data:09x}, file has {want:09x}")
    return errors


def check_rules(stimulus, expected, map_rows, ways):
    errors = []
    pinned = {}
    occupancy = {}
    for edge, want in enumerate(expected):
        source = edge - DECISION_DELAY
        header_valid = source >= 0 and split(stimulus[source])[0]
        if want >> 32 != header_valid:
            errors.append(f"edge {edge}: dec_valid {want >> 32}, header valid {header_valid} at edge {source}")
            continue
        if not header_valid:
            if want:
                errors.append(f"edge {edge}: data without dec_valid")
            continue
        header = decode_header(split(stimulus[source])[1])
        decision = decode_decision(want & 0xFFFFFFFF)
        key = header["key"]
        group = header["group"]
        set_index = hash_set(key, ways)
        worker = decision["worker"]
        status = decision["status"]
        if decision["tag"] != header["tag"]:
            errors.append(f"edge {edge}: tag {decision['tag']} for header tag {header['tag']}")
        destination = map_rows[worker >> 4] >> (16 * (worker & 15)) & 0xFFFF
        if decision["destination"] != destination:
            errors.append(f"edge {edge}: destination {decision['destination']:04x}, map gives {destination:04x}")
        if key in pinned:
            if status != HIT or worker != pinned[key]:
                errors.append(f"edge {edge}: key pinned to {pinned[key]}, decision status {status} worker {worker}")
            if header["last"]:
                del pinned[key]
                occupancy[set_index] -= 1
        elif header["first"]:
            full = occupancy.get(set_index, 0) >= ways
            allowed = UNPINNED if full and not header["last"] else NEW
            if status != allowed or worker >> 4 != group:
                errors.append(f"edge {edge}: first miss gives status {status} worker {worker}")
            if status == NEW and not header["last"]:
                pinned[key] = worker
                occupancy[set_index] = occupancy.get(set_index, 0) + 1
        elif status != ORPHAN or worker != (group << 4 | (key & 0xF)):
            errors.append(f"edge {edge}: later miss gives status {status} worker {worker}")
    return errors


def check_counts(stimulus, expected):
    errors = []
    counts = [0] * 1024
    updates = {}
    waiting = []
    for slot in range(len(stimulus) + 2):
        if slot - 2 in updates:
            worker, delta = updates.pop(slot - 2)
            counts[worker] = min(255, max(0, counts[worker] + delta))

        owner = slot - 1 if 0 <= slot - 1 < len(stimulus) else None
        header_valid, header_data, _, _ = split(stimulus[owner]) if owner is not None else (0, 0, 0, 0)
        header = decode_header(header_data)
        if header_valid and header["first"]:
            if owner + DECISION_DELAY >= len(expected):
                errors.append(f"edge {owner}: decision falls after the last expected word")
                continue
            decision = decode_decision(expected[owner + DECISION_DELAY] & 0xFFFFFFFF)
            if decision["status"] in (NEW, UNPINNED):
                row = counts[header["group"] * 16:header["group"] * 16 + 16]
                chosen = header["group"] * 16 + row.index(min(row))
                if decision["worker"] != chosen:
                    errors.append(f"edge {owner}: worker {decision['worker']} chosen, least loaded is {chosen}")
                updates[slot] = (decision["worker"], 1)
        elif waiting and waiting[0][0] <= slot - 2:
            _, worker, number = waiting.pop(0)
            updates[slot] = (worker, -number)

        if slot < len(stimulus):
            _, _, cpl_valid, cpl_data = split(stimulus[slot])
            if cpl_valid:
                waiting.append((slot, cpl_data & 0x3FF, cpl_data >> 10))
    return errors


# refused offers of the Interface chapter, section Flow control, each as CONTROL.enable and whether
# another cause held where hdr_ready was decided, or a core reset; then STALLS and STATUS[2] after
# them under each release's rule
CORE_RESET = None
OFFERS = (
    ("initialization after power-up with enable 0", [(0, 1)] * 4, {"1.3": (4, 0), "1.4": (0, 1)}),
    ("initialization after a core reset alone with enable 1", [(1, 1)] * 4, {"1.3": (4, 0), "1.4": (4, 0)}),
    ("enable 0 alone", [(0, 0)] * 5, {"1.3": (5, 0), "1.4": (0, 1)}),
    ("map slot with enable 0", [(0, 0), (0, 1), (0, 0)], {"1.3": (3, 0), "1.4": (0, 1)}),
    ("map slot with enable 1", [(1, 1)], {"1.3": (1, 0), "1.4": (1, 0)}),
    ("queue at its high-water mark with enable 1", [(1, 1)] * 3, {"1.3": (3, 0), "1.4": (3, 0)}),
    ("enable cleared, then a core reset", [(1, 1), (0, 0), (0, 0), CORE_RESET], {"1.3": (0, 0), "1.4": (0, 0)}),
    ("a core reset, then its initialization with enable 0", [(0, 0), CORE_RESET, (0, 1), (0, 1)],
     {"1.3": (2, 0), "1.4": (0, 1)}),
)


def check_offers(release, rule):
    errors = []
    for name, events, expected in OFFERS:
        model = RpdModel(8, [0] * 64, release)
        for event in events:
            if event is CORE_RESET:
                model.core_reset()
            else:
                model.refuse(*event)
        found = (model.statistics["STALLS"], model.status_word() >> 2 & 1)
        if found != expected[rule]:
            errors.append(f"offers, {name}: the release {release} model gives STALLS {found[0]} and STATUS[2] "
                          f"{found[1]}, the release {rule} rule {expected[rule][0]} and {expected[rule][1]}")
    return errors


def check(directory, ways):
    try:
        stimulus, expected, map_rows = load(directory)
    except (OSError, VectorError) as error:
        return [str(error)]
    return (check_rules(stimulus, expected, map_rows, ways) + check_counts(stimulus, expected)
            + check_model(stimulus, expected, map_rows, ways)
            + [error for release in RELEASES for error in check_offers(release, release)])


def corrupt(source, target, name, change):
    shutil.copytree(source, target)
    path = os.path.join(target, name)
    with open(path) as lines:
        words = lines.read().splitlines()
    change(words)
    with open(path, "w") as out:
        out.write("\n".join(words) + "\n")


def first_decision(words):
    return next(i for i, word in enumerate(words) if int(word, 16) >> 32)


def flip_worker(words):
    i = first_decision(words)
    words[i] = f"{int(words[i], 16) ^ 1:09x}"


def move_decision(words):
    i = first_decision(words)
    words[i], words[i + 1] = words[i + 1], words[i]


def bad_digit(words):
    words[5] = "g" + words[5][1:]


def flip_map(words):
    pattern = int("0001" * 16, 16)
    for i, word in enumerate(words):
        words[i] = f"{int(word, 16) ^ pattern:064x}"


def self_test(directory, ways):
    cases = [("clean files", None, None, True),
             ("worker bit flipped", FILES[1], flip_worker, False),
             ("decision one edge late", FILES[1], move_decision, False),
             ("non-hex digit", FILES[1], bad_digit, False),
             ("map fields changed", FILES[2], flip_map, False)]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for index, (name, file_name, change, clean) in enumerate(cases):
            target = os.path.join(scratch, str(index))
            if change is None:
                shutil.copytree(directory, target)
            else:
                corrupt(directory, target, file_name, change)
            errors = check(target, ways)
            if (not errors) == clean:
                passed += 1
                print(f"ok    {name}: {'accepted' if clean else errors[0]}")
            else:
                failed += 1
                print(f"FAIL  {name}: {'rejected' if clean else 'accepted'}")
                for error in errors[:5]:
                    print(f"      {error}")
    errors = check_offers("1.3", "1.4")
    if errors:
        passed += 1
        print(f"ok    release 1.3 offers under the 1.4 rule: {errors[0]}")
    else:
        failed += 1
        print("FAIL  release 1.3 offers under the 1.4 rule: accepted")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--ways", type=int, default=8, choices=(4, 8))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        sys.exit(0 if self_test(arguments.cases, arguments.ways) else 1)
    errors = check(arguments.cases, arguments.ways)
    for error in errors[:20]:
        print(error)
    if errors:
        sys.exit(f"{len(errors)} errors in the vectors")
    print("vectors agree with the model and the table rules")


if __name__ == "__main__":
    main()
