"""Holds each Liberty view to the block's own timing of the same paths.

    python3 scripts/compare_views.py [--tolerance PS] [--table FILE] LIB=FIGURES ...

FIGURES is what scripts/compare_views.tcl wrote for the view's mode and corner. The figures without derates
are the ones held to the tolerance, since write_timing_model sets the SDC's derates aside; the derated ones
are printed beside them. The view has one clock-to-output arc, the latest, so the block's earliest output
is printed against it as a gap and not held to the tolerance.
"""
import argparse
import re
import sys

# The view reads its output tables at the chip's load alone and leaves out our own wire to the pin
# (about 0.3 fF, 1 ps at SS)
TOLERANCE_PS = 2.0
UNMODELLED = {"clock_to_output_min"}
ARCS = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output_max": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_to_output_min": ("rising_edge", {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_tree_max": ("max_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_tree_min": ("min_clock_tree_path", {"rise": "cell_rise", "fall": "cell_fall"}),
}


class CheckError(Exception):
    pass


# Liberty reading
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError("cannot read Liberty near '%s'" % text[position:position + 40])
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


def parse_group(stream):
    """Statements up to the closing brace: (name, args, body) for groups, (name, value) for attributes."""
    statements = []
    for kind, value in stream:
        if kind == "symbol" and value == "}":
            return statements
        if kind == "symbol" and value == ";":
            continue
        if kind == "symbol":
            raise CheckError("unexpected '%s' in Liberty" % value)
        name = value
        kind, value = next(stream)
        if value == ":":
            words = []
            for kind, value in stream:
                if kind == "symbol" and value == ";":
                    break
                if kind == "symbol" and value == "}":
                    raise CheckError("attribute %s has no ';'" % name)
                words.append(value)
            statements.append((name, " ".join(words)))
        elif value == "(":
            args = []
            for kind, value in stream:
                if kind == "symbol" and value == ")":
                    break
                if not (kind == "symbol" and value == ","):
                    args.append(value)
            kind, value = next(stream)
            if kind == "symbol" and value == "{":
                statements.append((name, args, parse_group(stream)))
            elif kind == "symbol" and value == ";":
                statements.append((name, args))
            else:
                raise CheckError("statement %s(%s) is neither a group nor an attribute" % (name, args))
        else:
            raise CheckError("cannot read Liberty statement %s" % name)
    raise CheckError("Liberty ends inside a group")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    kind, value = next(stream)
    if value != "library":
        raise CheckError("%s: does not start with a library group" % path)
    next(stream)
    name = next(stream)[1]
    next(stream)
    next(stream)
    return name, parse_group(stream)


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table_value(group, load):
    """A scalar table, or a one-dimensional table of load, read at load."""
    values = None
    index = None
    for statement in group[2]:
        if statement[0] == "values":
            values = numbers(" ".join(statement[1]))
        elif statement[0] == "index_1":
            index = numbers(" ".join(statement[1]))
        elif statement[0] not in ("index_2", "index_3"):
            continue
        else:
            raise CheckError("table with more than one axis")
    if values is None:
        raise CheckError("table without values")
    if index is None:
        if len(values) != 1:
            raise CheckError("scalar table with %d values" % len(values))
        return values[0]
    if len(index) != len(values) or load is None:
        raise CheckError("load table without a load, or of unequal length")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    return values[0]


def model_arcs(library):
    """{(pin, related pin, timing type): {table name: group}} of the one cell."""
    cells = [statement for statement in library if statement[0] == "cell"]
    if len(cells) != 1:
        raise CheckError("%d cells in the view, expected 1" % len(cells))
    arcs = {}

    def pins(statements):
        for statement in statements:
            if statement[0] == "pin":
                yield statement
            elif statement[0] == "bus":
                for inner in pins(statement[2]):
                    yield inner

    for pin in pins(cells[0][2]):
        name = pin[1][0]
        for statement in pin[2]:
            if statement[0] != "timing":
                continue
            attributes = {item[0]: item[1] for item in statement[2] if len(item) == 2}
            related = attributes.get("related_pin", name)
            key = (name, related, attributes.get("timing_type"))
            if key in arcs:
                raise CheckError("two timing groups for %s" % (key,))
            arcs[key] = {item[0]: item for item in statement[2] if len(item) == 3}
    return arcs


def read_loads(sdc):
    loads = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$", line.strip())
            if match:
                loads[match.group(2)] = float(match.group(1))
    return loads


def read_figures(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[2] not in ARCS or words[3] not in ("rise", "fall"):
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            rows.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5])))
    if not rows:
        raise CheckError("%s: no figures" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--sdc-folder", default="build/flow/handoff")
    parser.add_argument("--table")
    parser.add_argument("pairs", nargs="+", metavar="LIB=FIGURES")
    args = parser.parse_args()

    failures = 0
    worst = 0.0
    gap = 0.0
    derate = 0.0
    lines = []
    for pair in args.pairs:
        lib, _, figures = pair.partition("=")
        try:
            name, library = read_liberty(lib)
            arcs = model_arcs(library)
            rows = read_figures(figures)
            with open(figures) as handle:
                header = handle.readline().split()
            mode = header[header.index("mode") + 1]
            loads = read_loads("%s/citron_bic_%s.sdc" % (args.sdc_folder, mode))
        except (CheckError, OSError, StopIteration, ValueError, IndexError) as error:
            print("FAIL %s: %s" % (pair, error))
            failures += 1
            continue
        print("%s against %s" % (name, figures))
        for port, clock, arc, rf, nominal, derated in rows:
            timing_type, tables = ARCS[arc]
            related = port if arc.startswith("clock_tree") else clock
            group = arcs.get((port, related, timing_type), {}).get(tables[rf])
            try:
                if group is None:
                    raise CheckError("no %s %s arc" % (timing_type, tables[rf]))
                load = loads.get(port) if arc.startswith("clock_to_output") else None
                if arc.startswith("clock_to_output") and load is None:
                    raise CheckError("no set_load in the %s SDC" % mode)
                model = table_value(group, load)
            except CheckError as error:
                print("FAIL %s %s %s %s: %s" % (name, port, arc, rf, error))
                failures += 1
                continue
            difference = model - nominal
            if arc in UNMODELLED:
                status = "gap"
                gap = max(gap, abs(difference))
            else:
                worst = max(worst, abs(difference))
                derate = max(derate, abs(model - derated))
                status = "ok" if abs(difference) <= args.tolerance else "FAIL"
                if status == "FAIL":
                    failures += 1
            line = "%-4s %-10s %-14s %-8s %-20s %-4s %9.1f %9.1f %7.1f %9.1f %7.1f" % (
                status, name.replace("citron_bic_", ""), port, clock, arc, rf,
                model, nominal, difference, derated, model - derated)
            lines.append(line)

    heading = "%-4s %-10s %-14s %-8s %-20s %-4s %9s %9s %7s %9s %7s" % (
        "", "view", "port", "clock", "arc", "edge", "view", "block", "diff", "derated", "diff")
    print(heading)
    for line in lines:
        print(line)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(heading + "\n" + "\n".join(lines) + "\n")
    print("compare_views: %d figures, largest difference from the block without derates %.2f ps (tolerance %.2f ps)"
          % (len(lines), worst, args.tolerance))
    print("compare_views: not in the views: the earliest output up to %.1f ps before the view's clock-to-output, "
          "and the derates, up to %.1f ps on a figure that the views hold" % (gap, derate))
    if failures or not lines:
        print("compare_views: failed: %d" % failures)
        return 1
    print("compare_views: every figure within the tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
