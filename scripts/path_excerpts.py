#!/usr/bin/env python3
"""Copies the worst path of each mode's setup (SS) and hold (FF) report of a sign-off run into runs/paths."""

import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: ")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def worst_path(report):
    text = report.read_text().splitlines()
    paths = []
    current = None
    for line in text:
        if PATH_START.match(line):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            paths.append((float(match.group(1)), current))
            current = None
    if not paths:
        sys.exit(f"path_excerpts: no path with a slack line in {report}")
    return min(paths, key=lambda path: path[0])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: path_excerpts.py SIGNOFF_TIMING_FOLDER RUN_NAME OUTPUT_FOLDER")
    timing, run, output = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    output.mkdir(parents=True, exist_ok=True)
    for mode in ("fast", "slow", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"path_excerpts: {report} is missing")
            slack, lines = worst_path(report)
            header = (f"# Written by scripts/path_excerpts.py from {mode}/{corner}/{check}.rpt of {run}: "
                      f"the path of least slack ({slack * 1000:.1f} ps)\n")
            (output / f"{mode}_{check}_{corner}.txt").write_text(header + "\n".join(lines) + "\n")
            print(f"{mode} {check} {corner}: {slack * 1000:.1f} ps")


if __name__ == "__main__":
    main()
