# SDF at SS or FF of a placed or routed database, for the netlist simulations; ODB in, SDF out
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set odb $::env(ODB)
set sdf $::env(SDF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
if {![dict exists $corners $corner]} { error "write_sdf: no corner $corner" }
if {![file exists $odb]} { error "write_sdf: no database $odb" }

open_session
read_db $odb

# No SDC is read, so that every slew is propagated from its driver rather than ideal at the clock pins
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Parasitics: the SPEF named, else the flow's SPEF of this database, else the kit's extraction of a
# routed database (written out and read back, as the flow does), else the placement estimate
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq ""} {
    set spef [lindex [lsort [glob -nocomplain [file dirname $odb]/reports/[file rootname [file tail $odb]]_*.spef]] 0]
}
if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file rootname $sdf].spef
    read_spef -corner $corner [file rootname $sdf].spef
    set parasitics "extracted from the routing"
} else {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

write_sdf -corner $corner -divider / -no_timestamp -no_version $sdf.part
file rename -force $sdf.part $sdf
puts "write_sdf: [file tail $odb] at [dict get $corners $corner], parasitics $parasitics, [file tail $sdf] written"
