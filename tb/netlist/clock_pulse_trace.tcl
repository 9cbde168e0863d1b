# Rise and fall arrival of clk_a at each cell output from the pin to one sink (SINK), and the high pulse there, at SS and FF; the parasitics and corners as in clock_pulse_sta.tcl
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

# Trace one sink back to clk_a: rise and fall arrival at each cell output on the way, and the high pulse there
proc driver_of {iterm} {
    set net [$iterm getNet]
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }
    return ""
}
set sink_name $::env(SINK)
set inst_name [string range $sink_name 0 [expr {[string last / $sink_name] - 1}]]
set term_name [string range $sink_name [expr {[string last / $sink_name] + 1}] end]
set block [ord::get_db_block]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} { set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]] }
set it [$inst findITerm $term_name]
set chain {}
for {set i 0} {$i < 40} {incr i} {
    set drv [driver_of $it]
    if {$drv eq ""} break
    set dinst [$drv getInst]
    lappend chain [list "[$dinst getName]/[[$drv getMTerm] getName]" [[$dinst getMaster] getName]]
    set it ""
    foreach in [$dinst getITerms] {
        if {[$in isInputSignal] && [[$in getMTerm] getName] in {A CLK}} { set it $in; break }
    }
    if {$it eq ""} break
}
foreach corner {ss ff} {
    set last_high ""
    foreach entry [lreverse $chain] {
        lassign $entry name master
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {[catch {set rise [edge_delay $pin rise $corner]; set fall [edge_delay $pin fall $corner]}]} continue
        set high [expr {$half + $fall - $rise}]
        set step [expr {$last_high eq "" ? 0.0 : $high - $last_high}]
        puts [format "%s %-45s %-26s rise %6.1f fall %6.1f high %6.1f step %+5.1f" $corner $name $master $rise $fall $high $step]
        set last_high $high
    }
    set pin [sta::find_pin $sink_name]
    set rise [edge_delay $pin rise $corner]; set fall [edge_delay $pin fall $corner]
    puts [format "%s %-45s %-26s rise %6.1f fall %6.1f high %6.1f" $corner $sink_name sink $rise $fall [expr {$half + $fall - $rise}]]
}
