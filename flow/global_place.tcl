# Global placement and scan chains, in mode fast
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scan.tcl
open_session
read_db $build/2_floorplan.odb
read_sdc [mode_sdc fast]
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

set_wire_parasitics

# Timing-driven only; routing congestion is left to the global-routing stage, which follows
global_placement -timing_driven -density $place_density

# The placer leaves a few cells in the channels' blockages: they move just below, for legalization
clear_macro_channels
stitch_scan_chains
report_unconnected_supplies

write_db $build/3_place_global.odb
puts "FLOW global_place done"
