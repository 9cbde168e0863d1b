#!/usr/bin/env bash
# Unit benches of the clock gating under Icarus, each also with faults that must make it fail
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/top/unit/gating"
jobs="${GATING_JOBS:-4}"
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp timeout python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

icg="rtl/bic_clock_gate.v tb/unit/bic_lockin_icg_model.v"
fitter="rtl/bic_fitter.v rtl/bic_fitter_multiplier.v rtl/bic_cordic.v rtl/bic_divider.v rtl/bic_rom_atan.v \
    rtl/bic_rom_reciprocal.v rtl/bic_rom_window.v"
derotator="rtl/bic_lockin_derotator.v rtl/bic_rom_cosine.v"
arithmetic="rtl/bic_cmul_csa.v rtl/bic_prefix_add.v"
design_files="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"

declare -A sources
sources[bic_gating]="tb/unit/bic_gating_tb.v tb/unit/bic_gate_monitor.v $icg rtl/bic_framer.v rtl/bic_sram_tp128x64.v \
    rtl/bic_lockin.v $derotator $fitter $arithmetic rtl/bic_coef_store.v rtl/bic_sram_sp128x64.v rtl/bic_output.v \
    tb/models/fakeregfile_128x64.v tb/models/fakeram7_128x64.v"
sources[bic_derotator_twin]="tb/unit/bic_derotator_twin_tb.v $derotator $arithmetic $icg"
sources[bic_fitter_twin]="tb/unit/bic_fitter_twin_tb.v $fitter $arithmetic $icg"
sources[bic_scan_gates]="tb/unit/bic_scan_gates_tb.v tb/unit/bic_icg_count_model.v tb/unit/bic_gating_cells.v \
    tb/models/*.v $design_files"

# Runs: bench, plusarg (none for the clean run), and whether the run must pass or fail
runs="bic_gating none pass
bic_gating fault_snapshot_open fail
bic_gating fault_integrator_closed fail
bic_gating fault_bank_open fail
bic_gating fault_ungated_flop fail
bic_derotator_twin none pass
bic_derotator_twin fault_stage_early fail
bic_fitter_twin none pass
bic_fitter_twin fault_stall fail
bic_fitter_twin fault_no_tail fail
bic_scan_gates none pass
bic_scan_gates fault_gate_shut fail"

failed=0
for bench in bic_gating bic_derotator_twin bic_fitter_twin bic_scan_gates; do
    if ! iverilog -g2005 -I tb/unit -o "$out/$bench.vvp" ${sources[$bench]} > "$out/$bench.compile.log" 2>&1; then
        echo "FAIL $bench does not compile (see $out/$bench.compile.log)"
        failed=1
    fi
done
[ $failed = 0 ] || exit 1

# A run that crashes, runs out of time or ends without its verdict line is broken, which matches neither
run_one() {
    local bench=$1 fault=$2 expect=$3
    local log="$out/$bench.$fault.log" plusarg=""
    [ "$fault" = none ] || plusarg="+$fault"
    # The fitter's carry-save tree is one flat bus since 2.0, which Icarus evaluates about ten times slower than
    # 1.3's word arrays, so its twin takes about 9 minutes
    timeout 2400 vvp -n "$out/$bench.vvp" $plusarg > "$log" 2>&1 || true
    if grep -q "^PASS $bench\$" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        verdict=pass
    elif grep -q "^FAIL $bench" "$log"; then
        verdict=fail
    else
        verdict=broken
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "PASS $bench $fault ($verdict as it must)"
    else
        echo "FAIL $bench $fault: $verdict, expected $expect (see $log)"
        return 1
    fi
}

pids=()
while read -r bench fault expect; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_one "$bench" "$fault" "$expect" > "$out/$bench.$fault.verdict" &
    pids+=($!)
done <<< "$runs"

for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
while read -r bench fault expect; do
    cat "$out/$bench.$fault.verdict"
    grep -q "^PASS" "$out/$bench.$fault.verdict" || failed=1
done <<< "$runs"
grep -h "^GATE\|^IDLE" "$out/bic_gating.none.log" || failed=1
grep -h "^INFO" "$out/bic_derotator_twin.none.log" "$out/bic_fitter_twin.none.log" "$out/bic_scan_gates.none.log" || failed=1
exit $failed
