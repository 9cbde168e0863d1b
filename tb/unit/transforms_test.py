#!/usr/bin/env python3
"""Stimulus and checks of the transform unit bench.

Usage: transforms_test.py SIMULATOR WORKDIR MODE SEED [--blocks N] [--bad]
MODE is fft, ifft or chain. SIMULATOR is the bench binary built by bic_transforms.sh.
--bad corrupts one expected word, to show that the check fails.
Exit status 0 only when every check passed.
"""

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import transform_model as model  # noqa: E402

LATENCY = 144
N = 128


def pack(value, width):
    return int(value) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Input blocks

def fft_block(rng):
    n = np.arange(N)
    kind = rng.choice(["random", "random", "corner", "corner_random", "dc", "alternate", "worst", "tone", "small", "zero"])
    if kind == "random":
        return kind, rng.integers(-8192, 8192, N), rng.integers(-8192, 8192, N)
    if kind == "corner":
        cosine = np.array([1, 1, 0, -1, -1, -1, 0, 1])[n % 8]
        sine = np.array([0, 1, 1, 1, 0, -1, -1, -1])[n % 8]
        return kind, 8191 * cosine, 8191 * sine
    if kind == "corner_random":
        return kind, rng.choice([-8192, 8191], N), rng.choice([-8192, 8191], N)
    if kind == "dc":
        value = rng.choice([-8192, 8191])
        return kind, np.full(N, value), np.full(N, rng.choice([-8192, 8191]))
    if kind == "alternate":
        sign = np.where(n % 2 == 0, 1, -1)
        return kind, np.where(sign > 0, 8191, -8192), np.where(sign > 0, -8192, 8191)
    if kind == "worst":
        k = rng.integers(0, N)
        cosine = np.sign(np.round(np.cos(2 * np.pi * k * n / N), 12))
        sine = np.sign(np.round(np.sin(2 * np.pi * k * n / N), 12))
        return kind, np.where(cosine < 0, -8192, 8191 * cosine), np.where(sine < 0, -8192, 8191 * sine)
    if kind == "tone":
        k = rng.integers(0, N)
        phase = 2 * np.pi * (k * n / N + rng.random())
        return kind, np.round(8191 * np.cos(phase)).astype(np.int64), np.round(8191 * np.sin(phase)).astype(np.int64)
    if kind == "small":
        return kind, rng.integers(-40, 41, N), rng.integers(-40, 41, N)
    return kind, np.zeros(N, dtype=np.int64), np.zeros(N, dtype=np.int64)


def ifft_block(rng):
    kind = rng.choice(["random", "medium", "corner", "impulse", "spectrum", "negative", "small"])
    if kind == "random":
        return kind, rng.integers(-32768, 32768, N), rng.integers(-32768, 32768, N)
    if kind == "medium":
        return kind, rng.integers(-2048, 2048, N), rng.integers(-2048, 2048, N)
    if kind == "corner":
        return kind, rng.choice([-32768, 32767], N), rng.choice([-32768, 32767], N)
    if kind == "impulse":
        re = np.zeros(N, dtype=np.int64)
        im = np.zeros(N, dtype=np.int64)
        position = rng.integers(0, N)
        re[position] = rng.choice([-32768, 32767, 16384])
        im[position] = rng.choice([-32768, 32767, 0])
        return kind, re, im
    if kind == "spectrum":
        re, im = model.fft(rng.integers(-8192, 8192, N), rng.integers(-8192, 8192, N))
        return kind, re[0], im[0]
    if kind == "negative":
        return kind, np.full(N, -32768), np.full(N, -32768)
    return kind, rng.integers(-3, 4, N), rng.integers(-3, 4, N)


# Schedule

def schedule(rng, blocks, make_block, width):
    """Cycle words (reset, flush, first, valid, data) and the list of input slots."""
    words = []
    slots = []

    def idle(count, reset=0):
        for _ in range(count):
            words.append((reset, 0, 0, 0, pack(rng.integers(0, 1 << 30), 2 * width)))

    idle(4, reset=1)
    idle(int(rng.integers(0, 40)))
    made = 0
    while made < blocks:
        run = int(rng.integers(1, 12))
        start_flush = 1
        for index in range(run):
            valid = int(rng.random() < 0.85)
            kind, re, im = make_block(rng)
            first_cycle = len(words)
            slot = {"first": first_cycle, "valid": valid, "kind": kind, "re": np.array(re), "im": np.array(im), "length": N}
            # the last slot of a run may be cut short by the next run, which
            # then starts at once
            cut = N
            if index == run - 1 and made + 1 < blocks and rng.random() < 0.3:
                cut = int(rng.integers(1, N))
            for position in range(cut):
                data = (pack(re[position], width) << width) | pack(im[position], width)
                if not valid:
                    data = pack(rng.integers(0, 1 << 30), 2 * width)
                words.append((0, start_flush if position == 0 else 0, int(position == 0), valid, data))
            start_flush = 0
            slot["length"] = cut
            slots.append(slot)
            made += 1
        gap = rng.choice(["none", "short", "long", "reset"], p=[0.45, 0.25, 0.2, 0.1])
        if slots[-1]["length"] < N:
            gap = "none"
        if gap == "short":
            idle(int(rng.integers(1, 60)))
        elif gap == "long":
            idle(int(rng.integers(130, 420)))
        elif gap == "reset":
            idle(int(rng.integers(0, 200)))
            idle(int(rng.integers(1, 4)), reset=1)
            idle(int(rng.integers(0, 10)))
    idle(2 * LATENCY + 2 * N + 20)
    return words, slots


