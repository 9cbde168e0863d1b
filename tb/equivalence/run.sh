#!/usr/bin/env bash
# Equivalence of the current RTL with release 1.3 at clk_a 909 and 833 ps, or the bench's self-test
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${EQUIV_BUILD:-$root/build/equivalence}"
export EQUIV_BUILD="$build"
here="$root/tb/equivalence"
bench="$here/citron_bic_equivalence_tb.sv"
added=0
self_test=0
periods=(0.909 0.833)

usage() {
    echo "usage: $0 [--added-cycles N] [--self-test]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --added-cycles) [ $# -ge 2 ] || usage; added="$2"; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) usage ;;
    esac
done
[[ "$added" =~ ^[0-9]+$ ]] || { echo "FAIL: --added-cycles takes a whole number, not '$added'"; exit 1; }

for tool in verilator git python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$bench" ] || { echo "FAIL: $bench missing"; exit 1; }

# Verilator build of the bench around one current source list. Function splitting is off because
# Verilator 5.046 then declares a fork's join in one split function and uses it in another.
build_bench() {
    local folder="$1" list="$2" jobs="$3" start=$SECONDS
    rm -rf "$folder/obj"
    mkdir -p "$folder"
    if ! verilator --binary --timing --timescale 1ps/1ps -j "$jobs" --output-split-cfuncs 0 \
        --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style \
        --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
        --top-module citron_bic_equivalence_tb -Mdir "$folder/obj" -o bench \
        $(cat "$build/models.f" "$build/reference.f" "$list") "$bench" > "$folder/build.log" 2>&1; then
        echo "FAIL: the bench does not build in $folder:"
        grep -m 5 "%Error\|error:" "$folder/build.log" || tail -5 "$folder/build.log"
        return 1
    fi
    [ -x "$folder/obj/bench" ] || { echo "FAIL: no bench program in $folder/obj"; return 1; }
    echo "built $folder/obj/bench in $((SECONDS - start)) s"
}

# Sets verdict to PASS, FAIL (the bench ran and failed) or BROKEN (crash, time-out, missing lines). The
# bench's last line must be its verdict, and only Verilator's own notice of $finish may follow it.
run_bench() {
    local program="$1" period="$2" cycles="$3" log="$4" extra=("${@:5}") start status=0 last
    start=$(date +%s.%N)
    (cd "$root" && timeout 120 "$program" +verilator+quiet +period_ns="$period" +added_cycles="$cycles" "${extra[@]}") > "$log" 2>&1 || status=$?
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
    last=$(grep -v "^- .*Verilog \$finish$" "$log" | tail -1 || true)
    verdict=BROKEN
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && [ "$(grep -c '^SUMMARY' "$log")" = 4 ] && ! grep -q "^FAIL " "$log"; then
        verdict=PASS
    elif [[ "$last" == "BENCH FAIL"* ]] && grep -q "^SUMMARY" "$log"; then
        verdict=FAIL
    fi
    reason="${last#BENCH FAIL }"
    [ "$verdict" = BROKEN ] && reason="exit status $status, last lines: $(tail -2 "$log" | tr '\n' ' ')"
    return 0
}

show_summary() {
    grep "^SUMMARY" "$1" | sed 's/^SUMMARY /    /'
}

bash "$here/prepare.sh"

if [ $self_test = 0 ]; then
    build_bench "$build/main" "$build/current.f" 4
    failed=0
    for period in "${periods[@]}"; do
        log="$build/main/run_${period}.log"
        run_bench "$build/main/obj/bench" "$period" "$added" "$log"
        if [ "$verdict" = PASS ]; then
            echo "PASS clk_a $period ns, added cycles $added, $seconds s ($log)"
            show_summary "$log"
        else
            echo "FAIL clk_a $period ns, added cycles $added, $seconds s: $reason ($log)"
            failed=1
        fi
    done
    exit $failed
fi

# Each copy of the RTL runs with its added cycles and must give the stated verdict, and a failure must
# also be of the stated kind. A fifth field is passed to the bench, which then changes the current
# design's output as its checker sees it: one word of a block that 1.3 cut, or the whole of block 300,
# which lies outside the windows where blocks may differ.
self="$build/self"
rm -rf "$self"
mkdir -p "$self"

make_copy() {
    local name="$1"
    mkdir -p "$self/$name"
    cp "$root/design.json" "$self/$name/"
    cp -r "$root/rtl" "$self/$name/"
    python3 "$here/mutate.py" "$name" "$self/$name" || return 1
    bash "$here/prepare.sh" --current "$self/$name" --list "$self/$name/current.f" > /dev/null
}

cases=(
    "unchanged 0 PASS"
    "unchanged 1 FAIL out_valid"
    "framer_register 1 PASS"
    "framer_register 2 FAIL out_valid"
    "swap_late 0 FAIL out_valid"
    "tags_short 0 FAIL snapshot"
    "unchanged 0 FAIL out_data +inject=cut_word"
    "unchanged 0 FAIL out_valid +inject=drop_block"
)
names=(unchanged framer_register swap_late tags_short)
failed=0

# Copies first, then two builds at a time on two threads each
for name in "${names[@]}"; do
    make_copy "$name" || { echo "SELF-TEST FAIL $name: the copy could not be made"; failed=1; }
done
for ((first = 0; first < ${#names[@]}; first += 2)); do
    for name in "${names[@]:first:2}"; do
        [ -f "$self/$name/current.f" ] || continue
        (build_bench "$self/$name" "$self/$name/current.f" 2 > "$self/$name/build.out" 2>&1) &
    done
    wait || true
done
for name in "${names[@]}"; do
    [ -f "$self/$name/build.out" ] && cat "$self/$name/build.out"
done

for entry in "${cases[@]}"; do
    read -r name cycles wanted kind inject <<< "$entry"
    if [ ! -x "$self/$name/obj/bench" ]; then
        echo "SELF-TEST FAIL $name, added cycles $cycles: no bench to run"
        failed=1
        continue
    fi
    log="$self/$name/run_added_$cycles${inject:+_${inject#+inject=}}.log"
    run_bench "$self/$name/obj/bench" 0.909 "$cycles" "$log" ${inject:+"$inject"}
    line="$name${inject:+ $inject}, added cycles $cycles: $verdict in $seconds s"
    [ "$verdict" = FAIL ] && line="$line ($reason)"
    if [ "$verdict" != "$wanted" ]; then
        echo "SELF-TEST FAIL $line, expected $wanted ($log)"
        failed=1
    elif [ "$wanted" = FAIL ] && ! grep -q "^FAIL .*$kind" "$log"; then
        echo "SELF-TEST FAIL $line, but no failure mentions '$kind' ($log)"
        failed=1
    else
        echo "ok $line"
    fi
done
if [ $failed = 0 ]; then
    echo "SELF-TEST PASS"
else
    echo "SELF-TEST FAIL"
fi
exit $failed
