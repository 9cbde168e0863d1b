#!/usr/bin/env python3
"""Checks bic_coef_store cycle by cycle against a model of its interface rules."""

import argparse
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLAGS = ("reset", "boundary", "fit_write", "fit_read", "fit_start", "fit_done", "host_write", "host_swap")


def bitrev7(value):
    return int("{:07b}".format(value)[::-1], 2)


class Store:
    def __init__(self):
        self.memory = [[None] * 128, [None] * 128]
        self.active = 0
        self.pending = 0
        self.valid = [0, 0]

    def step(self, line):
        swap_now = line["boundary"] and self.pending
        read_bank = self.active ^ swap_now
        idle = 1 - read_bank
        word = self.memory[read_bank][line["read_address"]]
        out = dict(coef=None if word is None else word & 0xFFFFFFFF,
                   unity=int(line["reset"] or not self.valid[read_bank]), rdata=None)
        if line["fit_write"]:
            self.memory[idle][line["fit_address"]] = line["fit_data"]
        elif line["host_write"]:
            self.memory[idle][bitrev7(line["host_index"])] = (line["host_data"] << 32) | line["host_data"]
        elif line["fit_read"]:
            out["rdata"] = self.memory[idle][line["fit_address"]]
        if line["reset"]:
            self.active, self.pending, self.valid = 0, 0, [0, 0]
        else:
            write = line["fit_write"] or line["host_write"]
            waits = self.pending and not swap_now
            mark = line["fit_done"] or line["host_swap"]
            self.active = read_bank
            if mark:
                self.pending = 1
            elif swap_now or write:
                self.pending = 0
            if mark:
                self.valid[idle] = 1
            elif write or (line["fit_start"] and not waits):
                self.valid[idle] = 0
        out["flags"] = "%d%d%d" % (self.valid[0], self.valid[1], self.active)
        return out


def quiet(generator):
    line = {flag: 0 for flag in FLAGS}
    line.update(read_address=generator.randrange(128), fit_address=0, host_index=0, host_data=0, fit_data=0)
    return line


def stimulus(seed):
    generator = random.Random(seed)
    lines = []

    def add(count=1, **fields):
        for _ in range(count):
            line = quiet(generator)
            line.update(fields)
            lines.append(line)

    add(3, reset=1)

    def host_load(gap):
        for index in range(128):
            add(host_write=1, host_index=index, host_data=generator.getrandbits(32))
            add(gap)

    def fit_load():
        add(fit_start=1)
        add(generator.randrange(1, 5))
        for address in range(128):
            add(fit_write=1, fit_address=address, fit_data=generator.getrandbits(64))
        for address in generator.sample(range(128), 40):
            add(fit_read=1, fit_address=address)
            if generator.random() < 0.3:
                add(fit_write=1, fit_address=address, fit_data=generator.getrandbits(64))
        add(fit_done=1)

    def blocks(count):
        for _ in range(count):
            add(boundary=1)
            add(generator.randrange(20, 130))

    # Unity until the first swap, then host and fitter banks in turn
    blocks(2)
    host_load(2)
    add(host_swap=1)
    blocks(3)
    fit_load()
    blocks(2)
    fit_load()
    add(5)
    # A fit that starts while its bank still waits for the boundary
    add(fit_start=1)
    blocks(1)
    for address in range(128):
        add(fit_write=1, fit_address=address, fit_data=generator.getrandbits(64))
    add(fit_done=1)
    blocks(2)
    # A host write that withdraws a waiting swap
    host_load(0)
    add(host_swap=1)
    add(4)
    add(host_write=1, host_index=5, host_data=0x12345678)
    blocks(3)
    add(host_swap=1)
    add(boundary=1, fit_start=1)
    blocks(2)
    # A reset keeps the contents but clears the flags
    add(2, reset=1)
    blocks(2)
    host_load(1)
    add(host_swap=1, boundary=1)
    blocks(2)
    # Random traffic
    for _ in range(6000):
        line = quiet(generator)
        choice = generator.random()
        if choice < 0.25:
            line.update(fit_write=1, fit_address=generator.randrange(128), fit_data=generator.getrandbits(64))
        elif choice < 0.5:
            line.update(fit_read=1, fit_address=generator.randrange(128))
        elif choice < 0.6:
            line.update(host_write=1, host_index=generator.randrange(128), host_data=generator.getrandbits(32))
        line["boundary"] = int(generator.random() < 0.05)
        line["fit_start"] = int(generator.random() < 0.01)
        line["fit_done"] = int(generator.random() < 0.01)
        line["host_swap"] = int(generator.random() < 0.01)
        line["reset"] = int(generator.random() < 0.002)
        lines.append(line)
    add(3)
    return lines


