"""Gives the grid stacks of a table (flow/grid_pads_find.py) one V3 and one V4 cut under a shorter M4 pad, or both
cuts under a longer one."""
import sys

import odb

IN_ODB, TABLE, OUT_ODB = sys.argv[1:4]

# pdngen's two vias of the M1 to M5 stack, which share the M4 pad
LOWER, UPPER = "VIA34_1_2_58_52", "VIA45_1_2_58_58"

database = odb.dbDatabase.create()
odb.read_db(database, IN_ODB)
block = database.getChip().getBlock()
if block.getDbUnitsPerMicron() != 1000:
    sys.exit("grid_pads_apply: the table is in nm and the database is not")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Shapes of the old vias, as pdngen made them
def via_shapes(name):
    via = block.findVia(name)
    if via is None:
        sys.exit(f"grid_pads_apply: no via {name} in {IN_ODB}")
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    metal, cuts = {}, []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getName() in (bottom.getName(), top.getName()):
            if layer.getName() in metal:
                sys.exit(f"grid_pads_apply: {name} has two boxes on {layer.getName()}")
            metal[layer.getName()] = rect(box)
        else:
            cuts.append((layer, rect(box)))
    if len(metal) != 2 or len(cuts) != 2 or (cuts[0][1][0] + cuts[0][1][2]) * (cuts[1][1][0] + cuts[1][1][2]) >= 0:
        sys.exit(f"grid_pads_apply: {name} is not two cuts side by side between two metal boxes")
    return {"bottom": (bottom, metal[bottom.getName()]), "top": (top, metal[top.getName()]), "cuts": cuts}


# The two M4 boxes differ in length (92 and 104 nm on this grid) and overlap into one pad. Both get the new pad,
# which needs them to have the same height.
shapes = {name: via_shapes(name) for name in (LOWER, UPPER)}
pad = shapes[LOWER]["top"]
if pad[0].getName() != shapes[UPPER]["bottom"][0].getName() or pad[1][1::2] != shapes[UPPER]["bottom"][1][1::2]:
    sys.exit(f"grid_pads_apply: {LOWER} and {UPPER} do not meet in one pad of one height")

# Stacks by centre
stacks = {}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getBlockVia() if box.isVia() else None
            if via is not None and via.getName() in shapes:
                stacks.setdefault(tuple(box.getViaXY()), {})[via.getName()] = box

rows = []
for line in open(TABLE):
    if line.startswith("#") or not line.strip():
        continue
    x, y, side, x0, x1 = line.split()[:5]
    if side not in ("left", "right", "both"):
        sys.exit(f"grid_pads_apply: unreadable row {line.strip()!r}")
    rows.append((int(x), int(y), side, int(x0), int(x1)))

# Each variant keeps the outer metal boxes of the old via and the cut on the given side, away from the
# routed tip, under the new pad
made = {}


def variant(side, left, right):
    key = (side, left, right)
    if key in made:
        return made[key]
    sign = {"right": 1, "left": -1, "both": 0}[side]
    tag = f"{side[0].upper()}_{left}_{right}".replace("-", "m")
    pair = []
    for name in (LOWER, UPPER):
        via = odb.dbVia_create(block, f"{name.split('_')[0]}_1_1_pad_{tag}")
        if via is None:
            sys.exit(f"grid_pads_apply: via {tag} exists already")
        old = shapes[name]
        kept = [c for c in old["cuts"] if sign == 0 or (c[1][0] + c[1][2]) * sign > 0]
        for cut_layer, cut in kept:
            if cut[0] < left or cut[2] > right:
                sys.exit(f"grid_pads_apply: the pad {left} to {right} misses the kept {cut_layer.getName()} cut of {name}")
        for layer, box in [old["bottom"], *kept, old["top"]]:
            if layer.getName() == pad[0].getName():
                box = (left, box[1], right, box[3])
            odb.dbBox_create(via, layer, *box)
        pair.append(via)
    made[key] = tuple(pair)
    return made[key]


changed = 0
for x, y, side, x0, x1 in rows:
    stack = stacks.get((x, y), {})
    if set(stack) != set(shapes):
        sys.exit(f"grid_pads_apply: no grid stack at ({x}, {y})")
    lower, upper = variant(side, x0 - x, x1 - x)
    for old, new in ((stack[LOWER], lower), (stack[UPPER], upper)):
        swire = old.getSWire()
        shape_type = old.getWireShapeType()
        odb.dbSBox_destroy(old)
        if odb.dbSBox_create(swire, new, x, y, shape_type) is None:
            sys.exit(f"grid_pads_apply: could not place {new.getName()} at ({x}, {y})")
    changed += 1

complete = sum(1 for vias in stacks.values() if set(vias) == set(shapes))
print(f"grid_pads_apply: {changed} of {complete} grid stacks changed, {len(made)} via variants")
if changed != len(rows):
    sys.exit("grid_pads_apply: not every row was applied")
odb.write_db(database, OUT_ODB)
