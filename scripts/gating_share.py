#!/usr/bin/env python3
"""Gating coverage of the core clock on the workload: sinks behind a clock gate and the share of their edges gated off."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

from power_groups import AnalysisError, CLOCK_PINS, is_macro, is_sequential, pin_activity, read_activity, \
    read_instances, read_nets

# The mux's own source gates pass the selected clock and count as part of the root
ROOT_GATES = ("u_clock_mux.",)


def core_sinks(instances, loads_of):
    """Every flop and SRAM clock pin reached from clk_a, with the clock gates on its path."""
    outputs = defaultdict(list)
    for pin in loads_of:
        if "/" in pin and not pin.startswith("port/"):
            instance, _ = pin.rsplit("/", 1)
            outputs[instance].append(pin)
    if "port/clk_a" not in loads_of:
        raise AnalysisError("clk_a is missing from the nets")
    sinks = {}
    seen = set()
    stack = [("port/clk_a", ())]
    while stack:
        driver, gates = stack.pop()
        for load in loads_of.get(driver, []):
            if load.startswith("port/"):
                continue
            instance, pin = load.rsplit("/", 1)
            cell = instances.get(instance, {}).get("cell")
            if cell is None:
                raise AnalysisError(f"clock load {load} is not in the power table")
            if is_sequential(cell) or is_macro(cell):
                if pin in CLOCK_PINS:
                    sinks[load] = gates
                continue
            if instance in seen:
                continue
            seen.add(instance)
            path = gates
            if cell.startswith("ICG") and not instance.startswith(ROOT_GATES):
                path = gates + (instance,)
            for output in outputs[instance]:
                stack.append((output, path))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level (power/, activity/)")
    parser.add_argument("nets", type=Path, help="nets of the same layout, from scripts/power_nets.py")
    arguments = parser.parse_args()

    instances = read_instances(arguments.signoff / "power" / "instances.tsv")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    _, loads_of = read_nets(arguments.nets)
    clock_rate = pin_activity(activity, "clk_a")[0]
    sinks = core_sinks(instances, loads_of)
    if not sinks:
        raise AnalysisError("no sink on the core clock")

    rows = defaultdict(lambda: [0, 0, 0.0])
    for pin, gates in sinks.items():
        instance = pin.rsplit("/", 1)[0]
        kind = "SRAM clock pins" if is_macro(instances[instance]["cell"]) else "flops"
        rate = pin_activity(activity, pin.replace("/", "."))[0]
        if rate > clock_rate * 1.001:
            raise AnalysisError(f"{pin} toggles faster than clk_a")
        row = rows[kind]
        row[0] += 1
        row[1] += 1 if gates else 0
        row[2] += 1.0 - rate / clock_rate

    print(f"gating_share: clk_a {clock_rate / 2e9:.4f} GHz on the workload, {len(sinks)} sinks on the core clock")
    total = [0, 0, 0.0]
    for kind in ("flops", "SRAM clock pins"):
        count, gated, off = rows[kind]
        print(f"gating_share: {kind}: {gated} of {count} behind a clock gate ({100.0 * gated / count:.1f}%), "
              f"{100.0 * off / count:.1f}% of their edges gated off")
        total = [total[0] + count, total[1] + gated, total[2] + off]
    print(f"gating_share: all sinks: {total[1]} of {total[0]} behind a clock gate "
          f"({100.0 * total[1] / total[0]:.1f}%), {100.0 * total[2] / total[0]:.1f}% of their edges gated off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AnalysisError as error:
        print(f"gating_share: {error}")
        sys.exit(1)
