#!/usr/bin/env python3
"""Writes the stamp of a flow stage, which lists the SHA-256 of each input file and the value of each setting.

The stamp is rewritten only when that list changes. Its date then moves when the content of an input does,
and the stage's outputs can depend on the stamp's date instead of the inputs' dates.
"""

import argparse
import hashlib
import os
import sys


def manifest_lines(settings, inputs):
    lines = {}
    for setting in settings:
        name, equals, value = setting.partition("=")
        if not equals or not name:
            sys.exit(f"stage_stamp: setting '{setting}' is not NAME=VALUE")
        lines[f"setting {name}"] = f"setting {name}={' '.join(value.split())}"
    for path in inputs:
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            sys.exit(f"stage_stamp: input {path}: {error.strerror}")
        lines[path] = f"{digest}  {path}"
    return lines


def read_manifest(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        return None
    lines = {}
    for line in text.splitlines():
        key = line.partition("=")[0] if line.startswith("setting ") else line.partition("  ")[2]
        lines[key] = line
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="+", help="input files, in the order the stage reads them")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable that changes the stage's result")
    args = parser.parse_args()

    lines = manifest_lines(args.setting, args.inputs)
    previous = read_manifest(args.stamp)
    if previous is not None and list(previous.values()) == list(lines.values()):
        return

    # Replaced whole, since an interrupted write must leave the old stamp or the new one
    folder = os.path.dirname(args.stamp)
    if folder:
        os.makedirs(folder, exist_ok=True)
    partial = args.stamp + ".part"
    with open(partial, "w") as handle:
        handle.write("".join(line + "\n" for line in lines.values()))
    os.replace(partial, args.stamp)

    name = os.path.basename(args.stamp)
    if previous is None:
        print(f"{name}: new")
        return
    changed = [key for key in lines if previous.get(key) != lines[key]]
    removed = [key for key in previous if key not in lines]
    if not changed and not removed:
        changed = ["input order"]
    print(f"{name}: changed " + ", ".join(changed + [f"{key} (removed)" for key in removed]))


if __name__ == "__main__":
    main()
