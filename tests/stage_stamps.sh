#!/usr/bin/env bash
# Dry runs of the flow on a scratch copy of the checkout, with empty files standing in for the stage outputs.
# Runs no flow tool. An argument, when given, names a Makefile to test in place of the checkout's.
set -uo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
makefile=$(realpath "${1:-$root/Makefile}")
[ -f "$makefile" ] || { echo "FAIL no Makefile $makefile"; exit 1; }
command -v make > /dev/null || { echo "FAIL make not found"; exit 1; }

scratch=$(mktemp -d "${TMPDIR:-/tmp}/stage_stamps.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$scratch" -xf - || { echo "FAIL copy"; exit 1; }
cp "$makefile" "$scratch/Makefile"
build=$scratch/build/flow
failures=0

# Stage outputs of make final, in the order the flow writes them
outputs=(1_synth.v 2_floorplan.odb 3_place_global.odb 3_place.odb 4_cts_fast.odb 4_cts.odb 5_route.odb
    logs/5_report_fast.log logs/5_report_slow.log logs/5_report_shift.log 5_eco_fast.odb
    logs/5_eco_fast_report_shift.log 5_eco.odb 6_filled.odb 6_filled.def objects/klayout.lyt 6_filled.gds
    6_grid_pads.txt 6_pads.odb 6_final.odb 6_final.def 6_final.v 6_final.gds
    logs/6_report_fast.log logs/6_report_slow.log logs/6_report_shift.log logs/6_report_fast_1100.log
    logs/6_report_slow_1100.log logs/6_report_shift_1100.log)
every_stage="synth floorplan global_place place cts repair route report"

# Empty outputs one second apart, all newer than the stamps, as after a whole run
fake_outputs() {
    local when=$(($(date +%s) - 100))
    local stamps=("$build"/stamps/*.stamp)
    mkdir -p "$build/logs" "$build/objects"
    [ ${#stamps[@]} -eq 0 ] || touch -d "@$when" "${stamps[@]}"
    for output in "${outputs[@]}"; do
        when=$((when + 1))
        touch -d "@$when" "$build/$output"
    done
}

# Every file of the copy gets a new date, as in a fresh checkout
touch_sources() {
    find "$scratch" -path "$scratch/build" -prune -o -type f -exec touch {} +
}

# Stages that make -n would run, named by their scripts, in order
dry_run() {
    local output
    output=$(make -C "$scratch" --no-print-directory -n "$@" FLOW_BUILD=build/flow 2>&1) \
        || { echo "make -n $* failed: $output" >&2; echo "make failed"; return; }
    grep -E '(yosys|openroad|python3|klayout) ' <<< "$output" | grep -v stage_stamp.py \
        | grep -oE '(^|[ =])flow/[a-z_]+\.(tcl|py)' | sed -E 's#.*flow/(.*)\.(tcl|py)#\1#' | uniq | paste -sd ' ' -
}

check_stages() {
    local name=$1 expected=$2 got shown
    shift 2
    got=$(dry_run "$@")
    shown="$*"
    [ ${#shown} -le 60 ] || shown="${shown:0:57}..."
    if [ "$got" = "$expected" ]; then
        echo "PASS $name: make -n $shown runs ${got:-nothing}"
    else
        echo "FAIL $name: make -n $shown runs ${got:-nothing}, expected ${expected:-nothing}"
        failures=$((failures + 1))
    fi
}

check_question() {
    local name=$1 expected=$2 status
    shift 2
    make -C "$scratch" --no-print-directory -q "$@" FLOW_BUILD=build/flow > /dev/null 2>&1
    status=$?
    if [ $status -eq "$expected" ]; then
        echo "PASS $name: make -q $* exits $status"
    else
        echo "FAIL $name: make -q $* exits $status, expected $expected"
        failures=$((failures + 1))
    fi
}

# Committed files that are prerequisites of a rule, from make's database
committed_prerequisites() {
    grep -E '^[^#[:space:]][^=]*:' <<< "$1" | grep -vE ' (:|\?|\+|::)?= ' \
        | sed -E 's/^[^:]*&?::?//' | tr ' ' '\n' | grep -v '%' | sort -u \
        | while read -r prerequisite; do
            [[ -n $prerequisite && $prerequisite != build/* && -f $scratch/$prerequisite ]] && echo "$prerequisite"
        done | paste -sd ' ' -
}

# Empty build folder
check_stages "empty build" "$every_stage" route
dry_run final > /dev/null

# Fresh checkout over a finished build
fake_outputs
touch_sources
check_stages "fresh checkout" "" synth
check_question "fresh checkout" 0 synth
check_stages "fresh checkout" "" route
check_question "fresh checkout" 0 route
check_stages "fresh checkout" "" final
check_stages "thread count" "" route FLOW_THREADS=1

# Placement script edited
fake_outputs
echo "# edited" >> "$scratch/flow/place.tcl"
check_question "placement edit" 1 route
check_stages "placement edit" "place cts repair route report" route
check_stages "placement edit" "" synth

# Final stage: the pad step's script edited, then the fill
fake_outputs
echo "# edited" >> "$scratch/flow/grid_pads_apply.py"
check_stages "pad step edit" "grid_pads_apply final gds_vias report" final
fake_outputs
echo "# edited" >> "$scratch/flow/finish.tcl"
check_stages "fill edit" "finish gds_vias grid_pads_find grid_pads_apply final gds_vias report" final
check_stages "fill edit" "" route

# RTL edited
fake_outputs
echo "// edited" >> "$scratch/rtl/bic_sync.v"
check_stages "RTL edit" "$every_stage" route

# RTL order changed on the command line
fake_outputs
reordered=$(cd "$scratch" && python3 -c 'import json; print(" ".join(reversed(json.load(open("design.json"))["files"])))')
check_stages "RTL order" "synth" synth "RTL_FILES=$reordered"
dry_run route > /dev/null

# Same content written again
fake_outputs
for file in flow/place.tcl rtl/bic_sync.v constraints/fast.sdc; do
    cp "$scratch/$file" "$scratch/copy"
    cat "$scratch/copy" > "$scratch/$file"
done
rm "$scratch/copy"
touch_sources
check_stages "same content" "" route
check_question "same content" 0 route

# Committed prerequisites
database=$(make -C "$scratch" --no-print-directory -p -r -q FORCE FLOW_BUILD=build/flow 2> /dev/null)
listed=$(committed_prerequisites "$database")
if ! grep -q '^build/flow/1_synth.v:' <<< "$database"; then
    echo "FAIL committed prerequisites: make printed no rule database"
    failures=$((failures + 1))
elif [ -z "$listed" ]; then
    echo "PASS committed prerequisites: none"
else
    echo "FAIL committed prerequisites: $listed"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "stage_stamps: $failures failed"
    exit 1
fi
echo "stage_stamps: every check passed"
