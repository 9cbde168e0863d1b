#!/usr/bin/env python3
"""Checks bic_fitter end to end, from lock-in integrals to the 128 bank words, against the plan's fitter."""

import argparse
import cmath
import math
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile

import numpy

import bic_fitter_reference as reference

ROOT = pathlib.Path(__file__).resolve().parents[2]

sys.path.insert(0, str(ROOT / "model"))
import bic_model  # noqa: E402
K = 1.6467602581210654
ABORT = 1
SPURIOUS_START = 2


def to_bins(signed):
    return [s % 128 for s in signed]


def integrals_for(values, length, generator, noise=True):
    """40-bit integrals whose mean over 2^L blocks is each complex value."""
    out = []
    for value in values:
        real = int(round(value.real * (1 << length)))
        imag = int(round(value.imag * (1 << length)))
        if noise and length > 0:
            real += generator.randrange(1 << length)
            imag += generator.randrange(1 << length)
        real = max(-(1 << 39), min((1 << 39) - 1, real))
        imag = max(-(1 << 39), min((1 << 39) - 1, imag))
        out.append((real, imag))
    return out


def cases(seed):
    generator = random.Random(seed)
    pilots = to_bins([-60, -52, -44, -36, 36, 44, 52, 60])
    listing = []

    def add(name, integrals, length, level, bins, flags=0):
        listing.append(dict(name=name, integrals=integrals, length=length, level=level, bins=bins, flags=flags))

    # A perfect channel: r equals PILOT_LEVEL, so every gain is 16384
    perfect = complex(12000, 0)
    level = reference.vectoring(12000, 0)[0]
    add("flat", integrals_for([perfect] * 8, 4, generator, noise=False), 4, level, pilots)
    rotated = 12000 * cmath.exp(0.7j)
    level_rotated = reference.vectoring(round(rotated.real), round(rotated.imag))[0]
    add("flat rotated", integrals_for([complex(round(rotated.real), round(rotated.imag))] * 8, 0, generator, noise=False),
        0, level_rotated, pilots)

    # Random gains and phases
    for index in range(4):
        length = generator.randrange(16)
        values = [generator.uniform(3000, 30000) * cmath.exp(1j * generator.uniform(-math.pi, math.pi)) for _ in range(8)]
        add("random %d" % index, integrals_for(values, length, generator), length, generator.randrange(10000, 50000),
            pilots, flags=SPURIOUS_START if index == 1 else 0)

    # Half-sample delay: channel c sees exp(-j 2 pi s_c 0.5 / 128)
    values = [15000 * cmath.exp(-2j * math.pi * (b if b < 64 else b - 128) * 0.5 / 128) for b in pilots]
    add("half-sample delay", integrals_for(values, 2, generator), 2, round(15000 * K), pilots)
    values = [15000 * cmath.exp(-2j * math.pi * (b if b < 64 else b - 128) * 3 / 128) for b in pilots]
    add("three-sample delay", integrals_for(values, 0, generator), 0, round(15000 * K), pilots)

    # Unordered, equal and one-bin-apart channels
    values = [generator.uniform(5000, 20000) * cmath.exp(1j * generator.uniform(-3, 3)) for _ in range(8)]
    add("unordered", integrals_for(values, 1, generator), 1, 25000, to_bins([10, -20, 30, 5, 5, 60, -64, 0]),
        flags=ABORT)
    add("equal bins", integrals_for(values, 1, generator), 1, 25000, to_bins([7] * 8))
    add("adjacent bins", integrals_for(values, 3, generator), 3, 25000, to_bins([-4, -3, -2, -1, 0, 1, 2, 63]))
    add("descending", integrals_for(values, 3, generator), 3, 25000, to_bins([60, 40, 20, 0, -20, -40, -60, -64]))

    # Zero magnitude, saturated gain, saturated means, negative real parts, extreme integrals
    values = [0, 0, complex(1, 0), complex(-1, 0), complex(-20000, 100), complex(-20000, -100), complex(3, -2), 0]
    add("zero and tiny", integrals_for(values, 0, generator, noise=False), 0, 40000, pilots)
    extremes = [((1 << 39) - 1, -(1 << 39)), (-(1 << 39), (1 << 39) - 1), (-(1 << 39), -(1 << 39)),
                ((1 << 39) - 1, (1 << 39) - 1), (1 << 34, -(1 << 30)), (-5, 7), (0, -(1 << 39)), (123456789, -987654321)]
    add("extreme L 0", extremes, 0, 65535, pilots)
    add("extreme L 15", extremes, 15, 65535, to_bins([-64, -63, 0, 1, 62, 63, 20, 21]))
    add("pilot level 0", integrals_for(values, 2, generator), 2, 0, pilots)
    add("gain saturation", integrals_for([complex(100, 50)] * 8, 0, generator, noise=False), 0, 65535, pilots)
    return listing


