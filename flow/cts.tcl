# Clock trees, SRAM clocks on the flop tree, and repair in mode fast with propagated clocks
source [file join [file dirname [info script]] setup.tcl]
open_session
read_db $build/3_place.odb
read_sdc [mode_sdc fast]
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set_wire_parasitics

# A tie cell beside each constant pin: the two of synthesis drove 406 pins, with slews of several ns once routed
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
pad_tie_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gate_distance {inst x y} {
    set box [$inst getBBox]
    return [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / \
        [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Root cells beside the south clock pins
set pin_x 0.0
set pin_y 0.0
foreach port $clock_port_names {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $clock_port_names]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $clock_port_names]}]
}
# The NAND2 stages between the source ICGs and the core NAND3 go with the root cells
set roots [clock_root_insts]
foreach name {u_clock_mux.u_pass_a u_clock_mux.u_pass_b} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock mux: no root cell $name" }
    lappend roots $inst
}
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
set farthest 0.0
foreach inst $roots {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
}
puts [format "Clock root cells: %d, farthest %.1f um from the clock pins" [llength $roots] $farthest]

# Placement left them elsewhere: line them up on the bottom row above the pins and legalize. In name order
# the two ICGs stand next to each other, so that the clk_a and clk_b paths stay side by side.
if {$farthest > $root_distance} {
    set row_y [[$block getCoreArea] yMin]
    set x [expr {round($pin_x - 4 * $dbu)}]
    foreach inst $roots {
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    detailed_placement
}
foreach inst $roots {
    lassign [$inst getLocation] x y
    puts [format "Root %-28s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setPlacementStatus FIRM
}

# Clock gates of the RTL as ICGx2 SLVT. The RVT ICGx1 of bic_clock_gate takes 37 to 45 ps at SS and gives its
# subtree a 53 ps slew, and the tree builder balances the whole core tree against the slowest gated group,
# which took the insertion to 362 ps. The ICGx2 SLVT takes 19 to 22 ps.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [string match u_clock_mux.* [$inst getName]]} continue
    if {![$inst swapMaster $gate_master]} { error "clock gate [$inst getName]: no swap to ICGx2_ASAP7_75t_SL" }
    incr swapped
}
puts "Clock gates swapped to ICGx2_ASAP7_75t_SL: $swapped"

# Centroid of each clock gate's flops, for the placement report after the tree. The tree builder moves each
# gate into its group itself, so the stage does not place them.
set gate_centroids {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [string match u_clock_mux.* [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend sinks [iterm_center $iterm] }
    }
    if {![llength $sinks]} continue
    set center_x 0.0
    set center_y 0.0
    foreach sink $sinks {
        set center_x [expr {$center_x + [lindex $sink 0] / double([llength $sinks])}]
        set center_y [expr {$center_y + [lindex $sink 1] / double([llength $sinks])}]
    }
    dict set gate_centroids $inst [list [llength $sinks] $center_x $center_y [gate_distance $inst $center_x $center_y]]
}

# SRAM clock pins off their nets: the tree builder would give them a macro tree of their own and clock
# them early. They come back on the flop tree once it is built. A pin behind a clock gate keeps it, and the
# gate's CLK comes off its net instead, so the builder sees neither.
set macro_clocks {}
set sram_gates {}
set sram_gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} { set gate [$driver getInst] }
        }
        if {$gate eq ""} {
            lappend macro_clocks $iterm $net
            $iterm disconnect
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                error "clock gate [$gate getName] drives [[$load getInst] getName] beside an SRAM clock pin"
            }
        }
        set clock [$gate findITerm CLK]
        if {![dict exists $sram_gates $gate]} {
            dict set sram_gates $gate [$clock getNet]
            $clock disconnect
        }
        dict lappend sram_gate_pins $gate $iterm
    }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}], clock gates of SRAM pins: [dict size $sram_gates]"

# Trees of SLVT buffers. BUFx12f rather than BUFx12, because a BUFx12 on a branch of the tree falls about
# 2.5 ps slower than it rises at SS, which took 15 ps from the low phase by the leaves.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets

