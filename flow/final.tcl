# Final database, DEF and netlist from the database with the grid's pads shortened
source [file join [file dirname [info script]] setup.tcl]
open_session
read_db $build/6_pads.odb

# Both grids again, since the pad step replaced vias of VDD
check_power_grid -net VDD
check_power_grid -net VSS
report_unconnected_supplies
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without the physical-only taps and fill
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_masters] $build/6_final.v
puts "FLOW final done"
