# Fill and supplies, written as the filled database and DEF for the grid's pad step
source [file join [file dirname [info script]] setup.tcl]
open_session
read_db $build/5_eco.odb

# The grid's V1 end-caps, for a database routed before they were widened
grid_v1_end_caps

# Fill only: decap cells carry M1 shapes that could break spacing to the routed wires
filler_placement $filler_masters
check_placement -verbose

report_unconnected_supplies
report_design_area

write_db $build/6_filled.odb
write_def $build/6_filled.def
puts "FLOW finish done"
