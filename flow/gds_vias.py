"""Fails a streamed GDS that has fewer via cuts (V1 to V7) than the DEF's signal nets place vias."""
import re
import sys

import klayout.db as db

GDS, DEF = sys.argv[1:3]
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75}
NOT_VIAS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}

text = open(DEF).read()
if "\nNETS " not in text:
    sys.exit(f"gds_vias: no NETS section in {DEF}")
nets = text[text.index("\nNETS "):text.index("END NETS")]
def_vias = sum(1 for name in re.findall(r"\)\s+([A-Za-z_][\w\[\].]*)", nets) if name not in NOT_VIAS)

layout = db.Layout()
layout.read(GDS)
top = layout.top_cell()
cuts = {}
for name, number in VIA_LAYERS.items():
    index = layout.find_layer(number, 0)
    cuts[name] = 0
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        cuts[name] += 1
        shapes.next()
total = sum(cuts.values())

print(f"gds_vias: {GDS}, top cell {top.name}")
print("gds_vias: cuts " + ", ".join(f"{name} {count}" for name, count in cuts.items()))
print(f"gds_vias: {total} cuts in the GDS, {def_vias} vias on the DEF's signal nets")
if def_vias == 0 or total < def_vias:
    print("gds_vias: FAIL, the GDS lacks the routed vias")
    sys.exit(1)
print("gds_vias: PASS")
