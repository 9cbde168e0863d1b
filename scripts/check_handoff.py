"""Holds the abstract LEF to the GDS and to the committed pin order.

Run with the Python that has the klayout module:
    $PYTHON_EXE scripts/check_handoff.py [--lef L] [--gds G] [--pins P] [HANDOFF_FOLDER]
"""
import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

DESIGN = "citron_bic"

# GDS numbers of the kit's KLayout layer map
METALS = {"M%d" % level: (10 * level if level > 1 else 19) for level in range(1, 10)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)

# flow/pins.tcl: sides on M4, south and north edges on M5
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CheckError(Exception):
    pass


failures = []


def verdict(ok, name, detail):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures.append(name)


# LEF reading
def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lef = {"units": None, "macros": [], "pins": {}, "obstructions": {}}
    macro = None
    pin = None
    block = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        def unread():
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, raw.strip()))

        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
                continue
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                lef["units"] = int(words[2])
            elif keyword == "END" and len(words) == 2 and words[1] in ("UNITS", "LIBRARY"):
                continue
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "class": None, "foreign": None}
                lef["macros"].append(macro)
            else:
                unread()
        elif pin is None and block is None:
            if keyword == "FOREIGN" and len(words) == 4:
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword in ("ORIGIN", "SYMMETRY", "SITE"):
                macro[keyword.lower()] = words[1:]
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                if pin["name"] in lef["pins"]:
                    raise CheckError("%s:%d: pin %s defined twice" % (path, number, pin["name"]))
                lef["pins"][pin["name"]] = pin
            elif keyword == "OBS":
                block = "obs"
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
            else:
                unread()
        elif pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                continue
            elif keyword == "PORT":
                block = "port"
                layer = None
            elif keyword == "LAYER" and block == "port":
                layer = words[1]
            elif keyword == "RECT" and block == "port" and layer and len(words) == 5:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
            elif keyword == "END" and len(words) == 1 and block == "port":
                block = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"] and block is None:
                pin = None
            else:
                unread()
        else:
            if keyword == "LAYER":
                layer = words[1]
                lef["obstructions"].setdefault(layer, [])
            elif keyword == "RECT" and layer and len(words) == 5:
                lef["obstructions"][layer].append(tuple(float(value) for value in words[1:]))
            elif keyword == "END" and len(words) == 1:
                block = None
            else:
                unread()
    if macro is not None or pin is not None or block is not None:
        raise CheckError("%s: ends inside a MACRO, PIN or OBS" % path)
    if lef["units"] is None:
        raise CheckError("%s: no DATABASE MICRONS" % path)
    return lef


# Pin order
def read_pin_order(path):
    groups = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^(west|east|south|north)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$", line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
            edge, start, end, names = match.groups()
            ports = []
            for name in names.split():
                bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if last >= first else -1
                    ports += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
                elif re.match(r"^\w+$", name):
                    ports.append(name)
                else:
                    raise CheckError("%s:%d: cannot read port '%s'" % (path, number, name))
            groups.append({"edge": edge, "start": float(start), "end": float(end), "ports": ports})
    if not groups:
        raise CheckError("%s: no pin groups" % path)
    return groups


