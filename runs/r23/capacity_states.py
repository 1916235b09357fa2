#!/usr/bin/env python3
"""Writes a variant of the capacity run into a copy of the repository: its
four fill sections become strided ids at one add every four cycles, random
ids at one every four, and twice the ids 0x25A5A5A5A ^ k << 30 at one add
every GAP + 1 cycles, each of those after PADDING and PADDING + 13 adds of
slice 2, which move the way-choice LFSR to another starting state."""

import os
import random
import sys

root, padding, gap = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
sys.path.insert(0, os.path.join(root, "model"))

import gen_cases  # noqa: E402

fill = gen_cases.fill_to_capacity
rng = random.Random(padding)
strided = [k << 12 | 0x5A5 for k in range(768)]
randoms = [rng.getrandbits(40) | 1 << 36 for _ in range(768)]
high = [0x25A5A5A5A ^ k << 30 for k in range(768)]

# The committed run's sections, by their first ids, and what replaces each
plan = {
    0x3000000: (strided, 3, 0),
    (1 << 12 | 0x5A5, 9): (randoms, 3, 0),
    (1 << 12 | 0x5A5, 5): (high, gap, padding),
    0x25A5A5A5A: (high, gap, padding + 13),
}


def replaced(case, ids, section_gap):
    key = ids[0] if ids[0] in plan else (ids[1], section_gap)
    new_ids, new_gap, adds = plan[key]
    for n in range(adds):
        case.add(16 + n % 8, 0x7100000000 + n * 7919, case.base(16 + n % 8) + 3, 1)
    case.wait_idle()
    fill(case, new_ids, new_gap)


gen_cases.fill_to_capacity = replaced
gen_cases.CASE_DIR = os.path.join(root, "tests", "cases")
gen_cases.case_capacity()
