#!/usr/bin/env python3
"""Compares two Liberty views of book_slice, arc by arc: the largest change
of any table entry for each timing type (ps), and the pin where it is, over
every pin and over the functional pins alone.

    python3 runs/r24/view_shift.py BASE.lib ECO.lib
"""

import re
import sys


def arcs(path):
    text = open(path).read()
    table = {}
    for pin_match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        end = text.find("\n    pin(", start)
        body = text[start:end if end > 0 else len(text)]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not kind:
                sys.exit(f"{path}: arc of {pin} without a timing type")
            for name, values in re.findall(r"(\w+)\(\w+\)\s*\{[^}]*?values\(\"([^)]*)\"\)", block, re.S):
                numbers = [float(v) for v in re.split(r'[",\s\\]+', values) if v]
                table[(pin, related.group(1) if related else "", kind.group(1), name)] = numbers
    if not table:
        sys.exit(f"{path}: no timing arcs read")
    return table


base, eco = arcs(sys.argv[1]), arcs(sys.argv[2])
if set(base) != set(eco):
    sys.exit(f"arcs differ: {len(set(base) ^ set(eco))} present in one view only")

worst = {}
functional = {}
for key, values in base.items():
    other = eco[key]
    if len(other) != len(values):
        sys.exit(f"table sizes differ at {key}")
    change = max((b - a for a, b in zip(values, other)), key=abs)
    kind = (key[2], key[3])
    if kind not in worst or abs(change) > abs(worst[kind][0]):
        worst[kind] = (change, key[0])
    test_pin = re.match(r"(scan_|rst_n|test_mode|clk$)", key[0])
    if not test_pin and (kind not in functional or abs(change) > abs(functional[kind][0])):
        functional[kind] = (change, key[0])

print(f"{len(base)} tables compared")
for title, table_set in (("every pin", worst), ("functional pins (no scan, reset or clock)", functional)):
    print(title)
    for (kind, table), (change, pin) in sorted(table_set.items()):
        print(f"  {kind:22s} {table:18s} {change:+8.2f} ps  at {pin}")
