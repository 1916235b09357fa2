"""Find the nets that global routing sends round a detour, and where they are.

Run inside OpenROAD's Python:

    openroad -python -exit scripts/guide_detour.py -- DB GUIDE [MARGIN_UM] [TILE_UM]

DB is the global-routed database (5_1_grt.odb), GUIDE the route guides that
the same step wrote (route.guide). For each signal net, the box of its pins
is compared with the box of its guides; a net whose guides reach more than
MARGIN_UM (20) beyond its pin box on any side is a detour. The script prints
the number of detours, the tiles of TILE_UM (25) that hold the most detour
nets (by the centre of the pin box), and the 20 nets that reach furthest.

A guide file that names a net the database does not have, a line it cannot
parse, or a file with no guides at all stops the script with an error.
"""

import sys
from collections import Counter

import odb


def parse_guides(path):
    """Return {net: [x1, y1, x2, y2]} in database units, the union of its guides."""
    boxes = {}
    net = None
    inside = False
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.strip()
            if not line:
                continue
            if line == "(":
                if net is None or inside:
                    raise SystemExit(f"{path}:{number}: '(' out of place")
                inside = True
            elif line == ")":
                if not inside:
                    raise SystemExit(f"{path}:{number}: ')' out of place")
                inside = False
                net = None
            elif inside:
                parts = line.split()
                if len(parts) != 5:
                    raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
                x1, y1, x2, y2 = (int(v) for v in parts[:4])
                box = boxes.setdefault(net, [x1, y1, x2, y2])
                box[0] = min(box[0], x1)
                box[1] = min(box[1], y1)
                box[2] = max(box[2], x2)
                box[3] = max(box[3], y2)
            else:
                net = line
    if inside:
        raise SystemExit(f"{path}: ends inside a net's guides")
    if not boxes:
        raise SystemExit(f"{path}: no guides")
    return boxes


def pin_box(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main(argv):
    if len(argv) < 2:
        raise SystemExit(__doc__)
    db_path, guide_path = argv[0], argv[1]
    margin_um = float(argv[2]) if len(argv) > 2 else 20.0
    tile_um = float(argv[3]) if len(argv) > 3 else 25.0

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    guides = parse_guides(guide_path)

    detours = []
    tiles = Counter()
    for name, g in guides.items():
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"{guide_path}: net {name} is not in {db_path}")
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        p = pin_box(net)
        if p is None:
            continue
        reach = max(p[0] - g[0], p[1] - g[1], g[2] - p[2], g[3] - p[3]) / dbu
        if reach > margin_um:
            cx = (p[0] + p[2]) / 2 / dbu
            cy = (p[1] + p[3]) / 2 / dbu
            hpwl = ((p[2] - p[0]) + (p[3] - p[1])) / dbu
            detours.append((reach, name, cx, cy, hpwl))
            tiles[(int(cx // tile_um), int(cy // tile_um))] += 1

    print(f"nets with guides: {len(guides)}")
    print(f"nets whose guides reach more than {margin_um:g} um beyond their pins: {len(detours)}")
    print(f"tiles of {tile_um:g} um with the most such nets (x, y of the lower left corner in um):")
    for (tx, ty), count in tiles.most_common(12):
        print(f"  {tx * tile_um:7.1f} {ty * tile_um:7.1f}  {count}")
    print("nets that reach furthest (reach, pin-box half perimeter, centre):")
    for reach, name, cx, cy, hpwl in sorted(detours, reverse=True)[:20]:
        print(f"  {reach:6.1f} um  {hpwl:6.1f} um  ({cx:6.1f}, {cy:6.1f})  {name}")


if __name__ == "__main__":
    args = sys.argv[1:]
    if "--" in args:
        args = args[args.index("--") + 1:]
    main(args)
