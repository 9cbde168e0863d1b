"""Gives the grid stacks of a table (eco/m4_pads_find.py) one V3 and one V4 cut under a shorter M4 pad."""
import sys

import odb

IN_ODB, TABLE, OUT_ODB = sys.argv[1:4]

STACK_VIAS = ("VIA34_1_2_58_52", "VIA45_1_2_58_58")

database = odb.dbDatabase.create()
odb.read_db(database, IN_ODB)
block = database.getChip().getBlock()
tech = database.getTech()
if block.getDbUnitsPerMicron() != 1000:
    sys.exit("m4_pads_apply: the table is in nm and the database is not")


def layer(name):
    found = tech.findLayer(name)
    if found is None:
        sys.exit(f"m4_pads_apply: no layer {name}")
    return found


# Stacks by centre
stacks = {}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getBlockVia() if box.isVia() else None
            if via is not None and via.getName() in STACK_VIAS:
                stacks.setdefault(tuple(box.getViaXY()), {})[via.getName()] = box

rows = []
for line in open(TABLE):
    if line.startswith("#") or not line.strip():
        continue
    x, y, side, x0, x1 = line.split()[:5]
    rows.append((int(x), int(y), side, int(x0), int(x1)))

# Each variant keeps the M3 and M5 pads of the two-cut vias, so that only V3, M4 and V4 change.
# Only the cut away from the routed tip stays.
made = {}


def variant(side, left, right):
    key = (side, left, right)
    if key in made:
        return made[key]
    sign = 1 if side == "right" else -1
    tag = f"{side[0].upper()}_{left}_{right}".replace("-", "m")
    lower = odb.dbVia_create(block, f"VIA34_1_1_pad_{tag}")
    upper = odb.dbVia_create(block, f"VIA45_1_1_pad_{tag}")
    if lower is None or upper is None:
        sys.exit(f"m4_pads_apply: via {tag} exists already")
    odb.dbBox_create(lower, layer("M3"), -40, -17, 40, 17)
    cut3 = sorted((sign * 17, sign * 35))
    odb.dbBox_create(lower, layer("V3"), cut3[0], -12, cut3[1], 12)
    odb.dbBox_create(lower, layer("M4"), left, -12, right, 12)
    cut4 = sorted((sign * 17, sign * 41))
    odb.dbBox_create(upper, layer("M4"), left, -12, right, 12)
    odb.dbBox_create(upper, layer("V4"), cut4[0], -12, cut4[1], 12)
    odb.dbBox_create(upper, layer("M5"), -60, -23, 60, 23)
    made[key] = (lower, upper)
    return made[key]


changed = 0
for x, y, side, x0, x1 in rows:
    stack = stacks.get((x, y), {})
    if set(stack) != set(STACK_VIAS):
        sys.exit(f"m4_pads_apply: no grid stack at ({x}, {y})")
    lower, upper = variant(side, x0 - x, x1 - x)
    for old, new in ((stack["VIA34_1_2_58_52"], lower), (stack["VIA45_1_2_58_58"], upper)):
        swire = old.getSWire()
        shape_type = old.getWireShapeType()
        odb.dbSBox_destroy(old)
        if odb.dbSBox_create(swire, new, x, y, shape_type) is None:
            sys.exit(f"m4_pads_apply: could not place {new.getName()} at ({x}, {y})")
    changed += 1

complete = sum(1 for vias in stacks.values() if set(vias) == set(STACK_VIAS))
print(f"m4_pads_apply: {changed} of {complete} grid stacks changed, {len(made)} via variants")
if changed != len(rows):
    sys.exit("m4_pads_apply: not every row was applied")
odb.write_db(database, OUT_ODB)
