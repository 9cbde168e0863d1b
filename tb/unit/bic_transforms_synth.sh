#!/bin/bash
# Quick synthesis of bic_fft and bic_ifft to ASAP7 LVT cells at SS, with a cell count and a static timing look
# Usage: tb/unit/bic_transforms_synth.sh
# We map as the flow does (Kogge-Stone adders, the flow's ABC speed script with its
# buffering and sizing, its cells not to use). This is still an early estimate with
# no placement, no wires, ideal clocks and typical SRAM views derated by 10%.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/transforms/synth
library=$root/build/transforms/lib
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
extra_map=$FLOW_HOME/platforms/common/lcu_kogge_stone.v
abc_script=$FLOW_HOME/scripts/abc_speed.script

for tool in yosys sta; do
    command -v $tool >/dev/null || { echo "FAIL: $tool is not installed"; exit 1; }
done
for file in "$extra_map" "$abc_script"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

mkdir -p "$work" "$library"

# Liberty, unpacked into the build folder
cells=()
for group in SIMPLE INVBUF AO OA SEQ; do
    source=$(ls "$nldm"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -1)
    [ -n "$source" ] || { echo "FAIL: no LVT SS Liberty for $group"; exit 1; }
    target=$library/$(basename "$source" .gz)
    if [ ! -s "$target" ]; then
        case $source in
            *.gz) gunzip -c "$source" > "$target" ;;
            *) cp "$source" "$target" ;;
        esac
    fi
    cells+=("$target")
done
sequential=$(ls "$library"/asap7sc7p5t_SEQ_LVT_SS_*.lib)
macros=("$nldm/fakeregfile_64x64.lib" "$nldm/fakeregfile_32x46.lib")

sources=(
    rtl/bic_sdf_position.v rtl/bic_sdf_tags.v rtl/bic_sdf_stage.v rtl/bic_sdf_delay.v rtl/bic_sdf_saturate.v
    rtl/bic_cmul.v rtl/bic_cmul8.v rtl/bic_cmul_rows.v rtl/bic_cmul_csa.v rtl/bic_prefix_add.v
    rtl/bic_twiddle_128.v rtl/bic_twiddle_32.v
    rtl/bic_sram_tp64x64.v rtl/bic_sram_tp32x46.v
)

printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$work/abc.constr"
dont_use='-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*'

cd "$root"
status=0
for top in bic_fft bic_ifft; do
    script=$work/$top.ys
    {
        for file in "${cells[@]}" "${macros[@]}"; do
            echo "read_liberty -lib $file"
        done
        echo "read_slang rtl/$top.v ${sources[*]} --top $top"
        echo "synth -flatten -top $top -extra-map $extra_map"
        echo "dfflibmap -liberty $sequential $dont_use"
        printf "abc -script $abc_script -constr $work/abc.constr -D 909 $dont_use"
        for file in "${cells[@]}"; do
            case $file in *SEQ*) ;; *) printf " -liberty %s" "$file" ;; esac
        done
        echo
        echo "opt_clean -purge"
        echo "rename -wire t:*DFF*"
        echo "tee -o $work/$top.stat stat"
        echo "write_verilog -noattr -noexpr $work/$top.v"
    } > "$script"
    if ! TMPDIR=/tmp timeout 3600 yosys -q -l "$work/$top.yosys.log" "$script" > /dev/null; then
        echo "FAIL: yosys on $top, see $work/$top.yosys.log"
        status=1
        continue
    fi
    # OpenSTA reads no signed ports
    sed -i 's/ signed / /' "$work/$top.v"

    {
        for file in "${cells[@]}" "${macros[@]}"; do
            echo "read_liberty $file"
        done
        echo "read_verilog $work/$top.v"
        echo "link_design $top"
        echo "create_clock -name core -period 909 [get_ports clk]"
        echo "set_clock_uncertainty 27 [get_clocks core]"
        echo "set_timing_derate -late 1.05"
        echo "set_timing_derate -early 0.95"
        echo "set_timing_derate -late -cell_delay 1.10 [get_cells -hierarchical *u_macro*]"
        echo "set_input_delay 60 -clock core [delete_from_list [all_inputs] [get_ports clk]]"
        echo "set_output_delay 0 -clock core [all_outputs]"
        echo "set_load 2 [all_outputs]"
        echo "report_checks -path_delay max -fields {fanout} -digits 1"
        echo "report_worst_slack -max -digits 1"
        echo "report_tns -digits 1"
        echo "report_checks -path_delay max -group_path_count 10 -format end -digits 1"
    } > "$work/$top.sta.tcl"
    if ! timeout 1800 sta -no_splash -exit "$work/$top.sta.tcl" > "$work/$top.sta.log" 2>&1; then
        echo "FAIL: sta on $top, see $work/$top.sta.log"
        status=1
        continue
    fi
    grep -q "worst slack" "$work/$top.sta.log" || { echo "FAIL: no slack in $work/$top.sta.log"; status=1; continue; }

    count=$(awk '/cells$/ {value = $1} END {print value}' "$work/$top.stat")
    flops=$(grep -E "DFF|SDF" "$work/$top.stat" | awk '{sum += $1} END {print sum + 0}')
    slack=$(grep "worst slack" "$work/$top.sta.log" | awk '{print $NF}')
    echo "$top: $count cells with its 2 SRAM macros, $flops of them flops, worst setup slack $slack ps at 909 ps"
done
exit $status
