"""Traces the scan chains of a flat citron_bic netlist for the shift simulation.

Each chain is followed from its scan_in port to its scan_out port through the SI pins of the
SDFH flops, across the buffers, inverters and delay cells that placement and hold repair put
in between. Every SDFH inverts (it has only QN), and so does every inverter on the way, so the
chain's polarity is the parity of both counts. A chain that forks, loops, ends on anything but
its own scan_out port or leaves a scan flop out is reported and fails.
"""
import re
import sys
from collections import defaultdict

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    module = re.search(r"\bmodule\s+citron_bic\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"scan_chains: no module citron_bic in {path}")

    masters = {}
    outputs = {}
    loads = defaultdict(list)
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(\w+)\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", body):
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return masters, outputs, loads


def next_stops(net, masters, outputs, loads):
    """SI pins and scan_out ports that a net reaches through pass-through cells, with the
    inverters crossed on the way to each."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            stops.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            master = masters[name]
            if PASS_THROUGH.match(master) and pin == "A" and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], inversions + (1 if INVERTING.match(master) else 0)))
            elif SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inversions))
    return stops


def trace(index, masters, outputs, loads, on_chain):
    net = f"scan_in[{index}]"
    length = 0
    inversions = 0
    while True:
        stops = next_stops(net, masters, outputs, loads)
        flops = [stop for stop in stops if stop[0] == "flop"]
        ports = [stop for stop in stops if stop[0] == "port"]
        if len(flops) > 1:
            return None, f"forks after {length} flops to {', '.join(stop[1] for stop in flops[:3])}"
        if flops and ports:
            return None, f"{ports[0][1]} taps the chain after {length} flops"
        if flops:
            name = flops[0][1]
            if name in on_chain:
                return None, f"reaches {name} a second time"
            on_chain.add(name)
            length += 1
            inversions += flops[0][2] + 1
            if (name, "QN") not in outputs:
                return None, f"{name} drives nothing from QN"
            net = outputs[(name, "QN")]
            continue
        if len(ports) != 1 or ports[0][1] != f"scan_out[{index}]":
            return None, f"ends after {length} flops on {ports[0][1] if ports else 'no scan_out port'}"
        return (length, (inversions + ports[0][2]) % 2), ""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST OUTPUT")
    masters, outputs, loads = read_netlist(sys.argv[1])

    on_chain = set()
    results = []
    failures = 0
    for index in range(CHAINS):
        result, error = trace(index, masters, outputs, loads, on_chain)
        if result is None:
            failures += 1
            print(f"chain {index}: FAIL, {error}")
            results.append((0, 0))
        else:
            print(f"chain {index}: {result[0]} flops, {'inverting' if result[1] else 'non-inverting'}")
            results.append(result)

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    print(f"scan_chains: {len(on_chain)} of {len(scan_flops)} scan flops on the {CHAINS} chains")
    if scan_flops - on_chain:
        failures += 1
        print(f"scan_chains: FAIL, {len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")

    # Two words a chain for $readmemh, the length and the polarity (1 inverting); a length of 0
    # marks a chain that could not be traced
    with open(sys.argv[2], "w") as output:
        output.write(f"// Generated by tb/netlist/scan_chains.py from {sys.argv[1]}\n")
        for length, polarity in results:
            output.write(f"{length:04x} {polarity:x}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
