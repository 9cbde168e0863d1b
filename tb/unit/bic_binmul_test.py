#!/usr/bin/env python3
"""Checks bic_binmul against the design plan's bin multiply, bit for bit."""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
LATENCY = 5

sys.path.insert(0, str(ROOT / "model"))
import bic_model  # noqa: E402


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def multiply(bin_word, coefficient):
    x_real = signed16(bin_word >> 16)
    x_imag = signed16(bin_word)
    c_real = signed16(coefficient >> 16)
    c_imag = signed16(coefficient)
    real = x_real * c_real - x_imag * c_imag
    imag = x_real * c_imag + x_imag * c_real
    real = saturate16((real + 8192) >> 14)
    imag = saturate16((imag + 8192) >> 14)
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def is_saturated(line):
    coefficient = 0x40000000 if line["unity"] else line["coefficient"]
    x_real, x_imag = signed16(line["data"] >> 16), signed16(line["data"])
    c_real, c_imag = signed16(coefficient >> 16), signed16(coefficient)
    parts = (x_real * c_real - x_imag * c_imag, x_real * c_imag + x_imag * c_real)
    return any(not -32768 <= (part + 8192) >> 14 <= 32767 for part in parts)


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def stimulus(seed):
    generator = random.Random(seed)
    extremes = [-32768, -32767, -16384, -1, 0, 1, 16383, 16384, 32767]
    lines = []
    for _ in range(4):
        lines.append(dict(reset=1, valid=0, first=0, flush=0, unity=0, position=0, data=0, coefficient=0))

    # Every pair of extreme components, both ways
    corners = [(a, b) for a in extremes for b in extremes]
    position = 0
    for index, (a, b) in enumerate(corners):
        c_real, c_imag = corners[(index * 7 + 3) % len(corners)]
        lines.append(dict(reset=0, valid=1, first=int(position == 0), flush=0, unity=0, position=position,
                          data=pack(a, b), coefficient=pack(c_real, c_imag)))
        position = (position + 1) % 128

    # Random blocks with unity slots, empty slots and flushes
    for block in range(40):
        valid = int(generator.random() > 0.15)
        unity = int(generator.random() < 0.2)
        flush_at = generator.randrange(128) if generator.random() < 0.15 else -1
        for position in range(128):
            mode = generator.random()
            if mode < 0.2:
                data = pack(generator.choice(extremes), generator.choice(extremes))
            else:
                data = generator.getrandbits(32)
            if mode < 0.1 or mode > 0.9:
                coefficient = pack(generator.choice(extremes), generator.choice(extremes))
            else:
                coefficient = generator.getrandbits(32)
            lines.append(dict(reset=0, valid=valid, first=int(position == 0), flush=int(position == flush_at),
                              unity=unity, position=position, data=data, coefficient=coefficient))
        if block == 20:
            for _ in range(3):
                lines.append(dict(reset=1, valid=1, first=1, flush=0, unity=0, position=0, data=0, coefficient=0))
    for _ in range(LATENCY + 2):
        lines.append(dict(reset=0, valid=0, first=0, flush=0, unity=0, position=0, data=0, coefficient=0))
    return lines


def expected(lines):
    """Outputs seen in cycle t + 5 for the bin of cycle t; index i is cycle i + 1."""
    outputs = [None] * len(lines)
    for cycle, line in enumerate(lines):
        out = cycle + LATENCY - 1
        if out >= len(lines):
            break
        window = lines[cycle:cycle + LATENCY]
        cleared = any(later["reset"] for later in window)
        flushed = any(later["flush"] for later in window)
        coefficient = 0x40000000 if line["unity"] else line["coefficient"]
        outputs[out] = dict(data=multiply(line["data"], coefficient),
                            valid=int(line["valid"] and not cleared and not flushed),
                            first=int(line["first"] and not cleared),
                            reset_seen=cleared)
    return outputs


def write_stimulus(lines, path):
    with open(path, "w") as handle:
        for line in lines:
            flags = (line["reset"] << 4) | (line["valid"] << 3) | (line["first"] << 2) | (line["flush"] << 1) | line["unity"]
            word = (flags << 123) | (line["position"] << 64) | (line["data"] << 32) | line["coefficient"]
            handle.write("%032x\n" % word)


def simulate(lines, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(tool + " not found")
    stimulus_path = work / "binmul_stimulus.hex"
    write_stimulus(lines, stimulus_path)
    binary = work / "binmul.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), str(ROOT / "tb/unit/bic_binmul_tb.v"),
                    str(ROOT / "rtl/bic_binmul.v"), str(ROOT / "rtl/bic_cmul_csa.v")], check=True)
    run = subprocess.run(["vvp", "-n", str(binary), "+stimulus=" + str(stimulus_path), "+cycles=%d" % len(lines)],
                         check=True, capture_output=True, text=True, timeout=600)
    if "BENCH DONE" not in run.stdout or "BENCH FAIL" in run.stdout:
        raise RuntimeError("bench did not finish cleanly:\n" + run.stdout[-2000:])
    observed = {}
    for text in run.stdout.splitlines():
        if text.startswith("OUT "):
            _, cycle, data, valid, first = text.split()
            observed[int(cycle)] = dict(data=int(data, 16) if "x" not in data else -1,
                                        valid=int(valid) if valid in "01" else -1,
                                        first=int(first) if first in "01" else -1)
    return observed


def compare(lines, observed, inject):
    wanted = expected(lines)
    if inject:
        for index, entry in enumerate(wanted):
            if entry is not None and entry["valid"]:
                entry["data"] ^= 1
                break
    failures = 0
    checked = 0
    for index, entry in enumerate(wanted):
        if entry is None:
            continue
        seen = observed.get(index)
        if seen is None:
            print("missing output at", index)
            failures += 1
            continue
        if seen["valid"] != entry["valid"] or seen["first"] != entry["first"]:
            print("tags differ at %d: valid %d first %d, expected %d %d"
                  % (index, seen["valid"], seen["first"], entry["valid"], entry["first"]))
            failures += 1
        elif entry["valid"] and seen["data"] != entry["data"]:
            print("data differs at %d: %08x, expected %08x" % (index, seen["data"], entry["data"]))
            failures += 1
        checked += entry["valid"]
    return checked, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-error", action="store_true", help="corrupt one expected product")
    arguments = parser.parse_args()
    lines = stimulus(arguments.seed)
    with tempfile.TemporaryDirectory() as folder:
        observed = simulate(lines, pathlib.Path(folder))
    checked, failures = compare(lines, observed, arguments.inject_error)

    # The official model must agree with this reading of the plan
    disagreements = 0
    for line in lines:
        coefficient = 0x40000000 if line["unity"] else line["coefficient"]
        x, c = line["data"], coefficient
        real, imag = bic_model.binmul([signed16(x >> 16)], [signed16(x)], [signed16(c >> 16)], [signed16(c)])
        disagreements += multiply(x, c) != pack(int(real[0]), int(imag[0]))
    print("bic_model.binmul disagrees on %d of %d products" % (disagreements, len(lines)))
    failures += disagreements
    saturated = sum(1 for line in lines if line["valid"] and is_saturated(line))
    print("bic_binmul: %d products compared, %d with a saturated component, %d mismatches" % (checked, saturated, failures))
    print("%d passed, %d failed" % (1 if failures == 0 else 0, 1 if failures else 0))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
