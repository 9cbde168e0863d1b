#!/usr/bin/env python3
"""Reads the flow's logs and fails on what the tools let pass with a warning."""
import re
import sys
from pathlib import Path

STAGES = {
    "global": {
        "2_floorplan.log": "FLOW floorplan done",
        "3_place_global.log": "FLOW global_place done",
        "3_global_report_fast.log": "FLOW report fast done",
        "3_global_report_slow.log": "FLOW report slow done",
        "3_global_report_shift.log": "FLOW report shift done",
    },
    "place": {
        "2_floorplan.log": "FLOW floorplan done",
        "3_place_global.log": "FLOW global_place done",
        "3_place.log": "FLOW place done",
        "3_report_fast.log": "FLOW report fast done",
        "3_report_slow.log": "FLOW report slow done",
        "3_report_shift.log": "FLOW report shift done",
    },
    "cts": {
        "4_cts.log": "FLOW cts done",
        "4_repair_shift.log": "FLOW repair shift done",
        "4_report_fast.log": "FLOW report fast done",
        "4_report_slow.log": "FLOW report slow done",
        "4_report_shift.log": "FLOW report shift done",
    },
    "route": {
        "5_route.log": "FLOW route done",
        "5_report_fast.log": "FLOW report fast done",
        "5_report_slow.log": "FLOW report slow done",
        "5_report_shift.log": "FLOW report shift done",
    },
    "final": {
        "5_eco_fast.log": "FLOW eco fast done",
        "5_eco_shift.log": "FLOW eco shift done",
        "6_finish.log": "FLOW finish done",
        "6_gds_vias_filled.log": "gds_vias: PASS",
        "6_final.log": "FLOW final done",
        "6_gds_vias_final.log": "gds_vias: PASS",
        "6_report_fast.log": "FLOW report fast done",
        "6_report_slow.log": "FLOW report slow done",
        "6_report_shift.log": "FLOW report shift done",
    },
}

RULES = [
    (re.compile(r"\[ERROR |^Error:"), "tool error"),
    (re.compile(r"\[WARNING STA-\d+\] (\w+ )?(port|pin|instance|cell|net|clock|library)s? '[^']*' not found|no valid objects"),
     "a constraint matches nothing"),
    (re.compile(r"^Endpoints without a bound: [1-9]"), "unconstrained endpoint"),
    (re.compile(r"\[(WARNING|ERROR) (MPL|DPL|ODB)-\d+\].*([Mm]acro|fakeram|fakeregfile)"), "illegal macro"),
    (re.compile(r"\[WARNING PDN-0110\]|\[WARNING PDN-0\d+\].*(not connected|unconnected|no connection)"), "unconnected supply"),
    (re.compile(r"\[(WARNING|ERROR) PSM-\d+\]"), "unconnected supply"),
    (re.compile(r"^Unconnected supply pins: [1-9]"), "unconnected supply"),
]

SUPPLY = (re.compile(r"^Unconnected supply pins: 0$"), "supply pin count")
CHECK_SETUP = [(re.compile(r"^check_setup: done$"), "check_setup"),
               (re.compile(r"^Endpoints without a bound: 0"), "endpoint bounds")]
REQUIRED = {
    "2_floorplan.log": [
        (re.compile(r"PSM-0040\] All shapes on net VDD are connected"), "VDD grid check"),
        (re.compile(r"PSM-0040\] All shapes on net VSS are connected"), "VSS grid check"),
        (re.compile(r"^Macro \S+ +fake\w+ +(R0|MY) at"), "macro placement", 7),
    ],
    "3_place_global.log": [SUPPLY],
    "3_place.log": [SUPPLY],
    "4_cts.log": [SUPPLY],
    "4_repair_shift.log": [SUPPLY],
    "5_route.log": [SUPPLY, (re.compile(r"^Router violations: 0$"), "router violations")],
    "5_eco_fast.log": [SUPPLY],
    "5_eco_shift.log": [SUPPLY],
    "6_finish.log": [SUPPLY],
    "6_gds_vias_filled.log": [],
    "6_final.log": [
        SUPPLY,
        (re.compile(r"PSM-0040\] All shapes on net VDD are connected"), "VDD grid check"),
        (re.compile(r"PSM-0040\] All shapes on net VSS are connected"), "VSS grid check"),
    ],
    "6_gds_vias_final.log": [],
}


def check(stage, log_dir):
    failures = []
    for name, marker in STAGES[stage].items():
        path = log_dir / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        lines = path.read_text(errors="replace").splitlines()
        if marker not in lines:
            failures.append(f"{name}: no '{marker}', the stage did not finish")
        for number, line in enumerate(lines, 1):
            for pattern, what in RULES:
                if pattern.search(line):
                    failures.append(f"{name}:{number}: {what}: {line.strip()}")
        for entry in REQUIRED.get(name, CHECK_SETUP if "report" in name else []):
            pattern, what = entry[0], entry[1]
            count = entry[2] if len(entry) > 2 else 1
            found = sum(1 for line in lines if pattern.search(line))
            if found != count:
                failures.append(f"{name}: {what}: {found} lines, expected {count}")
    return failures


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in STAGES:
        print("usage: check_flow_log.py global|place|cts|route|final LOG_DIR")
        return 2
    log_dir = Path(sys.argv[2])
    failures = check(sys.argv[1], log_dir)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_flow_log: {len(failures)} failures in {log_dir}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
