# Synthesis of citron_bic to ASAP7 cells, flat, at SS
yosys -import
source [file join [file dirname [info script]] setup.tcl]

set rtl_files $::env(RTL_FILES)
set report_dir $build/reports
file mkdir $report_dir

# UNIT_COUNT=1 keeps each unit under the top as one module and only reports its cells,
# for the synthesis record; it writes no netlist
set count_units [expr {[info exists ::env(UNIT_COUNT)] && $::env(UNIT_COUNT)}]

# Kit cells and macros as black boxes
foreach lib [concat [cell_libs SS {L R SL}] $macro_libs] {
    read_liberty -lib -overwrite $lib
}
set stat_libs {}
foreach lib [concat [cell_libs SS {L R SL}] $macro_libs] {
    lappend stat_libs -liberty $lib
}

set slang_args [list --top $design]
if {$count_units} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design
if {$count_units} {
    setattr -mod -set keep_hierarchy 1 {*$citron_bic.u_*}
    setattr -mod -unset keep_hierarchy {*$citron_bic.u_*.*}
}

# Coarse synthesis, flattened; Booth multipliers and Kogge-Stone carry chains for speed
set synth_args [list -booth -extra-map +/choices/kogge-stone.v]
synth -top $design -flatten {*}$synth_args -run :fine
synth -top $design {*}$synth_args -run fine:check -noabc

# Registers named after their RTL signal, bit by bit
splitnets -driver
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt_clean -purge

# Flops to LVT DFFHQN; the logic mapped by ABC for delay at the core period, in LVT and RVT
set dont_use_args {}
foreach pattern [concat $dont_use SDF*] {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS L] 4] {*}$dont_use_args
opt

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set abc_libs {}
foreach lib [cell_libs SS {L R}] {
    lappend abc_libs -liberty $lib
}
# ABC's target is the logic between registers: the core period less 209 ps for the scan flop's clock-to-Q and
# setup, the uncertainty, OCV and wire (700 ps at 909, 624 ps at 833). Given the whole period, it left 870 ps
# paths as ripple carries in RVT.
abc -D [expr {$core_period - 209}] -constr $constraints {*}$abc_libs {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

if {$count_units} {
    tee -o $report_dir/synth_units.txt stat {*}$stat_libs
    exit
}

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
