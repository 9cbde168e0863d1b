# Holds the placed design and the flow's settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with ODB naming a placed database (3_place_global.odb or 3_place.odb)
source [file join [file dirname [info script]] .. flow setup.tcl]

set failures 0
proc verdict {ok what} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $what"
    if {!$ok} { incr ::failures }
}

# Floorplan and scan targets
set target_utilization 0.54
set target_aspect 1.3
set target_pin_channel 6.0
set target_side_channel 2.0
set target_chains 16
set top_layer M7

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { error "check_floorplan: no database (set ODB)" }
if {![file exists $build/1_synth.v]} { error "check_floorplan: no synthesized netlist $build/1_synth.v" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Flow settings
verdict [expr {$utilization == $target_utilization}] "flow utilization setting $utilization (target $target_utilization)"
verdict [expr {$aspect_ratio == $target_aspect}] "flow aspect setting $aspect_ratio (target $target_aspect)"
verdict [expr {$pin_channel == $target_pin_channel && $side_channel == $target_side_channel}] \
    "flow macro channels $pin_channel um on the pin side, $side_channel um elsewhere"
verdict [expr {$max_routing_layer eq $top_layer}] "flow top routing layer $max_routing_layer"

# Start utilization: synthesized cells and macros over the core
set synth_area 0.0
set channel [open $build/1_synth.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "check_floorplan: no LEF for $cell" }
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
close $channel
if {$synth_area == 0} { error "check_floorplan: no cells read from 1_synth.v" }
# The outline is the one set from the first synthesis at the target utilization, and this synthesis must not
# need more of it
set start [expr {$synth_area / ($core_width * $core_height)}]
verdict [expr {abs($core_width - $frozen_core_width) < 0.001 && abs($core_height - $frozen_core_height) < 0.001}] \
    [format "outline of the first synthesis, core %.3f x %.3f um" $frozen_core_width $frozen_core_height]
verdict [expr {$start <= $target_utilization + 0.01}] \
    [format "start utilization %.1f%% (synthesis %.0f um2 over core %.0f um2), at most %.0f%%" [expr {100 * $start}] \
    $synth_area [expr {$core_width * $core_height}] [expr {100 * $target_utilization + 1}]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= 0.05}] [format "outline %.1f x %.1f um, %.2f:1" $core_width $core_height $aspect]

# Macros: on the north edge, turned to their logic, with channels kept
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 7}] "[llength $macros] macros"
set row {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set name [$inst getName]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0}] "$name fixed inside the core"
    verdict [expr {$core_y1 - $y1 < 0.05}] [format "%s flush with the north core edge (%.3f um below)" $name [expr {$core_y1 - $y1}]]

    # Pin edge from the placed pins, logic side from the cells on the macro's data nets (the clock net spans the core)
    set pin_x {}
    set cell_x 0.0
    set cells 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        if {[llength [[$iterm getNet] getITerms]] > 32} continue
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            set cbox [$cell getBBox]
            set cell_x [expr {$cell_x + ([$cbox xMin] + [$cbox xMax]) / 2.0 / $dbu}]
            incr cells
        }
    }
    set middle [expr {($x0 + $x1) / 2}]
    set west_pins 0
    foreach x $pin_x { if {$x < $middle} { incr west_pins } }
    set pins_west [expr {$west_pins == [llength $pin_x]}]
    set pins_east [expr {$west_pins == 0}]
    verdict [expr {$pins_west || $pins_east}] "$name has its pins on one vertical edge"
    if {$cells == 0} {
        verdict 0 "$name drives or reads no cell"
        continue
    }
    set centroid [expr {$cell_x / $cells}]
    set faces [expr {($pins_west && $centroid < $middle) || ($pins_east && $centroid > $middle)}]
    verdict $faces [format "%s (%s) faces its logic: pins %s, logic centred at x %.1f, macro at %.1f" \
        $name [$inst getOrient] [expr {$pins_west ? "west" : "east"}] $centroid $middle]
    lappend row [list $x0 $x1 $y0 [expr {$pins_west ? "west" : "east"}] $name]
}

