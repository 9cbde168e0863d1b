# Repair and detailed placement, in mode fast with ideal clocks
source [file join [file dirname [info script]] setup.tcl]
open_session
read_db $build/3_place_global.odb
read_sdc [mode_sdc fast]
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

set_wire_parasitics

# Port buffers and electrical repair. Fast holds scan_en and scan_mode by case analysis, and the
# resizer leaves constant nets alone: free them meanwhile, so that scan_en's 11,000 loads get a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Setup repair works on the worst endpoint, 300 moves at most: over all 1,150 violating endpoints
# it had not finished its first pass in 15 minutes
repair_timing -setup -repair_tns 0 -max_iterations 300

# Legalization keeps the channels' blockages. They go before the placement check, which would count the end
# caps under them as out of rows.
detailed_placement
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the cells added by repair
report_unconnected_supplies

report_design_area
report_cell_usage
write_db $build/3_place.odb
write_def $build/3_place.def
puts "FLOW place done"
