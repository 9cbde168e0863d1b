# Global route, repair on its parasitics in mode fast, and detailed route
source [file join [file dirname [info script]] setup.tcl]
open_session
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc [mode_sdc fast]
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set_wire_parasitics

# Global route; an overflow stops the stage
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack_by_corner "global route"

# Repair on the routed estimate. Cells that repair adds or moves are routed again incrementally.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
pad_tie_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack_by_corner "global route after repair"

# The kit has neither antenna rules nor a diode cell (GRT-0246), so this is expected to find nothing
repair_antennas
check_antennas

report_unconnected_supplies
write_db $build/5_grt.odb

# Detailed route
detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -output_maze $build/reports/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
puts "Router violations: [drt::detailed_route_num_drvs]"
check_antennas

report_design_area
write_db $build/5_route.odb
puts "FLOW route done"