def write_words(path, words):
    with open(path, "w") as handle:
        for reset, flush, first, valid, data in words:
            handle.write("%010x\n" % ((reset << 36) | (flush << 35) | (first << 34) | (valid << 33) | data))


def number(text, base):
    # an unknown or floating bit from a four-state simulator reads as -1
    try:
        return int(text, base)
    except ValueError:
        return -1


def read_output(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            rows.append((number(fields[0], 2), number(fields[1], 2), number(fields[2], 16), number(fields[3], 16),
                         number(fields[4], 2), number(fields[5], 2), number(fields[6], 16)))
    return rows


# Checks

class Checker:
    def __init__(self, name):
        self.name = name
        self.errors = 0
        self.blocks = 0
        self.words = 0
        self.skipped = 0

    def fail(self, text):
        self.errors += 1
        if self.errors <= 20:
            print("%s: %s" % (self.name, text))


def check_stream(checker, words, slots, outputs, latency, expected_of, with_position, corrupt, restart_delay):
    """outputs: per cycle (valid, first, position, data); expected_of(slot) gives (re, im) by position.

    restart_delay is the number of cycles from a flush to the new run's first word at the input
    of the last transform, whose stage counters it restarts."""
    flushes = [cycle for cycle, word in enumerate(words) if word[1]]
    resets = [cycle for cycle, word in enumerate(words) if word[0]]
    firsts = {slot["first"]: slot for slot in slots}
    flush_array = np.array(flushes)
    reset_array = np.array(resets)

    def any_between(array, low, high):
        # any entry with low < entry <= high
        if len(array) == 0:
            return False
        return bool(np.any((array > low) & (array <= high)))

    def first_between(array, low, high):
        hits = array[(array > low) & (array <= high)] if len(array) else array
        return int(hits.min()) if len(hits) else None

    corrupted = False
    output_firsts = set()
    starts = sorted(firsts)
    settled = resets[0] + 1 if resets else 0
    for cycle, (valid, first, position, data) in enumerate(outputs):
        if cycle >= settled and (valid < 0 or first < 0):
            checker.fail("unknown tag at cycle %d" % cycle)
        if first == 1 and cycle >= settled:
            output_firsts.add(cycle)
            if cycle - latency not in firsts:
                checker.fail("first at cycle %d without an input first %d cycles before" % (cycle, latency))
    for slot in slots:
        start = slot["first"]
        out = start + latency
        # a reset before the first word leaves drops the block, one during its
        # output ends it after the reset cycle
        stopped = any_between(reset_array, start - 1, out - 1)
        reset_cut = first_between(reset_array, out - 1, out + N - 1)
        # a flush drops the block only up to the cycle in which its first word
        # is due to leave, and a block already leaving goes on to its end
        flushed = first_between(flush_array, start, out - 1)
        # words of a leaving block computed after the counters restart are not its transform
        restarted = first_between(flush_array, out - 1, out + N - 1)
        compared_until = out + N if restarted is None else restarted + restart_delay
        if not stopped and flushed is None and out < len(outputs):
            if out not in output_firsts:
                checker.fail("no output first for the slot at cycle %d" % start)
        live = slot["valid"] and slot["length"] == N and not stopped and flushed is None
        # the window ends where the next slot's first word leaves
        later = [first for first in starts if first > start]
        window = out + N
        if later:
            window = min(window, later[0] + latency)
        last = window
        if reset_cut is not None:
            last = min(last, reset_cut + 1)
        if live and last <= out:
            live = False
        expected = expected_of(slot) if live else None
        if live:
            checker.blocks += 1
        for position in range(N):
            cycle = out + position
            if cycle >= len(outputs) or cycle >= window:
                break
            valid, first, out_position, data = outputs[cycle]
            should = live and cycle < last
            if with_position and not stopped and flushed is None and (reset_cut is None or cycle <= reset_cut) and cycle >= settled:
                if out_position != position:
                    checker.fail("position %d at cycle %d, expected %d" % (out_position, cycle, position))
            if valid != int(should):
                checker.fail("valid %d at cycle %d (slot at %d, position %d, flush at %s)" % (valid, cycle, start, position, flushed))
                continue
            if should and cycle >= compared_until:
                checker.skipped += 1
            elif should:
                re, im = expected
                want = (pack(re[position], 16) << 16) | pack(im[position], 16)
                if corrupt and not corrupted:
                    want ^= 1
                    corrupted = True
                checker.words += 1
                if data != want:
                    checker.fail("slot at %d (%s) position %d: got (%d, %d), expected (%d, %d)" % (
                        start, slot["kind"], position, signed(data >> 16, 16), signed(data, 16), signed(want >> 16, 16), signed(want, 16)))
    # every valid output word must belong to some live slot
    claimed = 0
    for valid, _, _, _ in outputs[settled:]:
        claimed += valid
    if claimed != checker.words + checker.skipped:
        checker.fail("%d valid words out, %d expected" % (claimed, checker.words + checker.skipped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("simulator")
    parser.add_argument("workdir")
    parser.add_argument("mode", choices=["fft", "ifft", "chain"])
    parser.add_argument("seed", type=int)
    parser.add_argument("--blocks", type=int, default=300)
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--plusargs", default="")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.workdir, exist_ok=True)
    base = os.path.join(arguments.workdir, "%s_%d" % (arguments.mode, arguments.seed))

    if arguments.mode in ("fft", "chain"):
        fft_words, fft_slots = schedule(rng, arguments.blocks, fft_block, 14)
        ifft_words = [(w[0], 0, 0, 0, 0) for w in fft_words]
        ifft_slots = []
    else:
        ifft_words, ifft_slots = schedule(rng, arguments.blocks, ifft_block, 16)
        fft_words = [(w[0], 0, 0, 0, 0) for w in ifft_words]
        fft_slots = []
    write_words(base + "_fft.hex", fft_words)
    write_words(base + "_ifft.hex", ifft_words)

    command = [arguments.simulator, "+fft=%s_fft.hex" % base, "+ifft=%s_ifft.hex" % base,
               "+out=%s_out.txt" % base, "+cycles=%d" % len(fft_words)]
    if arguments.mode == "chain":
        command.append("+chain")
    command += arguments.plusargs.split()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    if result.returncode != 0 or "BENCH DONE" not in result.stdout:
        print(result.stdout[-2000:])
        print("FAIL %s seed %d: the simulation did not finish" % (arguments.mode, arguments.seed))
        return 1
    rows = read_output(base + "_out.txt")
    if len(rows) != len(fft_words):
        print("FAIL %s seed %d: %d output rows for %d cycles" % (arguments.mode, arguments.seed, len(rows), len(fft_words)))
        return 1

    checker = Checker(arguments.mode)
    if arguments.mode == "fft":
        outputs = [(r[0], r[1], r[2], r[3]) for r in rows]

        def expected(slot):
            re, im = model.fft(slot["re"], slot["im"])
            return re[0], im[0]
        check_stream(checker, fft_words, fft_slots, outputs, LATENCY, expected, True, arguments.bad, 0)
    elif arguments.mode == "ifft":
        outputs = [(r[4], r[5], 0, r[6]) for r in rows]

        def expected(slot):
            re, im = model.ifft(slot["re"], slot["im"])
            return re[0], im[0]
        check_stream(checker, ifft_words, ifft_slots, outputs, LATENCY, expected, False, arguments.bad, 0)
    else:
        outputs = [(r[4], r[5], 0, r[6]) for r in rows]
        errors = []

        def expected(slot):
            bins_re, bins_im = model.fft(slot["re"], slot["im"])
            re, im = model.ifft(bins_re, bins_im)
            errors.append(np.abs((re[0] + 1j * im[0]) - 2 * (slot["re"] + 1j * slot["im"])).max())
            return re[0], im[0]
        check_stream(checker, fft_words, fft_slots, outputs, 2 * LATENCY, expected, False, arguments.bad, LATENCY)
        # with unity coefficients the chain gives twice the input, up to rounding
        if errors:
            worst = max(errors)
            print("chain: largest distance from twice the input %.1f LSB over %d blocks" % (worst, len(errors)))
            if worst > 40:
                checker.fail("the chain is %.1f LSB from twice the input" % worst)
        else:
            checker.fail("no block went through the chain")

    if checker.blocks == 0:
        checker.fail("no valid block was checked")
    status = "PASS" if checker.errors == 0 else "FAIL"
    print("%s %s seed %d: %d blocks, %d words, %d words after a restart not compared, %d errors" % (
        status, arguments.mode, arguments.seed, checker.blocks, checker.words, checker.skipped, checker.errors))
    return 0 if checker.errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