# Channels: the pin side needs 6 um and the others 2 um, from the neighbour's own channel or the core edge
set row [lsort -real -index 0 $row]
for {set i 0} {$i < [llength $row]} {incr i} {
    lassign [lindex $row $i] x0 x1 y0 side name
    set west_need [expr {$side eq "west" ? $pin_channel : $side_channel}]
    set east_need [expr {$side eq "east" ? $pin_channel : $side_channel}]
    if {$i > 0} {
        lassign [lindex $row [expr {$i - 1}]] -> prev_x1 -> prev_side
        set prev_need [expr {$prev_side eq "east" ? $pin_channel : $side_channel}]
        verdict [expr {$x0 - $prev_x1 >= $west_need + $prev_need - 0.06}] [format "%s: %.2f um to the west neighbour" $name [expr {$x0 - $prev_x1}]]
    } else {
        verdict [expr {$side eq "east" || $x0 - $core_x0 >= $west_need - 0.06}] [format "%s: %.2f um to the west core edge" $name [expr {$x0 - $core_x0}]]
    }
    if {$i == [llength $row] - 1} {
        verdict [expr {$side eq "west" || $core_x1 - $x1 >= $east_need - 0.06}] [format "%s: %.2f um to the east core edge" $name [expr {$core_x1 - $x1}]]
    }
}

# Keep-outs: only taps, buffers and inverters (repair and hold cells) in a channel or under a macro's south halo
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|BUF|INV|HB)} [$master getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach entry $row {
        lassign $entry x0 x1 y0 side name
        set west [expr {$side eq "west" ? $pin_channel : $side_channel}]
        set east [expr {$side eq "east" ? $pin_channel : $side_channel}]
        if {$cx > $x0 - $west && $cx < $x1 + $east && $cy > $y0 - $side_channel} {
            lappend intruders "[$inst getName] ([$master getName]) near $name"
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "[llength $intruders] logic cells in the macro channels[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"

# Pin sides from the committed pin order; the clocks in the middle of the south edge
set die_x0 [expr {[$die xMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set edges [list [expr {$x - $::die_x0}] west [expr {$::die_x1 - $x}] east [expr {$y - $::die_y0}] south [expr {$::die_y1 - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    return [list $nearest $x $y]
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_edge $bterm] edge x y
    switch -regexp -- $name {
        {^(in_data|in_valid)} { set want west }
        {^(out_data|out_valid)} { set want east }
        default { set want south }
    }
    if {$edge ne $want} { lappend misplaced "$name on $edge" }
    if {$name in {clk_a clk_b reg_clk scan_clk}} {
        set fraction [expr {($x - $die_x0) / ($die_x1 - $die_x0)}]
        if {abs($fraction - 0.5) > 0.05} { lappend misplaced [format "%s at %.0f%% of the south edge" $name [expr {100 * $fraction}]] }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides[expr {[llength $misplaced] ? ": [join $misplaced {, }]" : ""}]"
verdict [expr {[llength [dict keys $layers]] > 0 && [lsort [dict keys $layers]] in {{M4 M5} M4 M5}}] "pin layers [lsort [dict keys $layers]]"

# Routing and supply layers: nothing above M7
set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $allowed} { dict set above $layer 1 }
                }
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni $allowed} { dict set above $layer 1 }
            }
        }
    }
}
verdict [expr {[dict size $above] == 0}] "supply grid within M1 to M7[expr {[dict size $above] ? ": shapes on [dict keys $above]" : ""}]"

# Scan chains: each scan_out traced back through buffers and inverters to its last flop
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc chain_end {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} { return NULL }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return $inst }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return NULL
}
set chains 0
set bad_ends {}
for {set index 0} {$index < $target_chains} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set last [chain_end $bterm]
    if {$last eq "NULL" || ![string match SDFH* [[$last getMaster] getName]]} continue
    incr chains
    set name [$last getName]
    if {[regexp {^(.*)stage_1$} $name -> prefix] && [$block findInst ${prefix}stage_2] ne "NULL"} {
        lappend bad_ends "scan_out\[$index\] ends on synchronizer first stage $name"
    }
}
verdict [expr {$chains == $target_chains}] "$chains scan chains end on a scan flop (target $target_chains)"
verdict [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage[expr {[llength $bad_ends] ? ": [join $bad_ends {, }]" : ""}]"

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
