#!/usr/bin/env python3
"""make_case.py MODEL_DIR OUT_DIR SET GAP PADDING: one fill of slice 2 after PADDING adds"""
import os, sys
model, out, which, gap, padding = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])
sys.path.insert(0, model)
import gen_cases as g
import vauxite_model as vm
sets = {
    "seq": [0x3000000 + k for k in range(768)],
    "strided": [k << 12 | 0x5A5 for k in range(768)],
    "high": [0x25A5A5A5A ^ k << 30 for k in range(768)],
}
g.CASE_DIR = os.path.join(out, "tests", "cases")
os.makedirs(g.CASE_DIR, exist_ok=True)
case = g.Case("capacity", 18, 60000)
case.configure(g.all_enabled())
for n in range(padding):
    case.add(16 + n % 8, 0x7100000000 + n * 7919, case.base(16 + n % 8) + 3, 1)
case.wait_idle()
g.fill_to_capacity(case, sets[which], gap)
case.wait_idle()
case.write()
