#!/usr/bin/env python3
"""Runs the flow's KLayout deck for ASAP7 over a whole GDS and fails on any rule that a stock block does not break."""
import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# Rules that the stock gcd of the asap7 platform breaks, built by the stock flow and run through the same deck
# (runs/drc_die.rst, stock baseline)
STOCK = {
    "GATE.S.1": "gcd: 22, gate pitch where BUFx3 abuts FILLERxp5",
    "LIG.S.4-5": "gcd: 2, inside the layout of DFFHQx4",
    "M1.S.2": "gcd: 9, router VIA12 pads at the pins of AND3x1 and OR3x1 (a category with a blank name)",
    "V1.S.4": "gcd: 3, inside DFFHQx4 and at a router VIA12 on OA22x2",
    "V2.M3.AUX.2": "gcd: 1, inside the grid's via array VIA_VIA23_1_3_36_36",
    "V4.M5.AUX.2": "gcd: 2, inside the grid's via array VIA_VIA45_1_2_58_58",
    "V5.M6.AUX.2": "gcd: 2, inside the grid's via array via5_6_120_288_1_2_58_322",
}

DECK = "platforms/asap7/drc/asap7.lydrc"


class CheckError(Exception):
    pass


def rule_name(name, description=""):
    """The rule of a report category, for the deck's few outputs whose name is blank or runs into its text."""
    name = name.strip().strip("'")
    if not name:
        name = description
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not re.fullmatch(r"[A-Z][A-Za-z0-9_.\-]*", name):
        raise CheckError(f"no rule name in report category {name!r}")
    return name


def deck_rules(deck):
    """Every rule that the deck reports with its grid section off, so every rule that a whole report holds."""
    text = deck.read_text().split("if OFFGRID")[0]
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    rules = {rule_name(first, second)
             for first, second in re.findall(r'\.output\(\s*"([^"]*)"\s*,?\s*"([^"]*)"', body)}
    if len(rules) < 100:
        raise CheckError(f"only {len(rules)} rules found in {deck}")
    return rules


# Tiles
def make_tiles(gds, folder, size, halo, points=None):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    columns = max(1, math.ceil(die.width() / size))
    rows = max(1, math.ceil(die.height() / size))
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]

    # Tiles are flattened. On the whole hierarchy in deep mode, one step of the deck's 30 um latch-up rule
    # alone ran for over 17 minutes, while a flat tile of 29 um takes about 5 minutes for the whole deck.
    # Windows centred on given points replace the tiles. Each keeps its own markers, so a marker in two
    # windows counts twice.
    if points:
        places = [(index, 0, db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
                  for index, (x, y) in enumerate(points)]
    else:
        places = [(column, row, db.DBox(die.left + column * size, die.bottom + row * size,
                                         min(die.right, die.left + (column + 1) * size),
                                         min(die.top, die.bottom + (row + 1) * size)))
                  for row in range(rows) for column in range(columns)]
    tiles = []
    for column, row, core in places:
        window = core.enlarged(halo, halo).to_itype(layout.dbu)
        tile = db.Layout()
        tile.dbu = layout.dbu
        cell = tile.create_cell(top.name)
        for index, info in layers:
            region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
            cell.shapes(tile.layer(info)).insert(region)
        name = f"tile_{column}_{row}"
        tile.write(str(folder / f"{name}.gds"))
        tiles.append({"name": name, "column": column, "row": row, "core": core})
    return top.name, die, columns, rows, tiles


def finished(folder, tile):
    report = folder / f"{tile['name']}.lyrdb"
    log = folder / f"{tile['name']}.log"
    return report.is_file() and log.is_file() and "Total elapsed" in log.read_text()[-4000:]


def run_tiles(tiles, folder, deck, cores, timeout, resume):
    pending = []
    for tile in tiles:
        if resume and finished(folder, tile):
            (folder / f"{tile['name']}.gds").unlink()
        else:
            pending.append(tile)
    running = {}
    deadline = time.monotonic() + timeout
    try:
        while pending or running:
            for core in [c for c in cores if c not in running]:
                if not pending:
                    break
                tile = pending.pop(0)
                gds = folder / f"{tile['name']}.gds"
                report = folder / f"{tile['name']}.lyrdb"
                report.unlink(missing_ok=True)
                command = ["klayout", "-b", "-rd", f"in_gds={gds.resolve()}", "-rd",
                           f"report_file={report.resolve()}", "-r", str(deck)]
                log = open(folder / f"{tile['name']}.log", "w")
                # The deck asks for 8 threads itself, so each job is held to one core by affinity instead.
                try:
                    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                               preexec_fn=lambda core=core: os.sched_setaffinity(0, {core}))
                except FileNotFoundError:
                    raise CheckError("klayout not found")
                running[core] = (tile, process, log)
            time.sleep(2)
            for core, (tile, process, log) in list(running.items()):
                if process.poll() is None:
                    continue
                log.close()
                del running[core]
                if process.returncode != 0:
                    raise CheckError(f"klayout exited with {process.returncode} on {tile['name']}, "
                                     f"see {folder / tile['name']}.log")
                (folder / f"{tile['name']}.gds").unlink()
            if time.monotonic() > deadline:
                raise CheckError(f"the deck ran over {timeout} s")
    finally:
        for tile, process, log in running.values():
            process.kill()
            process.wait()
            log.close()


