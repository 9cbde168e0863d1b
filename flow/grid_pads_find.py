"""Grid stacks whose M4 pad ends within 40 nm of a routed M4 tip on a neighbouring track, and a shorter pad for each."""
import argparse
import collections
import sys
from pathlib import Path

import klayout.db as db

# The M1 to M5 stack of the grid: VIA34_1_2_58_52 and VIA45_1_2_58_58 share one M4 pad of 104 x 24 nm
# centred on the stack, with V3 cuts at +-26 nm and V4 cuts at +-29 nm from its centre.
PAD_LENGTH = 104
PAD_HEIGHT = 24
V4_OFFSET = 29

# The deck's tip-to-tip rule on adjacent tracks (M4.S.3 and M4.S.4) grows M4 by 48 nm up and down and
# then wants 40 nm between facing tips. Tips that overlap need a parallel run of 44 nm (M4.S.5).
TIP_SPACING = 40
TRACK_REACH = 48
PARALLEL_RUN = 44

# One V4 cut of 24 nm takes 11 nm of M4 past each side, and the technology LEF wants 0.002 um2 of M4,
# so a one-cut pad is at least 84 nm long. The cut that stays is the one away from the tip.
MIN_LENGTH = 84
ENCLOSED = (V4_OFFSET - 12 - 11, V4_OFFSET + 12 + 11)


def nm(value, dbu):
    return round(value * dbu * 1000)


def read_m4(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    m4 = db.Region(top.begin_shapes_rec(layout.find_layer(40, 0))).merged()
    v4 = db.Region(top.begin_shapes_rec(layout.find_layer(45, 0)))
    dbu = layout.dbu
    pads, others = [], []
    for polygon in m4.each():
        box = polygon.bbox()
        rect = (nm(box.left, dbu), nm(box.bottom, dbu), nm(box.right, dbu), nm(box.top, dbu))
        if polygon.is_box() and rect[2] - rect[0] == PAD_LENGTH and rect[3] - rect[1] == PAD_HEIGHT \
                and v4.interacting(db.Region(polygon)).count() == 2:
            pads.append(rect)
        else:
            others.append(rect)
    return pads, others


def vertical_gap(a, b):
    return max(a[1], b[1]) - min(a[3], b[3])


def horizontal_gap(a, b):
    return max(a[0], b[0]) - min(a[2], b[2])


def tip_faults(pad, neighbours):
    """Neighbours within the deck's reach whose tips face the pad closer than 40 nm."""
    return [n for n in neighbours
            if 0 <= vertical_gap(pad, n) < TRACK_REACH and 0 < horizontal_gap(pad, n) < TIP_SPACING]


def acceptable(new, old, neighbours):
    """A new pad faces each neighbour at 40 nm or more, overlaps it by 44 nm or more, or keeps the edge that
    faced it, where the neighbour is not on the pad's own track."""
    for n in neighbours:
        gap_vertical = vertical_gap(new, n)
        if gap_vertical >= 2 * TRACK_REACH:
            continue
        gap = horizontal_gap(new, n)
        if gap >= TIP_SPACING:
            continue
        if gap_vertical >= PAD_HEIGHT and -gap >= PARALLEL_RUN:
            continue
        if n[0] + n[2] < old[0] + old[2]:
            unchanged = new[0] == old[0]
        else:
            unchanged = new[2] == old[2]
        if gap_vertical >= PAD_HEIGHT and unchanged and not (0 <= gap_vertical < TRACK_REACH and gap > 0):
            continue
        return False
    return True


def choose(pad, neighbours):
    """The one-cut pad that clears every tip, kept inside the old pad where it can be."""
    centre = (pad[0] + pad[2]) // 2
    best = None
    for side in ("right", "left"):
        sign = 1 if side == "right" else -1
        low, high = sorted((centre + sign * ENCLOSED[0], centre + sign * ENCLOSED[1]))
        for start in range(high - PAD_LENGTH, low + 1):
            for end in range(max(high, start + MIN_LENGTH), start + PAD_LENGTH + 1):
                new = (start, pad[1], end, pad[3])
                if not acceptable(new, pad, neighbours):
                    continue
                overhang = max(0, pad[0] - start) + max(0, end - pad[2])
                key = (overhang, -(end - start), abs(start + end - 2 * centre))
                if best is None or key < best[0]:
                    best = (key, side, new)
    return best


# Where no one-cut pad clears the tips, the pad keeps both cuts and grows along its track until it runs
# beside each facing wire for 44 nm, so the tips no longer face each other
MAX_OVERHANG = 200


def extend(pad, faults, neighbours):
    start, end = pad[0], pad[2]
    for n in faults:
        if n[0] + n[2] < pad[0] + pad[2]:
            start = min(start, n[2] - PARALLEL_RUN)
        else:
            end = max(end, n[0] + PARALLEL_RUN)
    new = (start, pad[1], end, pad[3])
    overhang = pad[0] - start + end - pad[2]
    if overhang > MAX_OVERHANG or not acceptable(new, pad, neighbours):
        return None
    return ((overhang, 0, 0), "both", new)


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("# x_nm y_nm cut pad_x0_nm pad_x1_nm overhang_nm tips\n")
        for row in sorted(rows, key=lambda r: (r[1], r[0])):
            table.write(" ".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("table", help="stacks to change: centre x y, cut kept (left, right or both), pad x0 x1 (nm)")
    args = parser.parse_args()

    pads, others = read_m4(args.gds)
    if not pads:
        sys.exit(f"grid_pads_find: no grid stack pad in {args.gds}")
    bands = collections.defaultdict(list)
    for rect in others + pads:
        for band in range(rect[1] // 500 - 1, rect[3] // 500 + 2):
            bands[band].append(rect)

    rows, unsolved = [], []
    for pad in pads:
        near = {rect for band in range(pad[1] // 500 - 1, pad[3] // 500 + 2) for rect in bands[band]
                if rect != pad and rect[2] > pad[0] - 400 and rect[0] < pad[2] + 400}
        faults = tip_faults(pad, near)
        if not faults:
            continue
        best = choose(pad, near) or extend(pad, faults, near)
        centre = ((pad[0] + pad[2]) // 2, (pad[1] + pad[3]) // 2)
        if best is None:
            unsolved.append(centre)
            continue
        key, side, new = best
        rows.append((centre[0], centre[1], side, new[0], new[2], key[0], len(faults)))

    # No table at all where a stack is left, so that no later make call builds the final stage from part of one
    if unsolved:
        Path(args.table).unlink(missing_ok=True)
    else:
        write_table(args.table, rows)
    print(f"grid_pads_find: {len(pads)} stack pads, {len(rows) + len(unsolved)} with a tip closer than "
          f"{TIP_SPACING} nm, {sum(1 for row in rows if row[2] != 'both')} given a one-cut pad, "
          f"{sum(1 for row in rows if row[2] == 'both')} a longer two-cut pad, {len(unsolved)} without either")
    for x, y in unsolved:
        print(f"grid_pads_find: no pad clears the tips at ({x / 1000:.3f}, {y / 1000:.3f})")
    return 1 if unsolved else 0


if __name__ == "__main__":
    sys.exit(main())
