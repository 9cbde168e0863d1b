#!/usr/bin/env bash
# The gated fitter and lock-in against release 1.1 (commit 1ebae1b), signal by signal.
# With --fault, stage 4 of the derotator takes the load delayed by 2 instead of 3, which must fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
release="${RELEASE:-1ebae1b}"
out="$root/build/release_twins"
fault=0
[ "${1:-}" = "--fault" ] && fault=1
mkdir -p "$out"
cd "$root"

for tool in git iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
git rev-parse --verify -q "$release^{commit}" >/dev/null || { echo "FAIL: no commit $release in this clone"; exit 1; }

# Release modules under a prefix of their own
for module in bic_fitter bic_lockin bic_lockin_derotator; do
    git show "$release:rtl/$module.v" \
        | sed -E "s/^module $module\b/module release_$module/; s/^(\s*)bic_lockin_derotator(\s)/\1release_bic_lockin_derotator\2/" \
        > "$out/release_$module.v"
done

derotator=rtl/bic_lockin_derotator.v
if [ $fault = 1 ]; then
    sed 's/\.enable(reset | load_delay\[4\])/.enable(reset | load_delay[3])/' $derotator > "$out/fault_derotator.v"
    cmp -s $derotator "$out/fault_derotator.v" && { echo "FAIL: the fault did not apply"; exit 1; }
    derotator="$out/fault_derotator.v"
fi

common="rtl/bic_clock_gate.v tb/unit/bic_lockin_icg_model.v"
fitter="rtl/bic_fitter.v rtl/bic_cordic.v rtl/bic_divider.v rtl/bic_fitter_multiplier.v rtl/bic_cmul_csa.v rtl/bic_rom_atan.v \
    rtl/bic_rom_reciprocal.v rtl/bic_rom_window.v"
failed=0
for twin in fitter lockin; do
    log="$out/$twin.log"
    if [ $twin = fitter ]; then
        sources="tb/release/twin_fitter_tb.v $out/release_bic_fitter.v $fitter $common"
    else
        sources="tb/release/twin_lockin_tb.v $out/release_bic_lockin.v $out/release_bic_lockin_derotator.v \
            rtl/bic_lockin.v $derotator rtl/bic_cmul_csa.v rtl/bic_prefix_add.v rtl/bic_rom_cosine.v $common"
    fi
    if iverilog -g2005 -DVCD="\"$out/$twin.vcd\"" -o "$out/$twin.vvp" $sources > "$log" 2>&1 \
        && timeout 2400 vvp -n "$out/$twin.vvp" >> "$log" 2>&1 \
        && grep -q "^twin_$twin:" "$log" && ! grep -q "^FAIL" "$log" \
        && python3 tb/release/compare_vcd.py "$out/$twin.vcd" twin_${twin}_tb.old twin_${twin}_tb.dut \
            --from-ps 30000 >> "$log" 2>&1; then
        echo "PASS $twin against $release ($(grep "^twin_$twin:" "$log" | cut -d: -f2-), $(grep -o '[0-9]* signals in common' "$log"))"
    else
        echo "FAIL $twin against $release (see $log)"
        grep "^FAIL" "$log" | head -5 || true
        failed=1
    fi
    rm -f "$out/$twin.vcd"
done
exit $failed