# GDS reading
def read_gds(path):
    if kdb is None:
        raise CheckError("the klayout module is missing; run with $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != DESIGN:
        raise CheckError("%s: top cells %s, expected one %s" % (path, [cell.name for cell in tops], DESIGN))
    return layout, tops[0]


def layer_index(layout, layer, datatype):
    return layout.find_layer(kdb.LayerInfo(layer, datatype))


def gds_die(layout, top):
    index = layer_index(layout, *DIE_LAYER)
    if index is None:
        raise CheckError("GDS has no die area layer %d/%d" % DIE_LAYER)
    boxes = [shape.dbbox() for shape in top.shapes(index).each()]
    if len(boxes) != 1:
        raise CheckError("GDS has %d die area shapes, expected 1" % len(boxes))
    return boxes[0]


def gds_pins(layout, top):
    """{name: [(metal, DBox)]} from the pin shapes that hold a label of that name."""
    pins = {}
    for metal, number in METALS.items():
        shape_index = layer_index(layout, number, PIN_DATATYPE)
        label_index = layer_index(layout, number, LABEL_DATATYPE)
        shapes = [] if shape_index is None else \
            [shape.dbbox() for shape in top.shapes(shape_index).each() if shape.is_box() or shape.is_polygon()]
        labels = [] if label_index is None else [shape for shape in top.shapes(label_index).each() if shape.is_text()]
        if bool(shapes) != bool(labels):
            raise CheckError("GDS %s has %d pin shapes and %d labels in the top cell" % (metal, len(shapes), len(labels)))
        labelled = set()
        for label in labels:
            point = kdb.DPoint(label.text_dpos.x, label.text_dpos.y)
            under = [box for box in shapes if box.contains(point)]
            if not under:
                raise CheckError("GDS label %s on %s sits on no pin shape" % (label.text_string, metal))
            pins.setdefault(label.text_string, []).append((metal, under))
            labelled.update(str(box) for box in under)
        bare = [box for box in shapes if str(box) not in labelled]
        if bare and metal != SUPPLY_LAYER:
            raise CheckError("GDS %s has %d pin shapes without a label, the first at %s" % (metal, len(bare), bare[0]))
    return pins


def same_box(a, b, tolerance):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def edge_of(box, width, height, tolerance):
    x0, y0, x1, y1 = box
    touching = []
    if abs(x0) <= tolerance:
        touching.append("west")
    if abs(x1 - width) <= tolerance:
        touching.append("east")
    if abs(y0) <= tolerance:
        touching.append("south")
    if abs(y1 - height) <= tolerance:
        touching.append("north")
    return touching


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", nargs="?", default=os.path.join("build", "flow", "handoff"))
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--pins")
    args = parser.parse_args()
    lef_path = args.lef or os.path.join(args.handoff, DESIGN + ".lef")
    gds_path = args.gds or os.path.join(args.handoff, DESIGN + ".gds")
    pins_path = args.pins or os.path.join(args.handoff, "pin_order.cfg")
    print("check_handoff: %s, %s, %s" % (lef_path, gds_path, pins_path))

    try:
        lef = read_lef(lef_path)
        groups = read_pin_order(pins_path)
        layout, top = read_gds(gds_path)
    except (CheckError, OSError, RuntimeError) as error:
        print("FAIL read: %s" % error)
        print("check_handoff: failed")
        return 1

    tolerance = 1.0 / lef["units"]

    # Macro and die
    names = [macro["name"] for macro in lef["macros"]]
    verdict(names == [DESIGN], "macro", "LEF macros %s" % names)
    macro = lef["macros"][0] if lef["macros"] else {"size": None, "class": None, "foreign": None}
    verdict(macro["class"] == "BLOCK", "class", "CLASS %s" % macro["class"])
    verdict(macro["foreign"] is not None and macro["foreign"][1:] == (0.0, 0.0), "foreign", "FOREIGN %s" % (macro["foreign"],))
    try:
        die = gds_die(layout, top)
    except CheckError as error:
        verdict(False, "die", str(error))
        die = None
    if die is not None and macro["size"]:
        width, height = macro["size"]
        ok = abs(die.left) <= tolerance and abs(die.bottom) <= tolerance and \
            abs(die.width() - width) <= tolerance and abs(die.height() - height) <= tolerance
        verdict(ok, "size", "LEF %.3f x %.3f um, GDS die %s" % (width, height, die))
        extent = top.dbbox()
        verdict(die.contains(extent.p1) and die.contains(extent.p2), "extent", "GDS shapes within %s, die %s" % (extent, die))
    else:
        verdict(False, "size", "no LEF SIZE or no GDS die")
        width, height = 0.0, 0.0

    # Pin names
    expected = [port for group in groups for port in group["ports"]]
    doubles = sorted({port for port in expected if expected.count(port) > 1})
    verdict(not doubles, "pin order", "ports listed twice: %s" % (doubles or "none"))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(expected) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(expected))
    verdict(not missing and not extra, "pin names", "%d LEF signal pins, %d in the pin order; missing from the LEF %s, not in the pin order %s"
            % (len(signal_pins), len(expected), missing or "none", extra or "none"))
    try:
        placed = gds_pins(layout, top)
    except CheckError as error:
        verdict(False, "gds pins", str(error))
        placed = {}
    gds_only = sorted(set(placed) - set(lef["pins"]))
    verdict(not gds_only, "gds pin names", "GDS pin labels without a LEF pin: %s" % (gds_only or "none"))

    # Each signal pin: one shape, on the edge's layer, the same in the GDS, on its edge
    position = {}
    wrong = []
    for group in groups:
        for port in group["ports"]:
            pin = signal_pins.get(port)
            if pin is None:
                continue
            if len(pin["shapes"]) != 1:
                wrong.append("%s has %d LEF shapes" % (port, len(pin["shapes"])))
                continue
            layer, box = pin["shapes"][0]
            if layer != EDGE_LAYERS[group["edge"]]:
                wrong.append("%s on %s, the %s edge takes %s" % (port, layer, group["edge"], EDGE_LAYERS[group["edge"]]))
            in_gds = placed.get(port, [])
            if len(in_gds) != 1 or len(in_gds[0][1]) != 1:
                wrong.append("%s has %d labelled GDS pin shapes" % (port, sum(len(shapes) for _, shapes in in_gds)))
            else:
                metal, (shape,) = in_gds[0]
                gds_box = (shape.left, shape.bottom, shape.right, shape.top)
                if metal != layer or not same_box(gds_box, box, tolerance):
                    wrong.append("%s LEF %s %s, GDS %s %s" % (port, layer, box, metal, gds_box))
            sides = edge_of(box, width, height, tolerance)
            if sides != [group["edge"]]:
                wrong.append("%s touches %s, listed on %s" % (port, sides or "no edge", group["edge"]))
            along = (box[0] + box[2]) / 2 if group["edge"] in ("south", "north") else (box[1] + box[3]) / 2
            position[port] = along
    if wrong:
        verdict(False, "pins", "; ".join(wrong[:12]) + (" and %d more" % (len(wrong) - 12) if len(wrong) > 12 else ""))
    else:
        verdict(True, "pins", "%d signal pins on their edge's layer, alike in LEF and GDS" % len(position))

    # Order along each edge and each group within its span
    wrong = []
    for edge in ("west", "east", "south", "north"):
        listed = [port for group in sorted((g for g in groups if g["edge"] == edge), key=lambda g: g["start"])
                  for port in group["ports"] if port in position]
        actual = sorted(listed, key=lambda port: position[port])
        if listed != actual:
            first = next(index for index, (a, b) in enumerate(zip(listed, actual)) if a != b)
            wrong.append("%s edge: position %d holds %s, the pin order lists %s" % (edge, first, actual[first], listed[first]))
    for group in groups:
        length = height if group["edge"] in ("west", "east") else width
        low, high = group["start"] * length, group["end"] * length
        for port in group["ports"]:
            if port in position and not low - tolerance <= position[port] <= high + tolerance:
                wrong.append("%s at %.3f um, outside %.3f to %.3f um of the %s edge" % (port, position[port], low, high, group["edge"]))
    verdict(not wrong, "order", "%s" % ("; ".join(wrong[:12]) if wrong else "every edge in the listed order, every group within its span"))

    # Supply pins: the GDS labels one strap of each net, so the straps are matched as a set
    wrong = []
    supply_boxes = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append("no LEF pin %s" % name)
            continue
        if pin["use"] != use:
            wrong.append("%s USE %s" % (name, pin["use"]))
        boxes = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        if len(boxes) != len(pin["shapes"]) or not boxes:
            wrong.append("%s has shapes off %s" % (name, SUPPLY_LAYER))
        labelled = [(shape.left, shape.bottom, shape.right, shape.top)
                    for metal, shapes in placed.get(name, []) for shape in shapes]
        if not labelled or not all(any(same_box(a, b, tolerance) for b in boxes) for a in labelled):
            wrong.append("%s: its GDS label sits on no strap of its LEF pin" % name)
        supply_boxes += boxes
    index = layer_index(layout, METALS[SUPPLY_LAYER], PIN_DATATYPE)
    gds_boxes = [] if index is None else [(box.left, box.bottom, box.right, box.top)
                                          for box in (shape.dbbox() for shape in top.shapes(index).each())]
    unmatched = [box for box in gds_boxes if not any(same_box(box, other, tolerance) for other in supply_boxes)]
    if len(gds_boxes) != len(supply_boxes) or unmatched:
        wrong.append("%d LEF supply straps, %d GDS %s pin shapes, %d of those without a LEF strap"
                     % (len(supply_boxes), len(gds_boxes), SUPPLY_LAYER, len(unmatched)))
    verdict(not wrong, "supplies", "; ".join(wrong) if wrong else
            "%d straps of VDD and VSS on %s, alike in LEF and GDS" % (len(supply_boxes), SUPPLY_LAYER))

    # Obstructions: every drawn shape of a metal is under that metal's obstruction or its own pin
    scale = 1.0 / layout.dbu
    top_metal = None
    for metal, number in METALS.items():
        index = layer_index(layout, number, 0)
        drawn = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        if drawn.is_empty():
            if lef["obstructions"].get(metal):
                print("INFO obstruction %s: blocked, though the GDS draws nothing on it" % metal)
            continue
        top_metal = metal
        covered = kdb.Region()
        for box in lef["obstructions"].get(metal, []):
            covered.insert(kdb.Box(*(round(value * scale) for value in box)))
        for pin in lef["pins"].values():
            for layer, box in pin["shapes"]:
                if layer == metal:
                    covered.insert(kdb.Box(*(round(value * scale) for value in box)))
        open_area = drawn - covered
        if open_area.is_empty():
            verdict(True, "obstruction %s" % metal, "%d drawn shapes covered" % drawn.count())
        else:
            box = open_area.bbox()
            verdict(False, "obstruction %s" % metal, "%.3f um2 drawn outside the obstruction, within (%.3f %.3f) to (%.3f %.3f)"
                    % (open_area.area() * layout.dbu ** 2, box.left * layout.dbu, box.bottom * layout.dbu,
                       box.right * layout.dbu, box.top * layout.dbu))
    verdict(top_metal is not None, "metals", "highest drawn metal %s" % top_metal)
    outside = [layer for layer, boxes in lef["obstructions"].items() for box in boxes
               if box[0] < -tolerance or box[1] < -tolerance or box[2] > width + tolerance or box[3] > height + tolerance]
    verdict(not outside, "obstruction extent", "obstructions beyond the die on %s" % (sorted(set(outside)) or "no layer"))

    print("check_handoff: %s" % ("failed: " + " ".join(failures) if failures else "every check passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
