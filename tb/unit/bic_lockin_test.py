#!/usr/bin/env python3
"""Checks bic_lockin against the design plan's lock-in: derotation, integration and periods."""

import argparse
import math
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]

sys.path.insert(0, str(ROOT / "model"))
import bic_model  # noqa: E402


def bitrev7(value):
    return int("{:07b}".format(value)[::-1], 2)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def twiddle(phase):
    return (round(16384 * math.cos(2 * math.pi * phase / 128)),
            round(-16384 * math.sin(2 * math.pi * phase / 128)))


MODEL_DISAGREEMENTS = []


def derotate(word, bin_index, block_phase):
    x_real, x_imag = signed16(word >> 16), signed16(word)
    w_real, w_imag = twiddle(bin_index * block_phase % 128)
    result = ((x_real * w_real - x_imag * w_imag + 8192) >> 14,
              (x_real * w_imag + x_imag * w_real + 8192) >> 14)
    if bic_model.derotate(x_real, x_imag, bin_index, block_phase) != result:
        MODEL_DISAGREEMENTS.append((word, bin_index, block_phase))
    return result


def pack(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def block_bins(kind, start, generator):
    """The 128 bins of the block whose first new sample is start, in bin order."""
    if kind == "random":
        return [generator.getrandbits(32) for _ in range(128)]
    if kind == "extreme":
        corners = [-32768, 32767, -32767, 0]
        return [pack(generator.choice(corners), generator.choice(corners)) for _ in range(128)]
    samples = numpy.arange(start - 32, start + 96)
    signal = 100.0 * numpy.exp(2j * numpy.pi * 5 * samples / 128)
    if kind == "pilot":
        signal += 70.0 * numpy.exp(2j * numpy.pi * -20 * samples / 128)
        return [pack(round(value.real), round(value.imag)) for value in numpy.fft.fft(signal)]
    signal += 60.0 * numpy.exp(2j * numpy.pi * (12 * samples / 128 + 0.3))
    signal += 80.0 * numpy.exp(2j * numpy.pi * 3.5 * samples / 128)
    signal += 50.0 * numpy.exp(-2j * numpy.pi * 64 * samples / 128)
    signal += generator.gauss(0, 1) * numpy.exp(2j * numpy.pi * generator.random() * samples)
    spectrum = numpy.fft.fft(signal)
    clip = lambda value: max(-32768, min(32767, int(round(value))))
    return [pack(clip(value.real), clip(value.imag)) for value in spectrum]


class Stream:
    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.bins = [0] * 8
        self.length = 0
        self.sample = 0

    def line(self, **fields):
        entry = dict(reset=0, valid=0, first=0, flush=0, update=0, position=0, phase=0,
                     length=self.length, bins=list(self.bins), dropped=0, clear=0, data=0)
        entry.update(fields)
        self.lines.append(entry)

    def idle(self, count):
        for _ in range(count):
            self.line()

    def reset(self, count=3, clear_after=0):
        # The register block clears the results once no snapshot is on its way, from the
        # reset's second cycle on, or later when the acknowledge is still to come
        for index in range(count):
            self.line(reset=1, valid=1, first=1, clear=int(clear_after == 0 and index > 0))
        if clear_after:
            self.idle(clear_after - 1)
            self.line(clear=1)

    def slot(self, valid=1, kind="tones", flush_at=None, update_at=None, new_bins=None, new_length=None,
             dropped_from=None):
        start = self.sample
        phase = (start - 32) % 128
        values = block_bins(kind, start, self.generator)
        for position in range(128):
            if position == update_at:
                if new_bins is not None:
                    self.bins = list(new_bins)
                if new_length is not None:
                    self.length = new_length
            # A dropped block reads as not valid from the cycle its mask bit is set
            dropped = int(dropped_from is not None and position >= dropped_from)
            self.line(valid=valid and not dropped, first=int(position == 0), flush=int(position == flush_at),
                      update=int(position == update_at), position=position, dropped=dropped,
                      phase=phase if position == 0 else self.generator.randrange(128),
                      data=values[bitrev7(position)])
        self.sample += 96


def expected_snapshots(lines):
    """Block-level reading of the plan's lock-in, applied to the cycle stream."""
    snapshots = []
    integrals = None
    count = 0
    restart = True
    waiting_update = False
    live = False
    run_block_zero = True
    settings = None
    words = {}
    dropped_before = 0
    for line in lines:
        if line["reset"]:
            integrals, count, restart, waiting_update, live, run_block_zero = None, 0, True, False, False, True
            dropped_before = 0
            continue
        # A dropped block reaching the lock-in starts the period again
        if line["dropped"] and not dropped_before:
            restart = True
        dropped_before = line["dropped"]
        if line["first"]:
            settings = dict(phase=line["phase"], bins=list(line["bins"]), length=line["length"])
            if line["update"] or waiting_update:
                restart = True
            waiting_update = False
            # A run's block 0 is never integrated
            live = bool(line["valid"]) and not run_block_zero
            if line["valid"]:
                run_block_zero = False
            words = {}
        elif line["update"]:
            waiting_update = True
        if line["flush"]:
            restart = True
            live = False
            run_block_zero = True
            continue
        if not (live and line["valid"]):
            continue
        words[line["position"]] = line["data"]
        if line["position"] != 127:
            continue
        if restart or integrals is None:
            integrals = [(0, 0)] * 8
            count = 0
            restart = False
        for channel, bin_index in enumerate(settings["bins"]):
            real, imag = derotate(words[bitrev7(bin_index)], bin_index, settings["phase"])
            integrals[channel] = (integrals[channel][0] + real, integrals[channel][1] + imag)
        count += 1
        if count >= 1 << settings["length"]:
            snapshots.append(list(integrals))
            integrals = [(0, 0)] * 8
            count = 0
    return snapshots


def scenario(seed):
    generator = random.Random(seed)
    stream = Stream(generator)
    stream.idle(2)
    stream.reset()
    stream.idle(5)
    # Two channels on bin 5, neighbours 0 and 64 at positions 0 and 1, bin 127 at position 127
    first_bins = [5, 5, 12, 0, 64, 127, 3, 124]
    stream.slot(update_at=0, new_bins=first_bins, new_length=0)
    for _ in range(4):
        stream.slot()
    stream.slot(update_at=0, new_length=2)
    for _ in range(9):
        stream.slot(kind=generator.choice(["tones", "pilot", "random"]))
    # Update in mid-block, applied at the next boundary
    stream.slot(update_at=50, new_bins=[100, 33, 33, 4, 5, 6, 7, 8], new_length=1)
    for _ in range(5):
        stream.slot(kind="random")
    # Empty slots inside a period
    stream.slot(valid=0)
    stream.slot()
    stream.slot(valid=0)
    stream.slot(kind="extreme")
    stream.slot(kind="extreme")
    # Flush in mid-block, then a new grid after a gap
    stream.slot(flush_at=70)
    stream.idle(37)
    stream.slot(valid=0)
    for _ in range(4):
        stream.slot(kind="random")
    # A period that ends just before a flush and just before an update
    stream.slot(update_at=0, new_length=0)
    stream.slot()
    stream.idle(1)
    stream.line(flush=1)
    stream.idle(20)
    stream.slot()
    stream.slot(update_at=0, new_bins=[0, 1, 2, 3, 125, 126, 127, 64])
    stream.slot(update_at=0, new_length=3)
    for _ in range(17):
        stream.slot(kind=generator.choice(["tones", "random", "extreme"]))
    # Dropped blocks, from their first bin, part way, and two in a row as a framer fault marks them
    stream.slot(update_at=0, new_bins=first_bins, new_length=2)
    for _ in range(6):
        stream.slot()
    stream.slot(dropped_from=0)
    for _ in range(3):
        stream.slot(kind=generator.choice(["tones", "pilot", "random"]))
    # The block that would end the period
    stream.slot(dropped_from=120)
    for _ in range(5):
        stream.slot(kind="random")
    stream.slot(dropped_from=70)
    stream.slot(dropped_from=0)
    for _ in range(9):
        stream.slot(kind=generator.choice(["tones", "random"]))
    stream.slot(update_at=0, new_length=0)
    stream.slot()
    stream.slot(dropped_from=30)
    stream.slot(valid=0)
    stream.slot(dropped_from=1)
    for _ in range(3):
        stream.slot()
    stream.slot(update_at=0, new_length=3)
    stream.slot()
    # Reset in mid-period
    stream.slot(flush_at=None)
    stream.reset(2)
    stream.slot(update_at=0, new_bins=first_bins, new_length=1)
    for _ in range(4):
        stream.slot()
    # Reset right after a period end, with the results cleared only later
    stream.slot()
    stream.idle(12)
    stream.reset(2, clear_after=25)
    stream.slot(update_at=0, new_length=0)
    for _ in range(3):
        stream.slot()
    stream.idle(20)
    return stream.lines


def write_stimulus(lines, path):
    with open(path, "w") as handle:
        for line in lines:
            flags = (line["reset"] << 4) | (int(line["valid"]) << 3) | (line["first"] << 2) | (line["flush"] << 1) | line["update"]
            bins = 0
            for channel, value in enumerate(line["bins"]):
                bins |= value << (7 * channel)
            word = (flags << 123) | (line["position"] << 116) | (line["phase"] << 109) | (line["length"] << 105)
            word |= (bins << 49) | (line["dropped"] << 48) | (line["clear"] << 47) | line["data"]
            handle.write("%032x\n" % word)


def simulate(lines, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(tool + " not found")
    sources = ["tb/unit/bic_lockin_tb.v", "rtl/bic_lockin.v", "rtl/bic_lockin_derotator.v", "rtl/bic_cmul_csa.v", "rtl/bic_prefix_add.v", "rtl/bic_rom_cosine.v",
               "rtl/bic_clock_gate.v", "tb/unit/bic_lockin_icg_model.v"]
    path = work / "lockin_stimulus.hex"
    write_stimulus(lines, path)
    binary = work / "lockin.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary)] + [str(ROOT / source) for source in sources], check=True)
    run = subprocess.run(["vvp", "-n", str(binary), "+stimulus=" + str(path), "+cycles=%d" % len(lines)],
                         check=True, capture_output=True, text=True, timeout=1200)
    if "BENCH DONE" not in run.stdout or "BENCH FAIL" in run.stdout:
        raise RuntimeError("bench did not finish cleanly:\n" + run.stdout[-3000:])
    snapshots = []
    for text in run.stdout.splitlines():
        if text.startswith("SNAPSHOT "):
            _, cycle, word_i, word_q = text.split()
            if "x" in word_i or "x" in word_q:
                snapshots.append(None)
                continue
            value_i, value_q = int(word_i, 16), int(word_q, 16)
            channels = []
            for channel in range(8):
                real = (value_i >> (40 * channel)) & ((1 << 40) - 1)
                imag = (value_q >> (40 * channel)) & ((1 << 40) - 1)
                real -= (1 << 40) if real >> 39 else 0
                imag -= (1 << 40) if imag >> 39 else 0
                channels.append((real, imag))
            snapshots.append(channels)
    return snapshots


def convention_check(seed):
    """An on-bin pilot of amplitude A must derotate to about 128 A with no phase."""
    generator = random.Random(seed)
    worst = 0
    for block in range(6):
        start = 96 * block + 7
        words = block_bins("pilot", start, generator)
        real, imag = derotate(words[5], 5, (start - 32) % 128)
        worst = max(worst, abs(real - 12800), abs(imag))
        real, imag = derotate(words[108], 108, (start - 32) % 128)
        worst = max(worst, abs(real - 8960), abs(imag))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-error", action="store_true", help="corrupt one expected integral")
    arguments = parser.parse_args()
    lines = scenario(arguments.seed)
    wanted = expected_snapshots(lines)
    if arguments.inject_error:
        wanted[len(wanted) // 2][3] = (wanted[len(wanted) // 2][3][0] + 1, wanted[len(wanted) // 2][3][1])
    with tempfile.TemporaryDirectory() as folder:
        observed = simulate(lines, pathlib.Path(folder))
    failures = 0
    if len(observed) != len(wanted):
        print("snapshot count %d, expected %d" % (len(observed), len(wanted)))
        failures += 1
    for index, (seen, want) in enumerate(zip(observed, wanted)):
        if seen != want:
            failures += 1
            print("snapshot %d differs:\n  rtl   %s\n  model %s" % (index, seen, want))
    print("bic_model.derotate disagrees on %d derotations" % len(MODEL_DISAGREEMENTS))
    failures += len(MODEL_DISAGREEMENTS)
    worst = convention_check(arguments.seed)
    if worst > 4:
        print("on-bin pilot derotates to %d LSB off 128 A" % worst)
        failures += 1
    print("bic_lockin: %d cycles, %d snapshots compared, on-bin pilot within %d LSB, %d mismatches"
          % (len(lines), min(len(observed), len(wanted)), worst, failures))
    print("%d passed, %d failed" % (int(failures == 0), int(failures != 0)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
