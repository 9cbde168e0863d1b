# Last setup and hold repairs of a routed database in one mode (MODE), from IN to OUT, on the parasitics that
# the mode's report extracted (SPEF); the database is written unchanged when nothing violates
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
open_session
read_db $build/$::env(IN)
set ::clock_tree_built 1
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set_wire_parasitics

# Extraction drops the router's patches from the database, so the parasitics come from the report's own session.
# They are read before the SDC, whose port budgets take their reference register from the clock arrivals.
dict for {corner tag} $corners { read_spef -corner $corner $::env(SPEF) }
read_sdc [mode_sdc $mode]
report_worst_slack_by_corner "mode $mode, routed"
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "ECO: $slew_violations slew and $cap_violations capacitance violations on the extracted parasitics"

if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0 && $cap_violations == 0} {
    puts "ECO: nothing violates in mode $mode, the routed database stays as it is"
} else {
    set block [ord::get_db_block]

    # Cells before the repair
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -start_incremental
    if {$slew_violations > 0 || $cap_violations > 0} {
        repair_design
    }
    if {$setup_slack < 0} {
        repair_timing -setup -repair_tns 100 -max_iterations 300
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

    # Only new and resized cells move in legalization
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    pad_tie_cells
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex $before($name) 2]
        }
    }

    # Every signal wire goes, and the router draws the whole design again along its guides. With only the changed
    # nets' wires destroyed, its first pass here ran into 1.4 million markers.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "ECO: [llength $changed] cells added or resized, $rerouted nets routed again"

    global_route -end_incremental -congestion_report_file $build/reports/[file rootname $::env(OUT)]_congestion.rpt
    detailed_route \
        -output_drc $build/reports/[file rootname $::env(OUT)]_drc.rpt \
        -verbose 1
    puts "Router violations: [drt::detailed_route_num_drvs]"
}

check_placement -verbose
report_unconnected_supplies
report_design_area
write_db $build/$::env(OUT)
puts "FLOW eco $mode done"