def write_cases(listing, path):
    with open(path, "w") as handle:
        for case in listing:
            bins = 0
            for channel, value in enumerate(case["bins"]):
                bins |= value << (7 * channel)
            word_i = 0
            word_q = 0
            for channel, (real, imag) in enumerate(case["integrals"]):
                word_i |= (real & ((1 << 40) - 1)) << (40 * channel)
                word_q |= (imag & ((1 << 40) - 1)) << (40 * channel)
            line = (case["flags"] << 716) | (case["length"] << 712) | (case["level"] << 696) | (bins << 640)
            line |= (word_i << 320) | word_q
            handle.write("%0180x\n" % line)


def simulate(listing, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(tool + " not found")
    sources = ["tb/unit/bic_fitter_tb.v", "rtl/bic_fitter.v", "rtl/bic_fitter_multiplier.v", "rtl/bic_cmul_csa.v", "rtl/bic_cordic.v",
               "rtl/bic_divider.v", "rtl/bic_rom_atan.v", "rtl/bic_rom_reciprocal.v", "rtl/bic_rom_window.v",
               "rtl/bic_clock_gate.v", "tb/unit/bic_lockin_icg_model.v"]
    path = work / "fitter_cases.hex"
    write_cases(listing, path)
    binary = work / "fitter.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary)] + [str(ROOT / source) for source in sources], check=True)
    run = subprocess.run(["vvp", "-n", str(binary), "+cases=" + str(path), "+count=%d" % len(listing)],
                         check=True, capture_output=True, text=True, timeout=3000)
    if "BENCH DONE" not in run.stdout or "BENCH FAIL" in run.stdout:
        raise RuntimeError("bench did not finish cleanly:\n" + run.stdout[-3000:])
    banks = []
    for text in run.stdout.splitlines():
        fields = text.split()
        if fields and fields[0] == "BANK":
            banks.append(dict(cycles=int(fields[2]), fault=int(fields[3]), starts=int(fields[4]), words=[None] * 128))
        elif fields and fields[0] == "WORD":
            banks[-1]["words"][int(fields[1])] = None if "x" in fields[2] else int(fields[2], 16)
    return banks


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-error", action="store_true", help="corrupt one expected word")
    arguments = parser.parse_args()
    listing = cases(arguments.seed)
    with tempfile.TemporaryDirectory() as folder:
        banks = simulate(listing, pathlib.Path(folder))
    failures = 0
    if len(banks) != len(listing):
        print("%d banks, expected %d" % (len(banks), len(listing)))
        failures += 1
    for number, (case, bank) in enumerate(zip(listing, banks)):
        words, info = reference.fit(case["integrals"], case["length"], case["level"], case["bins"])
        official = bic_model.fit([i for i, _ in case["integrals"]], [q for _, q in case["integrals"]],
                                 case["length"], case["level"], case["bins"])["words"]
        if official != words:
            print("    bic_model.fit disagrees with this reading of the plan")
            failures += 1
        if arguments.inject_error and number == 3:
            words[17] ^= 1 << 40
        wrong = [a for a in range(128) if bank["words"][a] != words[a]]
        status = "ok" if not wrong and not bank["fault"] else "FAILED"
        if wrong or bank["fault"]:
            failures += 1
        first = info["windowed"][0]
        print("%-20s %6d cycles  gains %s  C[0] = (%d, %d)  %s"
              % (case["name"], bank["cycles"], info["gains"][:3], first[0], first[1], status))
        for address in wrong[:4]:
            seen = bank["words"][address]
            print("    address %3d: %s, expected %016x" % (address, "x" if seen is None else "%016x" % seen, words[address]))
        if bank["fault"]:
            print("    busy or fit_start misbehaved (fit_start pulses: %d)" % bank["starts"])
    # The plan's arithmetic gives (16383, 4) for a perfect flat channel
    flat = reference.fit(listing[0]["integrals"], listing[0]["length"], listing[0]["level"], listing[0]["bins"])[1]
    flat_values = set(flat["windowed"])
    print("flat channels: U %s, C %s" % (sorted(set(flat["unwindowed"])), sorted(flat_values)))
    if len(flat_values) != 1:
        print("flat channels do not give one coefficient")
        failures += 1
    # The window must confine the half-sample delay to taps -16 to 16
    delay = next(case for case in listing if case["name"] == "half-sample delay")
    info = reference.fit(delay["integrals"], delay["length"], delay["level"], delay["bins"])[1]
    distance = numpy.minimum(numpy.arange(128), 128 - numpy.arange(128))
    leaks = {}
    for key in ("unwindowed", "windowed"):
        taps = numpy.fft.ifft(numpy.array([complex(a, b) for a, b in info[key]]) / 16384)
        leaks[key] = abs(taps[distance > 16]).max()
    print("half-sample delay: largest tap beyond 16 is %.1e before the window, %.1e after"
          % (leaks["unwindowed"], leaks["windowed"]))
    if leaks["windowed"] > 1e-4:
        failures += 1
    print("bic_fitter: %d fits compared word for word, %d mismatching" % (len(banks), failures))
    print("%d passed, %d failed" % (int(failures == 0), int(failures != 0)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