def write_stimulus(lines, path):
    with open(path, "w") as handle:
        for line in lines:
            flags = 0
            for flag in FLAGS:
                flags = (flags << 1) | line[flag]
            word = (flags << 184) | (line["read_address"] << 176) | (line["fit_address"] << 168)
            word |= (line["host_index"] << 160) | (line["host_data"] << 128) | line["fit_data"]
            handle.write("%048x\n" % word)


def simulate(lines, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(tool + " not found")
    models = [ROOT / "rtl/bic_sram_sp128x64.v", ROOT / "tb/models/fakeram7_128x64.v", ROOT / "rtl/bic_clock_gate.v",
              ROOT / "tb/unit/bic_lockin_icg_model.v"]
    for model in models:
        if not model.exists():
            raise RuntimeError("missing " + str(model))
    models = [str(model) for model in models]
    path = work / "coef_stimulus.hex"
    write_stimulus(lines, path)
    binary = work / "coef.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), str(ROOT / "tb/unit/bic_coef_store_tb.v"),
                    str(ROOT / "rtl/bic_coef_store.v")] + models, check=True)
    run = subprocess.run(["vvp", "-n", str(binary), "+stimulus=" + str(path), "+cycles=%d" % len(lines)],
                         check=True, capture_output=True, text=True, timeout=600)
    if "BENCH DONE" not in run.stdout or "BENCH FAIL" in run.stdout:
        raise RuntimeError("bench did not finish cleanly:\n" + run.stdout[-2000:])
    observed = []
    for text in run.stdout.splitlines():
        if text.startswith("OUT "):
            observed.append(text.split()[2:])
    return observed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-error", action="store_true", help="corrupt one expected flag")
    arguments = parser.parse_args()
    lines = stimulus(arguments.seed)
    with tempfile.TemporaryDirectory() as folder:
        observed = simulate(lines, pathlib.Path(folder))
    store = Store()
    failures = 0
    compared = dict(coef=0, unity=0, rdata=0, swaps=0)
    last_active = 0
    for cycle, line in enumerate(lines):
        want = store.step(line)
        if arguments.inject_error and cycle == len(lines) // 2:
            want["flags"] = want["flags"][:2] + str(1 - int(want["flags"][2]))
        coef, unity, rdata, flags = observed[cycle]
        problems = []
        if flags != want["flags"]:
            problems.append("flags %s, expected %s" % (flags, want["flags"]))
        if cycle > 3 and unity != str(want["unity"]):
            problems.append("unity %s, expected %d" % (unity, want["unity"]))
        if want["coef"] is not None and not want["unity"]:
            compared["coef"] += 1
            if "x" in coef or int(coef, 16) != want["coef"]:
                problems.append("coef_data %s, expected %08x" % (coef, want["coef"]))
        if want["rdata"] is not None:
            compared["rdata"] += 1
            if "x" in rdata or int(rdata, 16) != want["rdata"]:
                problems.append("fit_rdata %s, expected %016x" % (rdata, want["rdata"]))
        compared["unity"] += want["unity"]
        compared["swaps"] += int(want["flags"][2]) != last_active
        last_active = int(want["flags"][2])
        if problems:
            failures += 1
            if failures < 20:
                print("cycle %d: %s" % (cycle, "; ".join(problems)))
    print("bic_coef_store: %d cycles, %d coefficient reads, %d idle-bank reads, %d unity cycles, %d swaps, %d mismatching cycles"
          % (len(lines), compared["coef"], compared["rdata"], compared["unity"], compared["swaps"], failures))
    print("%d passed, %d failed" % (int(failures == 0), int(failures != 0)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
