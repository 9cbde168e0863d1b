# Holds the final database to the SLVT share, start utilization and outline targets.
# openroad -no_init -exit scripts/check_cells.tcl, with ODB naming the database (default 6_final.odb)
# and SYNTH the synthesized netlist (default 1_synth.v beside it in the flow's build folder)
source [file join [file dirname [info script]] .. flow setup.tcl]

set slvt_limit 25.0
set target_utilization 54.0
set utilization_tolerance 1.0
set aspect_range {1.25 1.35}

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set synth [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "$build/1_synth.v"}]

set failures 0
proc verdict {ok name value unit limit} {
    puts [format "%s %s %s%s (%s)" [expr {$ok ? "PASS" : "FAIL"}] $name $value [expr {$unit eq "" ? "" : " $unit"}] $limit]
    if {!$ok} { incr ::failures }
}
proc record {name value unit} {
    puts "INFO $name $value $unit (no limit)"
}
proc stop {message} {
    puts "FAIL $message"
    incr ::failures
    puts "check_cells: $::failures failures"
    exit 1
}

if {![file exists $odb]} { stop "database $odb: missing" }
if {![file exists $synth]} { stop "synthesized netlist $synth: missing" }
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Database [file normalize $odb], netlist [file normalize $synth]"

# SLVT share. Counted are the placed standard cells: every instance but the macros (class BLOCK), well taps
# and end caps (CORE WELLTAP, ENDCAP) and fill and decap (CORE SPACER, FILLER*, DECAP*). A cell is SLVT when
# its master's name ends in _SL.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { stop "[$inst getName] ($name) is not placed" }
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} { stop "no placed standard cells in [file tail $odb]" }
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $slvt_limit}] slvt_share [format %.1f $share] % "limit $slvt_limit; $slvt of $cells placed cells"

# Core and die
foreach {label box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set width($label) [expr {([$box xMax] - [$box xMin]) / $dbu}]
    set height($label) [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set area($label) [expr {$width($label) * $height($label)}]
    record ${label}_width [format %.2f $width($label)] um
    record ${label}_height [format %.2f $height($label)] um
    record ${label}_area [format %.1f $area($label)] um2
}
if {$area(core) <= 0} { stop "core area of [file tail $odb] is empty" }

# Start utilization: the synthesized cells' LEF areas and the macros over the core
set synth_area 0.0
set synth_cells 0
set channel [open $synth]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\($} $line -> cell]} continue
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        close $channel
        stop "no LEF for $cell of [file tail $synth]"
    }
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    incr synth_cells
}
close $channel
if {$synth_cells == 0} { stop "no cells read from [file tail $synth]" }
# The outline is the one set from the first synthesis at the target utilization (release 1.0), and this
# synthesis must not need more of it
set start [expr {100.0 * $synth_area / $area(core)}]
verdict [expr {abs($width(core) - $frozen_core_width) < 0.001 && abs($height(core) - $frozen_core_height) < 0.001}] \
    core_outline [format "%.3f x %.3f" $width(core) $height(core)] um \
    [format "the first synthesis's %.3f x %.3f um" $frozen_core_width $frozen_core_height]
verdict [expr {$start <= $target_utilization + $utilization_tolerance}] start_utilization [format %.1f $start] % \
    [format "at most %.0f; %d cells of %.1f um2 over %.1f um2 of core" [expr {$target_utilization + $utilization_tolerance}] \
    $synth_cells $synth_area $area(core)]

# Outline, wide in x
set aspect [expr {$width(core) / $height(core)}]
lassign $aspect_range low high
verdict [expr {$aspect >= $low && $aspect <= $high}] core_aspect [format %.3f $aspect] "" \
    [format "%s to %s, width over height; %.2f x %.2f um" $low $high $width(core) $height(core)]

puts "check_cells: $failures failures"
exit [expr {$failures > 0}]
