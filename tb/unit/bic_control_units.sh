#!/usr/bin/env bash
# Unit benches of the framer, transform tags, output stage, register block, clock mux and lock-in, under Icarus
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/top/unit"
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

declare -A sources
sources[bic_framer]="tb/unit/bic_framer_tb.v rtl/bic_framer.v rtl/bic_sram_tp128x64.v rtl/bic_clock_gate.v tb/unit/bic_lockin_icg_model.v tb/models/fakeregfile_128x64.v"
sources[bic_sdf_tags]="tb/unit/bic_sdf_tags_tb.v rtl/bic_sdf_tags.v"
sources[bic_output]="tb/unit/bic_output_tb.v rtl/bic_output.v rtl/bic_clock_gate.v tb/unit/bic_lockin_icg_model.v"
sources[bic_regs]="tb/unit/bic_regs_tb.v tb/unit/bic_clock_mux_cells.v rtl/bic_regs.v rtl/bic_sync.v rtl/bic_reset_sync.v rtl/bic_clock_gate.v"
sources[bic_clock_mux]="tb/unit/bic_clock_mux_tb.v tb/unit/bic_clock_mux_cells.v rtl/bic_clock_mux.v rtl/bic_regs.v rtl/bic_sync.v rtl/bic_reset_sync.v rtl/bic_clock_gate.v"

failed=0
for unit in bic_framer bic_sdf_tags bic_output bic_regs bic_clock_mux; do
    log="$out/$unit.log"
    # A bench that does not build, crashes, runs out of time or ends without PASS counts as failed
    if iverilog -g2005 -o "$out/$unit.vvp" ${sources[$unit]} > "$log" 2>&1 \
        && timeout 120 vvp -n "$out/$unit.vvp" >> "$log" 2>&1 \
        && grep -q "^PASS $unit\$" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        echo "PASS $unit"
    else
        echo "FAIL $unit (see $log)"
        failed=1
    fi
done

# Lock-in against its model, which must also catch a corrupted integral
log="$out/bic_lockin.log"
if timeout 600 python3 tb/unit/bic_lockin_test.py > "$log" 2>&1 && grep -q "^1 passed, 0 failed\$" "$log"; then
    echo "PASS bic_lockin"
else
    echo "FAIL bic_lockin (see $log)"
    failed=1
fi
log="$out/bic_lockin_inject.log"
if ! timeout 600 python3 tb/unit/bic_lockin_test.py --inject-error > "$log" 2>&1 && grep -q "^0 passed, 1 failed\$" "$log"; then
    echo "PASS bic_lockin --inject-error (fails as it must)"
else
    echo "FAIL bic_lockin --inject-error: no failure on the corrupted integral (see $log)"
    failed=1
fi
exit $failed
