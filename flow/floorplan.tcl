# Floorplan: outline and rows, macros, pins, taps, power grid and scan flops
source [file join [file dirname [info script]] setup.tcl]
open_session
read_kit_lefs
read_verilog $build/1_synth.v
link_design $design
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# Outline of the first synthesis, with the start utilization of this one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $root/flow/macros.tcl

# Taps every 25 um in a checkerboard, end caps at every row end, rows cut 2 um around macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

source $root/flow/pins.tcl
source $root/flow/pdn.tcl

source $root/flow/scan.tcl
replace_scan_flops

report_design_area
write_db $build/2_floorplan.odb
puts "FLOW floorplan done"
