"""Gives the flat netlist plain identifiers for Icarus Verilog, and cuts its SDF to the clock network.

The flow writes flattened names as escaped identifiers (\\u_clock_mux.u_gate_a), and the SDF
escapes their dots and brackets. Icarus reads an escaped dot in an SDF path as a level of
hierarchy, so both files get every escaped name with its dots and brackets turned into
underscores (u_clock_mux_u_gate_a), and the benches name cells that way.

Icarus looks up every SDF entry among the 90,000 cells of the flat top, at about 30 ms an entry,
so the whole SDF would take hours to annotate. The SDF is therefore cut to the clock network:
the cells that carry a clock from the clock ports to the clock pins (the mux's ICGs, NANDs,
AO22 and inverter, the tree's buffers and inverters and the clock gates), the wires between
them, and the wires into the clock pins of one leaf flop and one SRAM. Every other cell keeps the unit delays
of its model. Each kept path keeps its late value and its unconditional delay, since Icarus
rejects most COND expressions.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist  # noqa: E402

CLOCK_PORTS = ("clk_a", "clk_b", "reg_clk", "scan_clk")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
MUX_ROOTS = re.compile(r"^\\?u_clock_mux\.(u_gate_a|u_gate_b|u_pass_a|u_pass_b|u_scan_and|u_clock_or|u_reg_scan_inv|u_reg_clock_mux)$")


class Names:
    def __init__(self):
        self.mapped = {}
        self.taken = set()

    def plain(self, name):
        if name not in self.mapped:
            base = re.sub(r"[^A-Za-z0-9_]", "_", name)
            if not re.match(r"[A-Za-z_]", base):
                base = "_" + base
            candidate = base
            suffix = 0
            while candidate in self.taken:
                suffix += 1
                candidate = f"{base}_{suffix}"
            self.taken.add(candidate)
            self.mapped[name] = candidate
        return self.mapped[name]


def map_netlist(source, target, names):
    with open(source) as handle:
        text = handle.read()
    names.taken.update(re.findall(r"(?<![\\\w$])([A-Za-z_][\w$]*)", text))
    mapped = re.sub(r"\\(\S+)\s", lambda match: names.plain(match.group(1)) + " ", text)
    with open(target, "w") as handle:
        handle.write(mapped)


def clock_network(netlist):
    """Instance names (unescaped) of the cells that pass a clock on, traced from the clock ports, and for
    each clock pin those cells reach, the clock gates (outside the mux) on its way from the ports."""
    masters, outputs, loads = read_netlist(netlist)
    cells = set()
    gates_at = {}
    pending = [(port, ()) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net, gates = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master = masters[name]
            gates_at.setdefault(name.lstrip("\\") + "/" + pin, gates)
            passed = gates
            if PASS_THROUGH.match(master) and pin == "A":
                output = (name, "Y")
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = (name, "GCLK")
                if not MUX_ROOTS.match(name):
                    passed = gates + (name.lstrip("\\"),)
            elif MUX_ROOTS.match(name) and not CLOCK_GATE.match(master):
                output = (name, "Y")
            else:
                continue
            cells.add(name.lstrip("\\"))
            if output in outputs:
                pending.append((outputs[output], passed))
    return cells, gates_at


def write_watch(path, names, gates_at, leaf, sram):
    """Defines of the cells the clock switch bench watches, by their plain names: the leaf flop and the clock
    gate above it, if any, and the SRAM clock pin."""
    lines = []
    for label, pin in (("LEAF", leaf + "/CLK"), ("SRAM", sram)):
        if pin not in gates_at:
            sys.exit(f"flat_names: {pin} is not on the clock network")
        cell, port = pin.rsplit("/", 1)
        lines.append(f"{label}_CELL {names.mapped.get(cell, cell)}")
        lines.append(f"{label}_PORT {port}")
        gates = gates_at[pin]
        if len(gates) > 1:
            sys.exit(f"flat_names: {pin} is behind {len(gates)} clock gates, and the bench opens one")
        if gates:
            lines.append(f"{label}_GATE {names.mapped.get(gates[0], gates[0])}")
        print(f"flat_names: {label.lower()} {pin} behind {gates[0] if gates else 'no clock gate'}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def cut_sdf(source, target, names, network, watched):
    kept_cells = 0
    kept_wires = 0
    with open(source) as handle:
        text = handle.read().rstrip()
    if not text.endswith(")"):
        sys.exit(f"flat_names: {source} does not end its DELAYFILE")
    blocks = re.split(r"(?m)^ \(CELL\s*$", text[:-1])
    header = blocks[0]
    with open(target, "w") as output:
        output.write(re.sub(r"(?m)^\s*\((VOLTAGE|PROCESS|TEMPERATURE)\b.*\n", "", header))
        for block in blocks[1:]:
            instance = re.search(r"\(INSTANCE\s*(\S*?)\)", block)
            name = unescape(instance.group(1)) if instance else ""
            if name and name not in network:
                continue
            lines = []
            skipping = 0
            for line in block.splitlines(keepends=True):
                stripped = line.strip()
                if skipping:
                    skipping += line.count("(") - line.count(")")
                    continue
                if re.match(r"\((TIMINGCHECK|COND)\b", stripped):
                    skipping = line.count("(") - line.count(")")
                    continue
                line = re.sub(r"\(([-0-9.]*):[-0-9.]*:([-0-9.]+)\)", r"(\2)", line)
                if stripped.startswith("(INSTANCE") and name:
                    line = line.replace(instance.group(1), names.mapped.get(name, name))
                wire = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(\s.*)$", line, re.S)
                if wire:
                    source_pin, load_pin = unescape(wire.group(2)), unescape(wire.group(3))
                    load_cell = load_pin.rsplit("/", 1)[0]
                    if load_cell not in network and load_pin not in watched:
                        continue
                    kept_wires += 1
                    line = wire.group(1) + plain_pin(source_pin, names) + " " + plain_pin(load_pin, names) + wire.group(4)
                lines.append(line)
            output.write(" (CELL\n" + "".join(lines))
            if name:
                kept_cells += 1
        output.write(")\n")
    print(f"flat_names: SDF cut to {kept_cells} clock network cells and {kept_wires} wires")


def plain_pin(pin, names):
    if "/" not in pin:
        return pin
    cell, port = pin.rsplit("/", 1)
    return names.mapped.get(cell, cell) + "/" + port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--sdf", nargs=2, metavar=("SDF", "OUTPUT"))
    parser.add_argument("--leaf", default="u_output.out_data[31]")
    parser.add_argument("--sram", default="u_coef.u_bank0.u_macro/clk")
    parser.add_argument("--watch", metavar="FILE")
    arguments = parser.parse_args()

    names = Names()
    map_netlist(arguments.netlist, arguments.output, names)
    print(f"flat_names: {len(names.mapped)} escaped names made plain")
    network, gates_at = clock_network(arguments.netlist)
    if not any(MUX_ROOTS.match(name) for name in network):
        sys.exit("flat_names: the clock mux's cells were not found on the clock network")
    if arguments.watch:
        write_watch(arguments.watch, names, gates_at, arguments.leaf, arguments.sram)
    if arguments.sdf:
        cut_sdf(arguments.sdf[0], arguments.sdf[1], names, network, {arguments.leaf + "/CLK", arguments.sram})


if __name__ == "__main__":
    main()
