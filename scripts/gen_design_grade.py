#!/usr/bin/env python3
"""Writes design_1200.json, the design description of the 1,200 MHz grade, from design.json.

The JSON format has no comments, so the file itself cannot say that it is generated: this script and the README
say so. Only clk_a's period and target and the flow's constraint files differ between the grades.
"""

import argparse
import copy
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
GRADES = {"1200": {"period_ns": 0.833, "suffix": "_1200"}}


def grade_design(design, grade):
    settings = GRADES[grade]
    result = copy.deepcopy(design)
    clocks = [clock for clock in result["clocks"] if clock["port"] == "clk_a"]
    if len(clocks) != 1:
        raise ValueError("design.json has %d entries for clk_a" % len(clocks))
    clocks[0]["period_ns"] = settings["period_ns"]
    clocks[0]["target_ns"] = settings["period_ns"]
    renamed = []
    for path in result["flow"]["sdc"]:
        if not path.endswith(".sdc"):
            raise ValueError("unexpected constraint file %s" % path)
        renamed.append(path[:-4] + settings["suffix"] + ".sdc")
    result["flow"]["sdc"] = renamed
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed file and write nothing")
    arguments = parser.parse_args()
    design = json.loads((ROOT / "design.json").read_text())
    failed = False
    for grade in GRADES:
        target = ROOT / ("design_%s.json" % grade)
        text = json.dumps(grade_design(design, grade), indent=2) + "\n"
        for path in grade_design(design, grade)["flow"]["sdc"]:
            if not (ROOT / path).is_file():
                print("FAIL: %s names %s, which does not exist" % (target.name, path))
                failed = True
        if arguments.check:
            if not target.is_file() or target.read_text() != text:
                print("FAIL: %s differs from what scripts/gen_design_grade.py writes" % target.name)
                failed = True
        else:
            target.write_text(text)
    if failed:
        sys.exit(1)
    print("design_%s.json %s" % ("/".join(GRADES), "matches design.json" if arguments.check else "written"))


if __name__ == "__main__":
    main()
