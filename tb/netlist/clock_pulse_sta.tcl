# Pulse widths of clk_a at the mux output and at every core tree sink, from OpenSTA's rise and fall arrivals
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set odb $::env(ODB)
if {![file exists $odb]} { error "clock_pulse_sta: no database $odb" }
open_session
read_db $odb

# Parasitics as for the SDF: the SPEF named, else the flow's SPEF of this database, else extraction of a routed
# database, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq ""} {
    set spef [lindex [lsort [glob -nocomplain [file dirname $odb]/reports/[file rootname [file tail $odb]]_*.spef]] 0]
}
if {$spef ne ""} {
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/clock_pulse.spef
    foreach corner [dict keys $corners] { read_spef -corner $corner $build/clock_pulse.spef }
    set parasitics "extracted from the routing"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock_pulse_sta: [file tail $odb], parasitics $parasitics"

# clk_a as the bench drives it. No case analysis on the ICG enables, since OpenSTA then passes no rising edge.
# HALF_PS sets the phase: 455 ps, or 417 ps for the 1,200 MHz grade
set half [expr {[info exists ::env(HALF_PS)] ? $::env(HALF_PS) : 455}]
create_clock -name clk_a -period [expr {2 * $half}] -waveform [list 0 $half] [get_ports clk_a]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
report_checks -path_delay max -group_path_count 1 > /dev/null

# Late arrival of one edge at a pin, less the time of the clk_a edge that made it
proc edge_delay {pin edge corner} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
        if {$scene ne $corner || $clock ne "clk_a"} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - ($mark eq "^" ? 0.0 : $::half)}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    if {$found eq ""} { error "clock_pulse_sta: no $edge edge of clk_a at [get_full_name $pin] at $corner" }
    return $found
}

foreach inst [clock_root_insts] {
    if {[string match *u_clock_or [$inst getName]]} { set core_root $inst }
}
set root_pin [sta::find_pin [string map {\\ {}} "[$core_root getName]/Y"]]
set sinks [clock_sink_names $core_root]
if {![llength $sinks]} { error "clock_pulse_sta: no sinks on the core tree" }

# Every sink's figures go to file, the shortest pulses to the log
set out [open $build/clock_pulse_sinks.txt w]
puts $out "# corner sink rise fall high low (ps)"
foreach corner [dict keys $corners] {
    set rise [edge_delay $root_pin rise $corner]
    set fall [edge_delay $root_pin fall $corner]
    puts [format "%s mux output: high %.1f ps, low %.1f ps" $corner \
        [expr {$half + $fall - $rise}] [expr {$half + $rise - $fall}]]
    set shortest_high {1e9 ""}
    set shortest_low {1e9 ""}
    foreach name $sinks {
        set pin [sta::find_pin $name]
        set rise [edge_delay $pin rise $corner]
        set fall [edge_delay $pin fall $corner]
        set high [expr {$half + $fall - $rise}]
        set low [expr {$half + $rise - $fall}]
        puts $out [format "%s %s %.1f %.1f %.1f %.1f" $corner $name $rise $fall $high $low]
        if {$high < [lindex $shortest_high 0]} { set shortest_high [list $high $name] }
        if {$low < [lindex $shortest_low 0]} { set shortest_low [list $low $name] }
    }
    puts [format "%s sinks (%d): shortest high %.1f ps at %s, shortest low %.1f ps at %s" \
        $corner [llength $sinks] {*}$shortest_high {*}$shortest_low]
}
close $out
