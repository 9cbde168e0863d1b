# Fill, supplies and the final database, DEF and netlist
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

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without the physical-only taps and fill
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_masters] $build/6_final.v
puts "FLOW finish done"
