#!/bin/bash
# Netlist simulation of citron_bic under Icarus Verilog: clock_switch, scan_shift or xstate
set -o pipefail

simulation=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLOW_BUILD:-build/flow}
netlist=$(realpath -ms "${NETLIST:-$build/6_final.v}")
odb=$(realpath -ms "${ODB:-$build/6_final.odb}")
out=$(realpath -ms "${NETSIM_BUILD:-build/netsim}/$simulation")
timing=${TIMING:-sdf}
corner=${SDF_CORNER:-ss}
leaf=${LEAF:-}
sram=${SRAM_PIN:-u_coef.u_bank0.u_macro/clk}
limit=${SIM_TIMEOUT:-5400}
half=${HALF_PS:-455}

fail() {
    echo "FAIL $simulation: $*"
    exit 1
}

case $simulation in
    clock_switch|scan_shift|xstate) ;;
    *) echo "usage: run.sh clock_switch|scan_shift|xstate"; exit 2 ;;
esac
cd "$root" || exit 2

# Inputs and tools
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set, so the cell models can't be found"
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
models=(tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v tb/models/fakeram7_128x64.v)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no SRAM model $model"
done
mkdir -p "$out"
echo "$simulation: netlist $netlist"

# Cell models with unit delays; under SDF the clock network's cells take their delays from it.
# The clock switch bench names cells inside the netlist, so its netlist gets plain names.
plusargs=()
netlist_used=$netlist
interconnect=
if [ "$simulation" = clock_switch ] && [ "$timing" = sdf ]; then
    [ -f "$odb" ] || fail "no database $odb for the SDF (TIMING=unit runs on unit delays)"
    python3 tb/netlist/cell_models.py "$FLOW_HOME" "$out/cells.v" --unit-delays || fail "cell models not written"

    # Without LEAF, the flop with the shortest pulse at the corner in STA, gated or not
    if [ -z "$leaf" ]; then
        HALF_PS=$half FLOW_BUILD="$out" FLOW_THREADS=1 ODB="$odb" openroad -no_init -exit -threads 1 tb/netlist/clock_pulse_sta.tcl \
            > "$out/clock_pulse_sta.log" 2>&1 || { tail -20 "$out/clock_pulse_sta.log"; fail "no STA of the pulses (see $out/clock_pulse_sta.log)"; }
        grep -E '^(ss|ff) ' "$out/clock_pulse_sta.log"
        leaf=$(awk -v corner=$corner '$1 == corner && $2 !~ /u_macro\// && $2 ~ /\/CLK$/ {
                width = ($5 < $6) ? $5 : $6
                if (best == "" || width < best) { best = width; name = $2 }
            } END { print name }' "$out/clock_pulse_sinks.txt")
        leaf=${leaf%/CLK}
        [ -n "$leaf" ] || fail "no leaf flop found in $out/clock_pulse_sinks.txt"
        awk -v corner=$corner -v leaf="$leaf/CLK" -v sram="$sram" '$1 == corner && ($2 == leaf || $2 == sram) {
                printf "STA at %s: %s high %.1f ps, low %.1f ps\n", corner, $2, $5, $6 }' "$out/clock_pulse_sinks.txt"
    fi
    FLOW_BUILD="$out" FLOW_THREADS=1 ODB="$odb" SDF="$out/netlist_$corner.sdf" CORNER=$corner \
        openroad -no_init -exit -threads 1 tb/netlist/write_sdf.tcl > "$out/write_sdf.log" 2>&1 \
        || { tail -20 "$out/write_sdf.log"; fail "SDF not written (see $out/write_sdf.log)"; }
    tail -1 "$out/write_sdf.log"
    python3 tb/netlist/flat_names.py "$netlist" "$out/netlist.v" --sdf "$out/netlist_$corner.sdf" "$out/netlist.sdf" \
        --leaf "$leaf" --sram "$sram" --watch "$out/watch.txt" || fail "netlist and SDF names not mapped"
    netlist_used=$out/netlist.v
    plusargs+=("+sdf=$out/netlist.sdf")
    interconnect=-ginterconnect
elif [ "$timing" = unit ] || [ "$simulation" != clock_switch ]; then
    python3 tb/netlist/cell_models.py "$FLOW_HOME" "$out/cells.v" --unit-delays || fail "cell models not written"
    if [ "$simulation" = clock_switch ]; then
        leaf=${leaf:-u_output.out_data[31]}
        python3 tb/netlist/flat_names.py "$netlist" "$out/netlist.v" --leaf "$leaf" --sram "$sram" --watch "$out/watch.txt" \
            || fail "netlist names not mapped"
        netlist_used=$out/netlist.v
    fi
else
    fail "TIMING must be sdf or unit, not $timing"
fi

# Chains of the netlist for the shift bench
traced=0
if [ "$simulation" = scan_shift ]; then
    python3 tb/netlist/scan_chains.py "$netlist" "$out/scan_chains.mem" | tee "$out/scan_chains.log"
    traced=$?
    [ -f "$out/scan_chains.mem" ] || fail "chains not traced"
    plusargs+=("+chains=$out/scan_chains.mem")
fi

# Compile and run; the kit's timing checks draw one warning each, which the log keeps out
defines=()
if [ "$simulation" = clock_switch ]; then
    defines=("-DLEAF_NAME=\"$leaf/CLK\"" "-DSRAM_NAME=\"$sram\"")
    while read -r key value; do
        defines+=("-D$key=$value")
    done < "$out/watch.txt"
fi
rm -f "$out/sim.vvp"
iverilog -g2005 -gspecify $interconnect "${defines[@]}" -o "$out/sim.vvp" -s ${simulation}_tb \
    tb/netlist/${simulation}_tb.v "$netlist_used" "$out/cells.v" "${models[@]}" 2>&1 \
    | grep -v 'Timing checks are not supported' > "$out/compile.log"
[ -s "$out/sim.vvp" ] && ! grep -qi 'error' "$out/compile.log" || { tail -20 "$out/compile.log"; fail "compilation failed (see $out/compile.log)"; }

# HALF_PS sets clk_a's phase (455 ps, or 417 ps for the 1,200 MHz grade); SIM_ARGS passes further plusargs,
# such as +seed=7
[ "$simulation" = clock_switch ] && plusargs+=("+half_ps=$half")
timeout "$limit" stdbuf -oL vvp -n "$out/sim.vvp" "${plusargs[@]}" $SIM_ARGS > "$out/run.log" 2>&1
status=$?
grep -v '^VCD info' "$out/run.log" | tail -40
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exit $status"
[ $traced -eq 0 ] || fail "a chain could not be traced in the netlist"
grep -q "^SDF ERROR" "$out/run.log" && fail "the SDF was not annotated whole (see $out/run.log)"
grep -q "^FAIL" "$out/run.log" && fail "the bench failed (see $out/run.log)"
grep -q "^PASS $simulation\$" "$out/run.log" || fail "no PASS line (see $out/run.log)"
echo "PASS $simulation"