# The builder buffers the 10 um from each source pin to its ICG, which costs 45 ps: those buffers go
foreach port {clk_a clk_b} {
    set buffers {}
    set pending [list [$block findNet $port]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    # remove_buffers with no names would strip every buffer of the design
    if {[llength $buffers]} { remove_buffers {*}[get_cells $buffers] }

    # The seven mux flops on the source keep one buffer of their own, since sign-off wants a tree between a
    # clock pin and its registers
    set flops {}
    foreach iterm [[$block findNet $port] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
            lappend flops [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $flops -buffer_name clkbuf_mux_$port
    puts "Buffers taken off $port: [llength $buffers], [llength $flops] flops on a buffer of their own"
}

# The mux's NAND3 drives the wire to the tree's root buffers; a BUFx12f beside it takes that load
foreach inst $roots {
    if {[string match *u_clock_or [$inst getName]]} { set core_root $inst }
}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} { set core_net [$iterm getNet] }
}
lassign [$core_root getLocation] x y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$core_net getName]] -buffer_name clkbuf_core_root \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]

# Each SRAM gets a BUFx12f of its own beside its clock pins, fed from two levels above the nearest leaf buffer:
# the 25 fF of a clock pin would slow a shared leaf by 80 ps, and one level up still left the SRAMs 25 ps
# behind the flops. A gated pin keeps its gate, which stands beside the pins and takes the feed net, and the
# BUFx12f goes between the gate and the pins, since the gate alone would drive the pin's 25 fF far slower.
proc sram_feed {net x y} {
    set nearest ""
    set best 1e18
    foreach leaf [clock_leaf_nets $net] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [iterm_center $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [$driver getInst]
            }
        }
    }
    set feed $nearest
    foreach level {1 2} {
        foreach input [$feed getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                set feed [$driver getInst]
            }
        }
    }
    return [list $net $nearest $best]
}

set sram_groups {}
set sram_pins {}
foreach {iterm net} $macro_clocks {
    dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
    lappend sram_groups [list $name $iterms [dict get $macro_clocks [lindex $iterms 0]] ""]
}
dict for {gate net} $sram_gates {
    set iterms [dict get $sram_gate_pins $gate]
    set name [[[lindex $iterms 0] getInst] getName]
    foreach iterm $iterms { append name _[[$iterm getMTerm] getName] }
    lappend sram_groups [list $name $iterms $net $gate]
}
set sram_feeds {}
foreach group $sram_groups {
    lassign $group name iterms net gate
    dict set sram_feeds $name [sram_feed $net {*}[iterm_center [lindex $iterms 0]]]
}

foreach group $sram_groups {
    lassign $group name iterms net gate
    lassign [dict get $sram_feeds $name] net nearest best
    lassign [iterm_center [lindex $iterms 0]] x y
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {$gate eq ""} {
        foreach iterm $iterms { $iterm connect $net }
        set gated ""
    } else {
        [$gate findITerm CLK] connect $net
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        set gated ", gated by [$gate getName]"
    }
    set buffer clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [string map {.u_macro {}} $name] _]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -buffer_name $buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "SRAM clock %s on %s%s from %s; nearest leaf buffer %s, %.1f um" $name $buffer $gated [$net getName] \
        [$nearest getName] [expr {$best / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

dict for {inst figures} $gate_centroids {
    lassign $figures sinks x y placed
    puts [format "Clock gate %s: %d flops, %.1f um from their centroid (%.1f um after placement)" [$inst getName] \
        $sinks [gate_distance $inst $x $y] $placed]
}

report_insertion $build/reports/4_cts_insertion.txt
write_db $build/4_cts_tree.odb

# Port budgets against the propagated tree
set ::clock_tree_built 1
read_sdc [mode_sdc fast]
estimate_parasitics -placement
report_worst_slack_by_corner "after the tree"

# Setup first, then hold with a margin. The SRAM inputs need about 50 ps of hold, and their buffers
# go into the pin channels.
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -max_iterations 600
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack_by_corner "after repair"

report_unconnected_supplies
report_design_area
report_cell_usage
write_db $build/4_cts_fast.odb
puts "FLOW cts done"
