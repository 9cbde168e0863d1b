# The ECO's final database, DEF and netlist, with the grid checked again
source [file join [file dirname [info script]] .. flow setup.tcl]
open_session
read_db $build/6_pads.odb

check_power_grid -net VDD
check_power_grid -net VSS
report_unconnected_supplies
report_design_area

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_masters] $build/6_final.v
puts "ECO finish done"