def value_box(value):
    for test, get in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge"),
                      ("is_box", "box"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if isinstance(shape, db.DBox) else shape.bbox()
    return None


def merge_reports(top, die, columns, rows, tiles, folder, size, expected, report, windows):
    merged = rdb.ReportDatabase("ASAP7 DRC runset, whole die in tiles")
    merged.top_cell_name = top
    cell = merged.create_cell(top)
    categories = {}
    for tile in tiles:
        path = folder / f"{tile['name']}.lyrdb"
        if not path.is_file():
            raise CheckError(f"no report at {path}")
        part = rdb.ReportDatabase("")
        try:
            part.load(str(path))
        except RuntimeError as error:
            raise CheckError(f"unreadable report {path}: {error}")
        names = {}
        for category in part.each_category():
            rule = rule_name(category.name(), category.description)
            names[category.rdb_id()] = rule
            if rule not in categories:
                categories[rule] = merged.create_category(rule)
                categories[rule].description = category.description
        missing = sorted(expected - set(names.values()))
        if missing:
            raise CheckError(f"{len(missing)} rules of the deck absent from {path}, first {missing[0]}")

        # A marker belongs to the tile that holds its centre, so markers in the overlaps count once.
        for item in part.each_item():
            if item.category_id() not in names:
                raise CheckError(f"marker of an unknown category in {path}")
            boxes = [value_box(value) for value in item.each_value()]
            if not boxes or any(box is None for box in boxes):
                raise CheckError(f"marker without a shape in {names[item.category_id()]} of {path}")
            box = boxes[0]
            for other in boxes[1:]:
                box += other
            centre = box.center()
            if windows:
                if not tile["core"].contains(centre):
                    continue
            else:
                column = min(columns - 1, max(0, math.floor((centre.x - die.left) / size)))
                row = min(rows - 1, max(0, math.floor((centre.y - die.bottom) / size)))
                if (column, row) != (tile["column"], tile["row"]):
                    continue
            copy = merged.create_item(cell.rdb_id(), categories[names[item.category_id()]].rdb_id())
            for value in item.each_value():
                copy.add_value(value)
    merged.save(str(report))


def read_report(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"unreadable report {path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a KLayout report database")

    categories = {}
    if root.findall("categories/category/categories/category"):
        raise CheckError(f"nested categories in {path}")
    for category in root.findall("categories/category"):
        name = category.findtext("name")
        if name is None:
            raise CheckError(f"category without a name in {path}")
        categories[name.strip("'")] = rule_name(name, category.findtext("description") or "")
    items = root.find("items")
    if not categories or items is None:
        raise CheckError(f"no categories or no item list in {path}")

    counts = {rule: 0 for rule in categories.values()}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            raise CheckError(f"marker of unknown category {category!r} in {path}")
        multiplicity = item.findtext("multiplicity") or "1"
        if not multiplicity.isdigit():
            raise CheckError(f"marker of {category} with multiplicity {multiplicity!r} in {path}")
        counts[categories[category]] += int(multiplicity)
    return counts


def read_counts(path, expected):
    if not path.is_file():
        raise CheckError(f"no counts at {path}")
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line == "rule,markers":
            continue
        rule, _, number = line.partition(",")
        if not number.strip().isdigit() or rule in counts:
            raise CheckError(f"unreadable line in {path}: {line!r}")
        counts[rule] = int(number)
    missing = sorted(expected - set(counts))
    if missing:
        raise CheckError(f"{len(missing)} rules of the deck absent from {path}, first {missing[0]}")
    return counts


def compare(counts, before, zero, report, rules_only):
    """Fails where a rule of the zero list has a marker, and where a rule gains a marker against the earlier
    layout or, with rules_only, has markers where the earlier layout has none."""
    for rule in zero:
        if rule not in counts:
            raise CheckError(f"rule {rule} is not in the deck's report")
    failed = []
    quiet = 0
    print(f"{'rule':<24} {'earlier':>8} {'this':>8}")
    for rule in sorted(set(counts) | set(before)):
        old, new = before.get(rule, 0), counts.get(rule, 0)
        if not old and not new and rule not in zero:
            quiet += 1
            continue
        note = ""
        if new > old and rules_only and old:
            note = "more"
        elif new > old and rules_only:
            note = "NEW RULE"
            if rule not in zero:
                failed.append(f"{rule} has {new}, the earlier layout none")
        elif new > old:
            note = "GAINED"
            failed.append(f"{rule} gained {new - old}")
        if rule in zero and new:
            note = (note + " NOT ZERO").strip()
            failed.append(f"{rule} has {new}")
        print(f"{rule:<24} {old:>8} {new:>8}  {note}")
    print(f"check_drc_die: the other {quiet} rules have no marker on either layout")
    print(f"check_drc_die: {sum(counts.values())} markers against {sum(before.values())} on the earlier layout, "
          f"report {report}")
    if failed:
        print(f"FAIL check_drc_die: {', '.join(failed)}")
        return 1
    kept = "no rule beyond the earlier layout's" if rules_only else "no rule gained a marker"
    print(f"PASS check_drc_die: {kept}, and {', '.join(zero) or 'no rule'} at zero")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="?", help="final layout")
    parser.add_argument("--out", type=Path, default=Path("build/flow/drc"), help="folder of the reports and logs")
    parser.add_argument("--name", default="drc_die", help="stem of the whole-die report")
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge, um")
    parser.add_argument("--halo", type=float, default=2.0, help="context around each tile, um")
    parser.add_argument("--threads", type=int, default=2, help="cores, one tile on each")
    parser.add_argument("--timeout", type=int, default=2 * 3600, help="seconds for every tile together")
    parser.add_argument("--resume", action="store_true", help="keep the finished tiles of an earlier run")
    parser.add_argument("--report-only", action="store_true", help="judge the existing whole-die report again")
    parser.add_argument("--points", type=Path, help="windows of --tile um centred on these points (x y in um, "
                        "one a line) in place of the tiles")
    parser.add_argument("--counts", type=Path, help="write the markers of every rule to this file")
    parser.add_argument("--against", type=Path, help="markers of every rule on an earlier layout: fail where a "
                        "rule gains a marker, in place of the stock list")
    parser.add_argument("--rules-only", action="store_true", help="with --against, fail only on a rule that has "
                        "markers where the earlier layout has none, and list the rules that gained")
    parser.add_argument("--label", help="what the layout is, for the header of --counts")
    parser.add_argument("--zero", default="", help="with --against, rules that must have no marker (comma list)")
    args = parser.parse_args()

    report = args.out / f"{args.name}.lyrdb"
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        deck = Path(flow_home) / DECK
        if not deck.is_file():
            raise CheckError(f"no deck at {deck}")
        expected = deck_rules(deck)

        if not args.report_only:
            if args.gds is None or not args.gds.is_file():
                raise CheckError(f"no GDS at {args.gds}")
            folder = args.out / f"{args.name}_tiles"
            folder.mkdir(parents=True, exist_ok=True)
            report.unlink(missing_ok=True)

            # Tile reports are reused only for the same GDS file and the same tiles.
            points = None
            if args.points:
                if not args.points.is_file():
                    raise CheckError(f"no points at {args.points}")
                try:
                    points = [tuple(float(value) for value in line.split()[:2])
                              for line in args.points.read_text().splitlines() if line.strip()]
                except ValueError:
                    raise CheckError(f"unreadable points in {args.points}")
                if not points or any(len(point) != 2 for point in points):
                    raise CheckError(f"no points in {args.points}")
            status = args.gds.stat()
            source = f"{args.gds.resolve()} {status.st_size} {status.st_mtime_ns} {args.tile:g} {args.halo:g} " \
                     f"{points}\n"
            stamp = folder / "source.txt"
            resume = args.resume and stamp.is_file() and stamp.read_text() == source
            if not resume:
                for old in list(folder.glob("tile_*.lyrdb")) + list(folder.glob("tile_*.log")):
                    old.unlink()
                stamp.write_text(source)
            start = time.monotonic()
            top, die, columns, rows, tiles = make_tiles(args.gds, folder, args.tile, args.halo, points)
            split = time.monotonic() - start
            cores = sorted(os.sched_getaffinity(0))[:args.threads]
            run_tiles(tiles, folder, deck, cores, args.timeout, resume)
            merge_reports(top, die, columns, rows, tiles, folder, args.tile, expected, report, bool(points))
            where = f"{len(tiles)} windows" if points else f"{columns} x {rows} tiles"
            print(f"check_drc_die: {top}, {die.width():.2f} x {die.height():.2f} um in {where} of "
                  f"{args.tile:g} um with {args.halo:g} um of halo, {time.monotonic() - start:.0f} s "
                  f"({split:.0f} s to cut) on {len(cores)} cores")
        counts = read_report(report)
        missing = sorted(expected - set(counts))
        if missing:
            raise CheckError(f"{len(missing)} rules of the deck absent from {report}, first {missing[0]}")
        if args.counts:
            with open(args.counts, "w") as table:
                table.write(f"# markers per rule of the kit's deck, written by scripts/check_drc_die.py --counts\n")
                table.write(f"# {args.label or (args.gds.name if args.gds else report.name)}, whole die in tiles of "
                            f"{args.tile:g} um with {args.halo:g} um of halo\n")
                table.write("rule,markers\n")
                for rule in sorted(counts):
                    table.write(f"{rule},{counts[rule]}\n")
        if args.against:
            return compare(counts, read_counts(args.against, expected), [r for r in args.zero.split(",") if r],
                           report, args.rules_only)
    except CheckError as error:
        print(f"FAIL check_drc_die: {error}")
        return 1

    failed = []
    print(f"{'rule':<24} {'markers':>8}  class")
    for rule in sorted(counts):
        if counts[rule]:
            print(f"{rule:<24} {counts[rule]:>8}  {'stock' if rule in STOCK else 'NOT STOCK'}")
            if rule not in STOCK:
                failed.append(rule)
    print(f"check_drc_die: {sum(counts.values())} markers in {sum(1 for c in counts.values() if c)} of "
          f"{len(counts)} rules, report {report}")
    if failed:
        print(f"FAIL check_drc_die: rules beyond a stock block's: {', '.join(failed)}")
        return 1
    print("PASS check_drc_die: only rules that the stock block breaks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
