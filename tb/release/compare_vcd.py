#!/usr/bin/env python3
"""Compare every signal that two instances of a VCD have in common, at every time step."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("old", help="scope of the release instance, e.g. twin_fitter_tb.old")
    parser.add_argument("new", help="scope of the gated instance")
    parser.add_argument("--from-ps", type=int, default=0, help="first time compared")
    parser.add_argument("--clocks", default="clk", help="a clock port of this name is gated in one instance and not compared")
    args = parser.parse_args()

    scope = []
    codes = {}
    with open(args.vcd) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = words[4] + (words[5] if len(words) > 6 and words[5].startswith("[") else "")
                path = ".".join(scope)
                for side, prefix in (("old", args.old), ("new", args.new)):
                    if path == prefix or path.startswith(prefix + "."):
                        relative = path[len(prefix):] + "." + name
                        codes.setdefault(relative, {})[side] = words[3]
            elif words[0] == "$enddefinitions":
                break

        clocks = [name for name, sides in codes.items() if name.split(".")[-1] == args.clocks]
        pairs = [(name, sides["old"], sides["new"]) for name, sides in codes.items()
                 if len(sides) == 2 and name not in clocks]
        only_new = sorted(name for name, sides in codes.items() if "old" not in sides)
        only_old = sorted(name for name, sides in codes.items() if "new" not in sides)
        if not pairs:
            print("FAIL compare_vcd: no signal in common between %s and %s" % (args.old, args.new))
            return 1

        values = {}
        first = {}
        time = 0
        steps = 0

        def compare():
            for name, old, new in pairs:
                if values.get(old) != values.get(new) and name not in first:
                    first[name] = time

        for line in vcd:
            if line.startswith("#"):
                if time >= args.from_ps:
                    compare()
                    steps += 1
                time = int(line[1:])
                continue
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
                values[code] = value.lstrip("0") or "0"
            else:
                values[line[1:]] = line[0]
        if time >= args.from_ps:
            compare()
            steps += 1

    print("compare_vcd: %d signals in common, %d time steps from %d ps" % (len(pairs), steps, args.from_ps))
    print("compare_vcd: clock ports not compared: %s" % " ".join(sorted(clocks)))
    print("compare_vcd: only in the gated instance: %s" % " ".join(only_new))
    if only_old:
        print("compare_vcd: only in the release instance: %s" % " ".join(only_old))
    if steps == 0:
        print("FAIL compare_vcd: nothing compared")
        return 1
    if first:
        for name, when in sorted(first.items(), key=lambda item: item[1])[:20]:
            print("FAIL compare_vcd: %s differs from %d ps" % (name, when))
        return 1
    print("PASS compare_vcd: every common signal equal at every step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
