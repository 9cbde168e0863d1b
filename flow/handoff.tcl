# Hand-off views of the final block, written to $build/handoff
source [file join [file dirname [info script]] setup.tcl]

set odb $build/6_final.odb
set gds $build/6_final.gds
set handoff $build/handoff
set modes {fast slow}
set view_corners {ss SS tt TT ff FF}
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]

# One mode's SDC as the timer writes it back: plain SDC with every object resolved on this layout, which
# needs neither our procedures nor the sign-off command's port-budget script
if {[lindex $view 0] eq "sdc"} {
    set mode [lindex $view 1]
    open_session
    read_db $odb
    foreach corner [dict keys $corners] { read_spef -corner $corner $handoff/$design.spef }
    set ::clock_tree_built 1
    read_sdc $root/constraints/$mode.sdc
    write_sdc -no_timestamp $handoff/${design}_$mode.sdc
    puts "HANDOFF $view done"
    exit
}

# One mode's Liberty view at one corner. Each corner gets a session of its own, because with several
# corners loaded write_timing_model gives the fast view the slow corner's clock-to-output.
if {[lindex $view 0] eq "liberty"} {
    lassign $view -> mode corner
    # open_session loads the corners in $corners: here the view's own only
    set corners [dict create $corner [dict get $view_corners $corner]]
    open_session
    read_db $odb
    read_spef -corner $corner $handoff/$design.spef
    set ::clock_tree_built 1

    # The SDC's set_driving_cell is skipped here. write_timing_model counts an input's driving cell into
    # every arc from that pin (about 18 ps at SS on the clock pins), and the chip times its own drivers into
    # our pins, so a driver inside the view would be counted twice.
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc $root/constraints/$mode.sdc
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell

    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $handoff/${design}_${mode}_$corner.lib
    puts "HANDOFF $view done"
    exit
}

# Layout views, netlist and parasitics
foreach input [list $odb $gds] {
    if {![file exists $input]} { error "handoff: $input is missing" }
}
file delete -force $handoff
file mkdir $handoff/logs
read_db $odb
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "handoff: $unrouted signal nets of [file tail $odb] have no routed wire" }

file copy $gds $handoff/$design.gds
file copy $root/constraints/pin_order.cfg $handoff/pin_order.cfg
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Taps, fill and decap have no Liberty view, so the netlist leaves them out; the GDS and LEF hold them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $handoff/$design.v

# The kit's extraction rules hold one process corner, so one SPEF serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef

# SDC and Liberty views, a session each
set views {}
foreach mode $modes {
    lappend views [list sdc $mode]
    foreach corner [dict keys $view_corners] { lappend views [list liberty $mode $corner] }
}
foreach child $views {
    set log $handoff/logs/[join $child _].log
    set ::env(HANDOFF_VIEW) $child
    if {[catch {exec openroad -no_init -exit [info script] >& $log}] || [exec tail -1 $log] ne "HANDOFF $child done"} {
        error "handoff: the $child view stopped, see $log"
    }
    puts "Wrote the $child view"
}

# Every view present and not empty
set expected [list $design.gds $design.lef $design.v $design.spef pin_order.cfg]
foreach mode $modes {
    lappend expected ${design}_$mode.sdc
    foreach corner [dict keys $view_corners] { lappend expected ${design}_${mode}_$corner.lib }
}
foreach name $expected {
    if {![file exists $handoff/$name] || [file size $handoff/$name] == 0} { error "handoff: $name is missing or empty" }
    puts [format "%-28s %12d bytes" $name [file size $handoff/$name]]
}
puts "HANDOFF done: [llength $expected] views in $handoff"
