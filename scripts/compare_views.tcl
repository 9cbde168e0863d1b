# The block's own timing of the paths that the Liberty view of one mode and corner models, for
# scripts/compare_views.py. openroad -no_init -exit scripts/compare_views.tcl with MODE (fast, slow, fast_1200 or slow_1200),
# CORNER (ss, tt or ff) and OUT, the figures file to write.
source [file join [file dirname [info script]] .. flow setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set handoff $build/handoff
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]

set core_clock [dict get {fast clk_a slow clk_b} [lindex [split $mode _] 0]]
set inputs [dict create in_valid $core_clock in_data\[0\] $core_clock in_data\[27\] $core_clock \
    reg_req reg_clk reg_we reg_clk reg_addr\[0\] reg_clk reg_wdata\[31\] reg_clk]
set outputs [dict create out_valid $core_clock out_data\[0\] $core_clock out_data\[31\] $core_clock \
    reg_ack reg_clk reg_rdata\[0\] reg_clk reg_rdata\[31\] reg_clk]

set corners [dict create $corner [dict get {ss SS tt TT ff FF} $corner]]
open_session
read_db $odb
read_spef -corner $corner $handoff/$design.spef
set ::clock_tree_built 1

# The SDC as flow/handoff.tcl reads it for the view: no driving cells
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $root/constraints/$mode.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
# The SDC sets mode to its base name (fast for fast_1200), so the view's own name is taken again
set mode $::env(MODE)

# Parasitics again, since a set_load read after them can be timed wrongly until they are read once more
read_spef -corner $corner $handoff/$design.spef

# The view carries no uncertainty, since the chip adds its own, so the slacks here are taken without it
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "compare_views: no path for $args" }
    return [lindex $paths 0]
}

proc point_arrival {path index} {
    return [get_property [lindex [get_property $path points] $index] arrival]
}

# Input checks, as write_timing_model forms them: setup is the data delay less the capture clock's latency plus
# the setup time, and hold the clock's latency less the data delay plus the hold time. Here they follow from
# the slack, with the input's arrival (its budget after the reference register's clock) taken off.
proc input_figures {port clock} {
    set period [get_property [get_clocks $clock] period]
    set figures {}
    foreach rf {rise fall} {
        set setup [worst_path -${rf}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay max]
        lappend figures setup $rf [expr {$period - [get_property $setup slack] - [point_arrival $setup 0]}]
        set hold [worst_path -${rf}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay min]
        lappend figures hold $rf [expr {[point_arrival $hold 0] - [get_property $hold slack]}]
    }
    return $figures
}

# Output arrivals after the launching clock edge at the clock pin, at the SDC's load
proc output_figures {port clock} {
    set figures {}
    foreach rf {rise fall} {
        foreach {arc side} {clock_to_output_max max clock_to_output_min min} {
            set path [worst_path -rise_from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $side]
            lappend figures $arc $rf [point_arrival $path end]
        }
    }
    return $figures
}

# Clock latency from the pin to every register and SRAM clock pin that the clock reaches
proc clock_figures {clock} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    # all_registers goes by structure alone, so the pins that the case analysis cuts off are taken out
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} { lappend sinks $pin }
    }
    if {![llength $sinks]} { error "compare_views: $clock reaches no register" }
    set figures {}
    foreach rf {rise fall} {
        set offset [expr {$rf eq "rise" ? 0.0 : $half}]
        set late {}
        set early {}
        foreach pin $sinks {
            lappend late [expr {[get_property $pin arrival_max_$rf] - $offset}]
            lappend early [expr {[get_property $pin arrival_min_$rf] - $offset}]
        }
        lappend figures clock_tree_max $rf [tcl::mathfunc::max {*}$late] clock_tree_min $rf [tcl::mathfunc::min {*}$early]
    }
    return [list [llength $sinks] $figures]
}

proc measure {} {
    set rows {}
    dict for {port clock} $::inputs {
        foreach {arc rf value} [input_figures $port $clock] { lappend rows [list $port $clock $arc $rf $value] }
    }
    dict for {port clock} $::outputs {
        foreach {arc rf value} [output_figures $port $clock] { lappend rows [list $port $clock $arc $rf $value] }
    }
    foreach clock {clk_a clk_b reg_clk} {
        lassign [clock_figures $clock] count figures
        puts "$clock: $count register clock pins"
        foreach {arc rf value} $figures { lappend rows [list $clock $clock $arc $rf $value] }
    }
    return $rows
}

# With the SDC's derates, then without them, as write_timing_model times the view
set derated [measure]
unset_timing_derate
set nominal [measure]

set channel [open $out.part w]
puts $channel "# mode $mode corner $corner: port clock arc transition nominal derated (ps)"
foreach row $nominal other $derated {
    if {[lrange $row 0 3] ne [lrange $other 0 3]} { error "compare_views: rows out of step" }
    puts $channel [format "%s %s %s %s %.3f %.3f" {*}[lrange $row 0 3] [lindex $row 4] [lindex $other 4]]
}
close $channel
file rename -force $out.part $out
puts "COMPARE $mode $corner done: [llength $nominal] figures in $out"
