#!/bin/bash
# Unit runs of bic_fft and bic_ifft against tb/unit/transform_model.py
# Usage: tb/unit/bic_transforms.sh [blocks per run]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/transforms/unit
blocks=${1:-300}

for tool in verilator iverilog python3; do
    command -v $tool >/dev/null || { echo "FAIL: $tool is not installed"; exit 1; }
done

sources=(
    rtl/bic_fft.v rtl/bic_ifft.v
    rtl/bic_sdf_position.v rtl/bic_sdf_tags.v rtl/bic_sdf_stage.v rtl/bic_sdf_delay.v rtl/bic_sdf_saturate.v
    rtl/bic_cmul.v rtl/bic_cmul8.v rtl/bic_cmul_rows.v rtl/bic_cmul_csa.v rtl/bic_prefix_add.v
    rtl/bic_twiddle_128.v rtl/bic_twiddle_32.v
    rtl/bic_sram_tp64x64.v rtl/bic_sram_tp32x46.v
    tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v
)

cd "$root"
mkdir -p "$work"
[ -f model/bic_model.py ] || { echo "FAIL: model/bic_model.py is missing"; exit 1; }

# Generated ROMs up to date
python3 scripts/gen_twiddle_rom.py --check

# Our model against the reference model
python3 tb/unit/transforms_compare.py
if python3 tb/unit/transforms_compare.py --bad > "$work/bad_compare.log"; then
    echo "FAIL: the model comparison passed with a changed bin"
    exit 1
fi

# Lint
for top in bic_fft bic_ifft; do
    verilator --lint-only -Wall --top-module $top "${sources[@]}"
done

# iverilog must accept the RTL as well
iverilog -g2005 -o "$work/iverilog_check" -s bic_transforms_tb tb/unit/bic_transforms_tb.v "${sources[@]}"

# Bench
verilator --binary -j 2 --x-assign unique --x-initial unique -Wno-fatal \
    --Mdir "$work/obj" -o bench --top-module bic_transforms_tb \
    tb/unit/bic_transforms_tb.v "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: bench build"; exit 1; }
bench=$work/obj/bench

status=0
run() {
    if ! timeout 1200 python3 tb/unit/transforms_test.py "$bench" "$work" "$@"; then
        status=1
    fi
}

# Random start values of every flop and memory word, two draws
for seed in 1 2 3; do
    run fft $seed --blocks "$blocks" --plusargs "+verilator+rand+reset+2 +verilator+seed+$seed"
    run ifft $seed --blocks "$blocks" --plusargs "+verilator+rand+reset+2 +verilator+seed+$((seed + 10))"
done
run chain 4 --blocks "$blocks" --plusargs "+verilator+rand+reset+2 +verilator+seed+7"
run chain 5 --blocks "$blocks" --plusargs "+verilator+rand+reset+1"

# A few blocks in iverilog, whose unknown values must not reach a valid word
for mode in fft ifft; do
    timeout 1800 python3 tb/unit/transforms_test.py "$work/iverilog_check" "$work/iverilog" $mode 21 --blocks 3 || status=1
done

# The checks must see a corrupted expectation
for mode in fft ifft chain; do
    if timeout 1200 python3 tb/unit/transforms_test.py "$bench" "$work" $mode 9 --blocks 20 --bad > "$work/bad_$mode.log"; then
        echo "FAIL: the $mode check passed with a corrupted word"
        status=1
    else
        echo "corrupted $mode word caught"
    fi
done

if [ $status -eq 0 ]; then
    echo "TRANSFORMS PASS"
else
    echo "TRANSFORMS FAIL"
fi
exit $status
