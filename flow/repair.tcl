# Setup and hold repair of a placed database in one mode (MODE), propagated clocks, from IN to OUT
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
open_session
read_db $build/$::env(IN)
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set_wire_parasitics
estimate_parasitics -placement
report_worst_slack_by_corner "mode $mode, before repair"

repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
pad_tie_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack_by_corner "mode $mode, after repair"

report_unconnected_supplies
report_design_area
write_db $build/$::env(OUT)
puts "FLOW repair $mode done"
