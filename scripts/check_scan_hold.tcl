# Holds every scan flop's SI pin to a timed hold check in mode shift at FF.
# openroad -no_init -exit scripts/check_scan_hold.tcl, with ODB naming a placed or routed database
# (SPEF optional, SDC to time another copy of constraints/shift.sdc, FLOW_BUILD for the library copies and
# an extracted SPEF)
source [file join [file dirname [info script]] .. flow setup.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL  check_scan_hold: no database (set ODB)"
    exit 1
}
set odb $::env(ODB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/shift.sdc"}]
if {![file exists $sdc]} {
    puts "FAIL  check_scan_hold: no SDC $sdc"
    exit 1
}

open_session
read_db $odb
set block [ord::get_db_block]
puts "check_scan_hold: FF hold of every SI pin in mode shift"

# Propagated clocks once the tree is built, which its buffers show
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}

# Shift as the flow times it, with scan_en free. Held at 1, scan_en also holds the SE of every clock
# gate at 1, where OpenSTA passes no rising edge, and the flops behind the gates then have no clock.
if {[info exists ::env(SIGNOFF_MODE)]} { unset ::env(SIGNOFF_MODE) }
read_sdc $sdc

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Parasitics: the SPEF named, else the flow's SPEF of this database in shift, else the kit's extraction
# of a routed database (written to FLOW_BUILD and read back for each corner, as the flow does), else the
# placement estimate
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set flow_spef [file dirname $odb]/reports/[file rootname [file tail $odb]]_shift.spef
if {$spef eq "" && [file exists $flow_spef]} { set spef $flow_spef }
if {$spef eq "" && $routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/[file rootname [file tail $odb]]_extracted.spef
    write_spef $spef
}
if {$spef ne ""} {
    foreach corner [dict keys $corners] { read_spef -corner $corner $spef }
    set parasitics "SPEF [file tail $spef]"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "check_scan_hold: [file tail $odb], [file tail $sdc], FF, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, parasitics $parasitics"

# Worst hold path into each SI pin at FF; a pin without one is false-pathed, unclocked or cut off
set pins 0
set untimed {}
set worst ""
foreach cell [get_cells *] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set pin [cell_pin $cell SI]
    incr pins
    set paths [find_timing_paths -to $pin -path_delay min -scenes ff -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend untimed [get_full_name $pin]
        continue
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}

puts "check_scan_hold: $pins SI pins, [expr {$pins - [llength $untimed]}] with a timed hold path"
foreach name [lrange $untimed 0 19] { puts "  no hold path: $name" }
if {[llength $untimed] > 20} { puts "  and [expr {[llength $untimed] - 20}] more" }
if {$worst ne ""} {
    puts [format "check_scan_hold: worst SI hold slack %.1f ps at %s" $worst [get_full_name $worst_pin]]
    report_checks -path_delay min -scenes ff -to $worst_pin -digits 1
}

if {$pins > 0 && [llength $untimed] == 0} {
    puts "PASS  check_scan_hold: every SI pin has a timed hold check"
} else {
    puts "FAIL  check_scan_hold: [llength $untimed] of $pins SI pins have no timed hold check"
    exit 1
}
