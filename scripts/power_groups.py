#!/usr/bin/env python3
"""Divides a sign-off power run by kind, by unit and by clock gating group, and estimates each group's saving."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Energy of the kit's SRAM views per edge of each clock pin, enabled or not
SRAM_CLOCK_ENERGY_J = 1.345e-12

MACROS = 7
CLOCK_PORTS = ("clk_a", "clk_b", "reg_clk", "scan_clk")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
UNITS = ("u_framer", "u_fft", "u_binmul", "u_coef", "u_lockin", "u_fitter", "u_ifft", "u_output", "u_regs",
         "u_clock_mux", "u_reset_core", "u_reset_reg", "u_reset_power", "top level flops", "ports",
         "unattributed")
FLAT = re.compile(r"^(_\d+_|(place|hold|wire|load_slew|input|output|clone|rebuffer|split|clkbuf|clkload|delaybuf)\w*)$")

FITTER_KEPT = (r"(busy|phase\[\d+\]|step\[\d+\]|count\[\d+\]|fit_start|fit_done|"
               r"integral_[iq]\[\d+\]|length\[\d+\]|level\[\d+\]|pilot_bins\[\d+\])$")


class AnalysisError(Exception):
    pass


def is_sequential(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


def is_macro(cell):
    return cell.startswith("fake")


# Inputs

def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise AnalysisError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise AnalysisError(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise AnalysisError(f"{path}:{number}: total of {name} is not the sum of its parts")
            instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise AnalysisError(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as annotations:
        for number, line in enumerate(annotations, 1):
            # The settings end where the loop that applies them begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                raise AnalysisError(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise AnalysisError(f"{path}: no activity")
    return activity


def read_nets(path):
    driver_of = {}
    loads_of = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["net", "driver", "loads"]:
            raise AnalysisError(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise AnalysisError(f"{path}:{number}: {len(fields)} fields")
            net, driver, loads = fields
            loads = loads.split()
            loads_of[driver] = loads
            for load in loads:
                driver_of[load] = driver
    return driver_of, loads_of


# Clock network

def clock_tree(instances, loads_of):
    """Walks from the clock ports through buffers, inverters, gates and ICGs down to the clock pins."""
    outputs = defaultdict(list)
    for pin in loads_of:
        if "/" in pin and not pin.startswith("port/"):
            instance, _ = pin.rsplit("/", 1)
            outputs[instance].append(pin)

    children = defaultdict(list)
    sinks = defaultdict(list)
    nodes = set()
    stack = [(None, "port/" + port) for port in CLOCK_PORTS if "port/" + port in loads_of]
    if len(stack) != len(CLOCK_PORTS):
        raise AnalysisError("a clock port is missing from the nets")
    other_pins = 0
    while stack:
        parent, driver = stack.pop()
        for load in loads_of.get(driver, []):
            if load.startswith("port/"):
                continue
            instance, pin = load.rsplit("/", 1)
            cell = instances.get(instance, {}).get("cell")
            if cell is None:
                raise AnalysisError(f"clock load {load} is not in the power table")
            if is_sequential(cell) or is_macro(cell):
                if pin in CLOCK_PINS:
                    sinks[parent].append(load)
                else:
                    other_pins += 1
                continue
            if instance in nodes:
                continue
            nodes.add(instance)
            children[parent].append(instance)
            for output in outputs[instance]:
                stack.append((instance, output))
    return nodes, children, sinks, other_pins


def tree_shares(instances, nodes, children, sinks, weights):
    """Splits each clock cell's power equally over the clock pins below it.

    A cell with no clock pin below it (the tree's dummy loads) adds its power to the cell that drives it.
    The leaf share of a pin is its part of the cell that drives it directly; the path share adds every
    cell above.
    """
    below = {}

    def collect(node):
        stack = [(node, False)]
        while stack:
            current, done = stack.pop()
            if done:
                pins = list(sinks.get(current, []))
                for child in children.get(current, []):
                    pins.extend(below[child])
                below[current] = pins
            elif current not in below:
                stack.append((current, True))
                stack.extend((child, False) for child in children.get(current, []))

    collect(None)
    local = {}
    for node in nodes:
        local[node] = instances[node]["total"] - instances[node]["leakage"]
        local[node] += sum(instances[child]["total"] - instances[child]["leakage"]
                           for child in children.get(node, []) if not below[child])

    leaf = defaultdict(float)
    path = defaultdict(float)
    node_units = {}
    for node in nodes:
        if not below[node]:
            continue
        for pin in sinks.get(node, []):
            leaf[pin] += local[node] / len(sinks[node])
        for pin in below[node]:
            path[pin] += local[node] / len(below[node])
        units = defaultdict(float)
        for pin in below[node]:
            instance = pin.rsplit("/", 1)[0]
            unit = unit_of_name(instance, instances[instance]["cell"])
            for name, share in ({unit: 1.0} if unit else weights[instance]).items():
                units[name] += share / len(below[node])
        node_units[node] = units

    # Dummy loads follow the cell that drives them
    for node in nodes:
        for child in children.get(node, []):
            if not below[child] and node in node_units:
                node_units[child] = node_units[node]
    return below, leaf, path, node_units


# Units

def unit_of_name(name, cell):
    """The unit of a named instance, or None for a cell of the flat names that synthesis and layout give."""
    if "." in name:
        return name.split(".")[0]
    if not FLAT.match(name) and is_sequential(cell):
        return "top level flops"
    return None


def attribute_logic(instances, loads_of, clock_nodes):
    """Gives each flat-named cell the units of what its outputs drive, through other flat cells.

    Flat-named flops (copies that repair made of a register) are treated the same way.
    """
    outputs = defaultdict(list)
    for pin in loads_of:
        if "/" in pin and not pin.startswith("port/"):
            outputs[pin.rsplit("/", 1)[0]].append(pin)

    weights = {}
    loops = 0

    def named_weight(instance):
        unit = unit_of_name(instance, instances[instance]["cell"])
        return None if unit is None else {unit: 1.0}

    for start in instances:
        if start in weights or start in clock_nodes or named_weight(start) is not None:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            instance, done = stack.pop()
            if instance in weights:
                continue
            loads = [load for output in outputs[instance] for load in loads_of[output]]
            if done:
                visiting.discard(instance)
                total = defaultdict(float)
                for load in loads:
                    if load.startswith("port/"):
                        total["ports"] += 1.0
                        continue
                    target = load.rsplit("/", 1)[0]
                    weight = named_weight(target)
                    if weight is None and target not in clock_nodes:
                        weight = weights.get(target)
                    if weight is None:
                        weight = {"unattributed": 1.0}
                    for unit, share in weight.items():
                        total[unit] += share
                count = sum(total.values())
                weights[instance] = ({unit: share / count for unit, share in total.items()}
                                     if count else {"unattributed": 1.0})
                continue
            if instance in visiting:
                loops += 1
                weights[instance] = {"unattributed": 1.0}
                continue
            visiting.add(instance)
            stack.append((instance, True))
            for load in loads:
                if load.startswith("port/"):
                    continue
                target = load.rsplit("/", 1)[0]
                if target not in weights and target not in clock_nodes and named_weight(target) is None:
                    if target not in instances:
                        raise AnalysisError(f"load {load} is not in the power table")
                    stack.append((target, False))
    return weights, loops


# Groups of the clock gating plan

def copies(instances, driver_of):
    """Flat-named flops that share their D net with a named flop, by the named flop."""
    named = {}
    for name, row in instances.items():
        if is_sequential(row["cell"]) and unit_of_name(name, row["cell"]) is not None and name + "/D" in driver_of:
            named[driver_of[name + "/D"]] = name
    found = defaultdict(list)
    for name, row in instances.items():
        if is_sequential(row["cell"]) and unit_of_name(name, row["cell"]) is None:
            original = named.get(driver_of.get(name + "/D"))
            if original is None:
                raise AnalysisError(f"flat-named flop {name} copies no named flop")
            found[original].append(name)
    return found


def groups(instances, driver_of):
    copied = copies(instances, driver_of)

    def flops_matching(pattern):
        regex = re.compile(pattern)
        names = [name for name, row in instances.items() if is_sequential(row["cell"]) and regex.match(name)]
        return sorted(names + [copy for name in names for copy in copied.get(name, [])])

    lockin = "u_lockin.u_derotator."
    stages = {
        1: r"(data_1|index_1|phase_1)\[\d+\]",
        2: r"(data_2|rotation_2)\[\d+\]",
        3: r"(data_3|w_real|w_imag|w_imag_negated|near_value)\[\d+\]",
        4: r"component\[\d\]\.middle\[\d+\]\[\d+\]",
        5: r"component\[\d\]\.(sum_high\[\d+\]|carry_high\[\d+\]|carry_low)",
        6: r"component\[\d\]\.result\[\d+\]",
    }
    table = []
    for bank in (0, 1):
        table.append({"name": f"coefficient bank {bank}", "gate": f"u_coef.u_bank{bank}.u_gate.u_icg",
                      "flops": [], "pins": [f"u_coef.u_bank{bank}.u_macro/clk"],
                      "enable": [("high", f"u_coef.u_bank{bank}.u_macro.ce_in")]})
    table.append({"name": "input buffer write port", "gate": "u_framer.u_buffer.u_write_gate.u_icg",
                  "flops": [], "pins": ["u_framer.u_buffer.u_macro/wclk"],
                  "enable": [("high", "u_framer.u_buffer.u_macro.wen_in")]})
    table.append({"name": "input buffer read port", "gate": "u_framer.u_buffer.u_read_gate.u_icg",
                  "flops": [], "pins": ["u_framer.u_buffer.u_macro/rclk"],
                  "enable": [("high", "u_framer.u_buffer.u_macro.ren_in")]})
    for channel in range(8):
        table.append({"name": f"integrator {channel}", "gate": f"u_lockin.integrator[{channel}].u_gate.u_icg",
                      "flops": flops_matching(rf"^u_lockin\.integrator\[{channel}\]\.integral_[iq]\[\d+\]$"),
                      "pins": [], "enable": [("high", f"u_lockin.match_delay[5][{channel}].D")]})
    table.append({"name": "snapshot", "gate": "u_lockin.u_snapshot_gate.u_icg",
                  "flops": flops_matching(r"^u_lockin\.result_[iq]\[\d+\]$"), "pins": [],
                  "enable": [("reset", None), ("high", "u_lockin.snapshot.D")]})
    table.append({"name": "block settings", "gate": "u_lockin.u_settings_gate.u_icg",
                  "flops": flops_matching(r"^u_lockin\.(phase_held|bins_held|length_held)\[\d+\]$"),
                  "pins": [], "enable": [("high", "u_fft.u_tags.out_first.D")]})
    table.append({"name": "derotator input register", "gate": "u_lockin.u_derotator.u_input_gate.u_icg",
                  "flops": flops_matching("^" + re.escape(lockin) + stages[1] + "$"), "pins": [],
                  "enable": [("match", 0)]})
    for stage in range(2, 7):
        table.append({"name": f"derotator stage {stage}", "gate": f"u_lockin.u_derotator.stage_gate[{stage}].u_icg",
                      "flops": flops_matching("^" + re.escape(lockin) + stages[stage] + "$"), "pins": [],
                      "enable": [("reset", None), ("match", stage - 1)]})
    table.append({"name": "fitter data path", "gate": "u_fitter.u_datapath_gate.u_icg",
                  "flops": [name for name in flops_matching(r"^u_fitter\.(?!" + FITTER_KEPT + r")")],
                  "pins": [], "enable": [("reset", None), ("high", "u_fitter.busy.D"), ("high", "u_fitter.fit_start.D"),
                                         ("drain", "u_fitter.busy.D")]})
    table.append({"name": "output data", "gate": "u_output.u_data_gate.u_icg",
                  "flops": flops_matching(r"^u_output\.out_data\[\d+\]$"), "pins": [],
                  "enable": [("reset", None), ("high", "u_output.out_valid.D"), ("falls", "u_output.out_valid.D")]})
    return table


def pin_activity(activity, name):
    if name not in activity:
        raise AnalysisError(f"no activity for {name}")
    return activity[name]


def channel_bins(activity):
    """The eight channels' bins if they stay constant through the workload, else None."""
    bins = []
    for channel in range(8):
        value = 0
        for bit in range(7):
            rate, duty = pin_activity(activity, f"u_lockin.bins_held[{7 * channel + bit}].D")
            if rate != 0 or duty not in (0.0, 1.0):
                return None
            value |= int(duty) << bit
        bins.append(value)
    return bins


def enable_duty(group, activity, period, reset_duty, bins, drain_cycles):
    """Duty of the OR of the enable's terms, which are disjoint or counted as an upper bound."""
    duty = 0.0
    notes = []
    for kind, argument in group["enable"]:
        if kind == "reset":
            duty += reset_duty
        elif kind == "high":
            duty += pin_activity(activity, argument)[1]
        elif kind == "falls":
            duty += pin_activity(activity, argument)[0] / 2 * period
        elif kind == "drain":
            falls = pin_activity(activity, argument)[0] / 2 * period
            if falls and drain_cycles is None:
                raise AnalysisError(f"{argument} falls in the workload, so --fitter-drain must be given")
            duty += falls * (drain_cycles or 0)
        elif kind == "match":
            # Channels on one bin match together, channels on distinct bins never in the same cycle
            stage = argument
            duties = [pin_activity(activity, f"u_lockin.match_delay[{stage}][{channel}].D")[1] for channel in range(8)]
            if bins is None:
                duty += sum(duties)
                notes.append("bins change in the workload, duty is the sum over channels (an upper bound)")
            else:
                first = {}
                for channel, value in enumerate(bins):
                    first.setdefault(value, channel)
                duty += sum(duties[channel] for channel in first.values())
    return min(duty, 1.0), notes


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level (report.json, power/, activity/)")
    parser.add_argument("nets", type=Path, help="nets of the same layout, from scripts/power_nets.py")
    parser.add_argument("--fitter-drain", type=int, help="cycles the fitter data path runs after busy falls")
    parser.add_argument("--json", type=Path, help="write the figures here as well")
    arguments = parser.parse_args()

    report = json.loads((arguments.signoff / "report.json").read_text())
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        if key not in figures:
            raise AnalysisError(f"report.json has no figure {key}")
    instances = read_instances(arguments.signoff / "power" / "instances.tsv")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    driver_of, loads_of = read_nets(arguments.nets)
    clock_rate = pin_activity(activity, "clk_a")[0] / 2
    period = 1.0 / clock_rate

    # Tables against the report
    table_mw = sum(row["total"] for row in instances.values()) * 1e3
    macro_table_mw = sum(row["total"] for row in instances.values() if is_macro(row["cell"])) * 1e3
    added_mw = (figures["macro_power_mw"] - macro_table_mw) / MACROS
    if abs(table_mw + MACROS * added_mw - figures["power_mw"]) > 0.01:
        raise AnalysisError(f"instances sum to {table_mw:.3f} mW, which with the macros' addition is not "
                            f"the report's {figures['power_mw']:.3f} mW")
    powered = [name for name, row in instances.items() if row["total"] > 0]
    on_nets = {pin.rsplit("/", 1)[0] for pin in list(driver_of) + list(loads_of) if not pin.startswith("port/")}
    missing = [name for name in powered if name not in on_nets]
    if missing:
        raise AnalysisError(f"{len(missing)} instances with power are on no net, e.g. {missing[:3]}")

    print("Power by kind (report.json)")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
        print(f"  {key:24s} {figures[key]:8.3f}")
    print(f"  instances {table_mw:.3f} mW, macros {macro_table_mw:.3f} mW in the table, "
          f"{added_mw:.3f} mW added to each of {MACROS}")

    # Clock tree
    nodes, children, sinks, other_pins = clock_tree(instances, loads_of)
    weights, loops = attribute_logic(instances, loads_of, nodes)
    below, leaf, path, node_units = tree_shares(instances, nodes, children, sinks, weights)
    tree_mw = sum(instances[node]["total"] for node in nodes) * 1e3
    clock_pins = below[None]
    print(f"\nClock network: {len(nodes)} cells, {tree_mw:.3f} mW, {len(clock_pins)} clock pins, "
          f"{other_pins} clock loads on other pins; leaf shares {sum(leaf.values()) * 1e3:.3f} mW, "
          f"path shares {sum(path.values()) * 1e3:.3f} mW")
    for macro_pin in sorted(pin for pin in clock_pins if is_macro(instances[pin.rsplit('/', 1)[0]]["cell"])):
        print(f"  {macro_pin:36s} leaf {leaf[macro_pin] * 1e6:7.2f} uW  path {path[macro_pin] * 1e6:7.2f} uW")

    # Units
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, row in instances.items():
        watts = row["total"]
        if not watts:
            continue
        cell = row["cell"]
        if name in nodes:
            kind = "clock tree"
            split = node_units.get(name) or {"unattributed": 1.0}
        else:
            if is_macro(cell):
                kind = "macros"
                watts += added_mw * 1e-3
            elif is_sequential(cell):
                kind = "flops"
            else:
                kind = "logic"
            unit = unit_of_name(name, cell)
            split = {unit: 1.0} if unit is not None else weights.get(name, {"unattributed": 1.0})
        for unit, share in split.items():
            by_unit[unit][kind] += watts * share * 1e3
    unknown = set(by_unit) - set(UNITS)
    if unknown:
        raise AnalysisError(f"instances in units outside the list: {sorted(unknown)}")
    kinds = ("flops", "logic", "clock tree", "macros")
    print(f"\nPower by unit, mW ({loops} cells in loops left unattributed)")
    print(f"  {'unit':18s}" + "".join(f"{kind:>11s}" for kind in kinds) + f"{'total':>10s}")
    column = defaultdict(float)
    for unit in UNITS:
        values = [by_unit[unit][kind] for kind in kinds]
        for kind, value in zip(kinds, values):
            column[kind] += value
        print(f"  {unit:18s}" + "".join(f"{value:11.3f}" for value in values) + f"{sum(values):10.3f}")
    print(f"  {'total':18s}" + "".join(f"{column[kind]:11.3f}" for kind in kinds) +
          f"{sum(column.values()):10.3f}")
    if abs(sum(column.values()) - figures["power_mw"]) > 0.01:
        raise AnalysisError("the units do not sum to the report's total")

    # Groups
    reset_duty = 1.0 - pin_activity(activity, "u_reset_core.released.D")[1]
    bins = channel_bins(activity)
    print(f"\nWorkload: {period * 1e12:.1f} ps a cycle, core reset asserted {reset_duty:.4%} of the time, "
          f"channel bins {bins if bins is not None else 'not constant'}")
    rows = []
    icg_reference = instances.get("u_fitter.u_capture_gate.u_icg")
    if icg_reference is None:
        raise AnalysisError("no reference ICG u_fitter.u_capture_gate.u_icg")
    buffers = [instances[node]["total"] for node in nodes if instances[node]["cell"].startswith("BUFx12f")]
    buffer_w = sum(buffers) / len(buffers)
    print(f"{'group':26s}{'flops':>6s}{'pins':>5s}{'flops mW':>9s}{'pins mW':>8s}{'leaf mW':>8s}{'path mW':>8s}"
          f"{'duty':>8s}{'gate duty':>10s}{'saving':>8s}{'cost':>7s}")
    for group in groups(instances, driver_of):
        if not group["flops"] and not group["pins"]:
            raise AnalysisError(f"group {group['name']} has no flops and no pins")
        flops_w = sum(instances[name]["internal"] for name in group["flops"])
        pins_w = 0.0
        for pin in group["pins"]:
            macro, name = pin.rsplit("/", 1)
            pins_w += SRAM_CLOCK_ENERGY_J * pin_activity(activity, f"{macro}.{name}")[0]
        clock_of = [name + "/CLK" for name in group["flops"]] + group["pins"]
        absent = [pin for pin in clock_of if pin not in clock_pins]
        if absent:
            raise AnalysisError(f"group {group['name']}: {len(absent)} clock pins not on the tree, e.g. {absent[:2]}")
        leaf_w = sum(leaf[pin] for pin in clock_of)
        path_w = sum(path[pin] for pin in clock_of)
        duty, notes = enable_duty(group, activity, period, reset_duty, bins, arguments.fitter_drain)
        gate_enable = activity.get(group["gate"] + ".ENA")
        saving_w = (flops_w + pins_w + leaf_w) * (1.0 - duty)
        cost_w = icg_reference["total"] + (buffer_w * duty if group["pins"] else 0.0)
        row = {"name": group["name"], "gate": group["gate"], "flops": len(group["flops"]), "pins": len(group["pins"]),
               "flops_mw": flops_w * 1e3, "pins_mw": pins_w * 1e3, "leaf_mw": leaf_w * 1e3, "path_mw": path_w * 1e3,
               "duty": duty, "gate_duty": gate_enable[1] if gate_enable else None,
               "saving_mw": saving_w * 1e3, "cost_mw": cost_w * 1e3, "notes": notes}
        rows.append(row)
        gate_text = f"{row['gate_duty']:.4f}" if gate_enable else "-"
        print(f"{row['name']:26s}{row['flops']:6d}{row['pins']:5d}{row['flops_mw']:9.3f}{row['pins_mw']:8.3f}"
              f"{row['leaf_mw']:8.3f}{row['path_mw']:8.3f}{duty:8.4f}{gate_text:>10s}{row['saving_mw']:8.3f}"
              f"{row['cost_mw']:7.3f}" + ("  " + "; ".join(notes) if notes else ""))
    saving = sum(row["saving_mw"] for row in rows)
    cost = sum(row["cost_mw"] for row in rows)
    expected = figures["power_mw"] - saving + cost
    print(f"{'total':26s}{sum(r['flops'] for r in rows):6d}{sum(r['pins'] for r in rows):5d}"
          f"{sum(r['flops_mw'] for r in rows):9.3f}{sum(r['pins_mw'] for r in rows):8.3f}"
          f"{sum(r['leaf_mw'] for r in rows):8.3f}{sum(r['path_mw'] for r in rows):8.3f}{'':18s}"
          f"{saving:8.3f}{cost:7.3f}")
    print(f"\nExpected with the gating: {figures['power_mw']:.3f} - {saving:.3f} + {cost:.3f} = {expected:.3f} mW")

    if arguments.json:
        arguments.json.write_text(json.dumps({"figures": figures, "units": {unit: dict(by_unit[unit]) for unit in UNITS},
                                              "groups": rows, "saving_mw": saving, "cost_mw": cost,
                                              "expected_mw": expected}, indent=1) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (AnalysisError, OSError, KeyError, ValueError) as error:
        sys.exit(f"power_groups: {error}")
