# Timing of a database in one mode (MODE): setup at SS, hold at FF. STAGE place (the default) times ideal
# clocks, cts propagated clocks, both on placement parasitics; route times propagated clocks on extracted ones.
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_place.odb"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {place cts route}} { error "unknown STAGE $stage" }
open_session
read_db $odb
set ::clock_tree_built [expr {$stage ne "place"}]
# GRADE times another speed grade than the flow's (1100 or 1200)
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : $flow_grade}]
# The routed parasitics come before the SDC, since the port budgets take their reference register from the
# clock arrivals when the SDC is read, as the sign-off and the hand-off views do
if {$stage eq "route"} {
    set_wire_parasitics
    # At another grade than the flow's, the extraction goes to a file of its own, so both grades can run at once
    set suffix [expr {$grade == $flow_grade ? "" : "_$grade"}]
    load_routed_parasitics $build/reports/[file rootname [file tail $odb]]_$mode$suffix.spef
    read_sdc [mode_sdc $mode $grade]
} else {
    read_sdc [mode_sdc $mode $grade]
    set_wire_parasitics
    estimate_parasitics -placement
}

# check_setup's findings, with unconstrained endpoints and missing delays listed. OpenSTA counts an endpoint
# that only a set_max_delay from an unclocked pin reaches (scan_in in fast and slow) as unconstrained, so
# each one listed is held to having a path-delay check.
check_setup
check_setup -no_input_delay -verbose
check_setup -unconstrained_endpoints -verbose > $build/reports/unconstrained_$mode.txt
set unbounded {}
set listed [open $build/reports/unconstrained_$mode.txt]
while {[gets $listed line] >= 0} {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} { lappend unbounded $name }
}
close $listed
puts "Endpoints without a bound: [llength $unbounded] [lrange $unbounded 0 9]"
puts "check_setup: done"

puts "Mode $mode at grade $grade, [file tail $odb], [dict get {place {ideal clocks, placement} cts {propagated clocks, placement} route {propagated clocks, extracted}} $stage] parasitics"
foreach {corner side} {ss max ff min} {
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" \
        $corner [dict get {max setup min hold} $side] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format end

# Clock gating checks: setup and hold of each ICG's ENA and SE pins against its CLK, with the clocks' uncertainty
set gate_pins {}
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    lappend enable_pins $name/ENA
    foreach pin {ENA SE} { lappend gate_pins [sta::find_pin $name/$pin] }
}
foreach {corner side} {ss max ss min ff max ff min} {
    set check [dict get {max setup min hold} $side]
    set ends [find_timing_paths -to $gate_pins -path_delay $side -scenes $corner -group_path_count 10000 \
        -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    foreach end $ends { lappend timed [get_full_name [get_property $end endpoint]] }
    set untimed {}
    foreach name $enable_pins {
        if {$name ni $timed} { lappend untimed $name }
    }
    if {[llength $ends]} {
        set worst [lindex $ends 0]
        puts [format "Clock gating %s %s: worst slack %.1f ps at %s from %s, %d of %d pins timed" $corner $check \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
            [get_full_name [get_property $worst startpoint]] [llength $timed] [llength $gate_pins]]
    } else {
        puts "Clock gating $corner $check: no timed check on [llength $gate_pins] pins"
    }
    puts "Clock gating $corner $check: ENA pins without a timed check: [llength $untimed] [lrange $untimed 0 9]"
}

# Clock trees: skew of each clock, and in fast the insertion from both sources
if {$stage ne "place"} {
    report_clock_skew -setup -scenes ss
    report_clock_skew -hold -scenes ff
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    if {$mode eq "fast"} {
        report_insertion $build/reports/insertion_[file rootname [file tail $odb]].txt
    }
}
puts "FLOW report $mode done"
