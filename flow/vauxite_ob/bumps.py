"""Bump feed points of vauxite_ob for sign-off's [power] sources.

Each rail has bumps on a 50 um grid, and the two grids are offset by half a
pitch in both directions, so the bumps form a checkerboard 25 um apart. A bump
feeds its rail through the M9 straps under its 16 um pad, so it is given as the
points of those straps under the pad, read from the database's power grid.

    openroad -python -exit flow/vauxite_ob/bumps.py FLOORPLAN.odb OUT.toml
"""

import math
import sys
from pathlib import Path

import odb

BUMP_PITCH = 50.0
PAD = 16.0
LAYER = "M9"
RAILS = ("VDD", "VSS")
POINTS_PER_STRAP = 3


def main():
    odb_file, out_file = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu

    # Bump sites 25 um apart, centred on the die, pads inside it
    step = BUMP_PITCH / 2
    columns = math.floor((width - PAD) / step) + 1
    rows = math.floor((height - PAD) / step) + 1
    x0 = (width - (columns - 1) * step) / 2
    y0 = (height - (rows - 1) * step) / 2

    # M9 straps of each rail, as (x centre, half width, y low, y high)
    straps = {rail: [] for rail in RAILS}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise SystemExit(f"no net {rail}")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != LAYER:
                    continue
                straps[rail].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.xMax() - box.xMin()) / 2 / dbu,
                                     box.yMin() / dbu, box.yMax() / dbu))
        if not straps[rail]:
            raise SystemExit(f"no {LAYER} straps on {rail}")

    # VDD where both indices are even, VSS where both are odd
    points = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    for column in range(columns):
        for row in range(rows):
            if column % 2 != row % 2:
                continue
            rail = RAILS[column % 2]
            x = x0 + column * step
            y = y0 + row * step
            under = [s for s in straps[rail]
                     if abs(s[0] - x) <= PAD / 2 - s[1] and s[2] <= y - PAD / 2 and s[3] >= y + PAD / 2]
            if not under:
                raise SystemExit(f"{rail} bump at ({x:.1f}, {y:.1f}) has no {LAYER} strap under its pad")
            bumps[rail] += 1
            for centre, _, _, _ in under:
                for k in range(POINTS_PER_STRAP):
                    offset = (k - (POINTS_PER_STRAP - 1) / 2) * (PAD - 2.0) / (POINTS_PER_STRAP - 1)
                    points[rail].append((round(centre, 3), round(y + offset, 3)))

    lines = ["# Bump feed points of the top's power grid, written by make bumps", "[power]"]
    for rail in RAILS:
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    Path(out_file).write_text("\n".join(lines) + "\n")
    for rail in RAILS:
        print(f"{rail}: {bumps[rail]} bumps, {len(points[rail])} points")


main()
