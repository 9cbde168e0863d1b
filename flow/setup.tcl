# Paths, libraries and corners shared by the yosys and OpenROAD steps

set root [file normalize [file join [file dirname [info script]] ..]]
# FLOW_BUILD moves a run to a folder of its own
set build [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : "$root/build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $build/lib

set design citron_bic

# Speed grade the whole flow closes at: 1200, clk_a at 833 ps, in every stage from synthesis to the ECO. The
# 1,100 MHz grade (909 ps) is a second sign-off of the same database, and every 909 ps check is looser than
# its 833 ps form. A report may time another grade (GRADE in flow/report.tcl).
set flow_grade 1200
set core_period [dict get {1100 909 1200 833} $flow_grade]

# The SDC of a mode at a grade: constraints/MODE.sdc for 1,100 MHz, constraints/MODE_1200.sdc for 1,200 MHz
proc mode_sdc {mode {grade ""}} {
    if {$grade eq ""} { set grade $::flow_grade }
    set name [expr {$grade == 1100 ? "$mode.sdc" : "${mode}_$grade.sdc"}]
    set path $::root/constraints/$name
    if {![file exists $path]} { error "no SDC $path" }
    return $path
}

# Kit cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# The kit ships most Liberty files compressed; the tools get plain copies under build/flow/lib.
proc plain_liberty {path} {
    set name [file tail [file rootname $path]]
    if {[file extension $path] ne ".gz"} { return $path }
    set copy $::build/lib/$name
    if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
        exec gunzip -c $path > $copy.part
        file rename -force $copy.part $copy
    }
    return $copy
}

# Liberty of one corner (SS or FF) for the threshold flavours given (L, R, SL)
proc cell_libs {corner flavours} {
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set file [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
            if {[llength $file] != 1} { error "no single Liberty file for $group $vt $corner" }
            lappend files [plain_liberty [lindex $file 0]]
        }
    }
    return $files
}

# SRAM macros, typical views only
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Corners: SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold
set corners {ss SS ff FF}

# Cells the platform bars, DFFHQx4 (no scan twin), and clock gates outside the RTL's
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Floorplan: start utilization of cells and macros, outline width over height, SRAM channels
set utilization 0.54
set aspect_ratio 1.3

# The outline was set from the first synthesis at 54% and 1.3:1 (release 1.0) and stays fixed for the chip.
# The gated RTL of release 1.2 is smaller, so the outline is no longer derived from each synthesis.
set frozen_core_width 170.100
set frozen_core_height 131.760
set core_margin 2.16
set pin_channel 6.0
set side_channel 2.0

# Placement
set place_density 0.62

# Tie cells get two free sites on each side in every legalization from the tree stage on, since fill puts a
# half-site filler into a one-site gap, and such a filler beside a tie cell can break GATE.S.1 in the top and
# bottom rows (record Whole-die DRC with the kit's deck, Tie cells and half-site fillers).
proc pad_tie_cells {} {
    set_placement_padding -masters {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*} -left 2 -right 2
}

# Electrical repair aims 35% under the slew limit. On nets of many loads the routed extraction reads up to
# 1.6 times the placement estimate's slew (377 against 239 ps on a net of 104 loads), since those nets run
# on M2 and M3 with a via stack at every pin.
set slew_margin 35

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M7

# Global-route capacity held back on every routing layer
set routing_adjustment 0.25

# Fill after routing, in each threshold flavour, since the filler must match its neighbours' implant
set filler_masters {}
foreach flavour {L R SL} { lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# OpenROAD session: threads, kit views and both corners
proc open_session {} {
    set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
    # The kit's Liberty has output pins with timing groups, which STA ignores
    suppress_message STA 1212
    define_corners {*}[dict keys $::corners]
    dict for {corner tag} $::corners {
        foreach lib [concat [cell_libs $tag {L R SL}] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

# Supply pins left off VDD and VSS, printed for the log check
proc report_unconnected_supplies {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
        }
    }
    puts "Unconnected supply pins: $unconnected"
}

# Wire parasitics for placement estimates: the kit's layer values, with clock wires on M5
# (19 ohm/um against the kit's 51 for clocks)
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
}

# Channels beside each macro (pin side 6 um, other sides 2 um) and 2 um under it, to the core's north edge, in dbu
proc macro_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set channels {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_east [expr {[$inst getOrient] eq "MY"}]
        set west [expr {round(($pins_east ? $::side_channel : $::pin_channel) * $dbu)}]
        set east [expr {round(($pins_east ? $::pin_channel : $::side_channel) * $dbu)}]
        lappend channels [list [expr {max([$core xMin], [$box xMin] - $west)}] [expr {[$box yMin] - round($::side_channel * $dbu)}] \
            [expr {min([$core xMax], [$box xMax] + $east)}] [$core yMax]]
    }
    return $channels
}

# Moves logic cells that global placement left in a macro channel to just below it, where legalization
# settles them; buffers and inverters may stay
proc clear_macro_channels {} {
    set channels [macro_channels]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAPCELL|BUF|INV|HB)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0} {
                $inst setLocation [$box xMin] [expr {$y0 - [$master getHeight]}]
                incr moved
                break
            }
        }
    }
    puts "Moved $moved cells out of the macro channels"
}

# Clock tree: root cells of bic_clock_mux within this many um of the clock pins
set clock_port_names {clk_a clk_b scan_clk reg_clk}
set root_distance 15.0

# Hold margins (ps): placement-based repairs, and the ECO on extracted parasitics
set hold_margin 15
set eco_hold_margin 5

proc clock_root_insts {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {u_clock_mux[./]u_(gate_a|gate_b|scan_and|clock_or|reg_scan_inv|reg_clock_mux)$} [$inst getName]]} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 6} { error "clock mux: [llength $roots] of 6 root cells found" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
}

proc iterm_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Nets of a clock tree below net that drive sinks, followed through buffers and inverters only
proc clock_leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

# Worst and total slack of the loaded mode, setup at SS and hold at FF
proc report_worst_slack_by_corner {label} {
    foreach {corner side} {ss max ff min} {
        set scene [sta::find_scene $corner]
        puts [format "%s, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
            [dict get {max setup min hold} $side] [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}

# Sinks of a clock tree below a root cell's output, followed through buffers, inverters and clock gates,
# as instance/pin names
proc clock_sink_names {root} {
    set names {}
    set pending {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {![string match clkload* [$inst getName]]} {
                lappend names [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $names
}

# Latest arrival (SS, late derate) of each sink's clock, with the case analysis in force
proc sink_arrivals {names} {
    set arrivals {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "insertion: no pin $name" }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Insertion delay of the core tree from clk_a and from clk_b, and of the register tree from reg_clk, at every
# flop and SRAM clock pin, and the subtree of each clock gate (from clk_a or reg_clk); each sink's figures go to
# file. The source gates' case analysis is set here for each source in turn, so the mode's SDC must be read
# again afterwards.
proc report_insertion {file} {
    set core_root ""
    set register_root ""
    foreach inst [clock_root_insts] {
        if {[string match *u_clock_or [$inst getName]]} { set core_root $inst }
        if {[string match *u_reg_clock_mux [$inst getName]]} { set register_root $inst }
    }
    set core [clock_sink_names $core_root]
    set register [clock_sink_names $register_root]

    set enable_a [source_gate_enable a]
    set enable_b [source_gate_enable b]
    catch { unset_case_analysis $enable_a }
    catch { unset_case_analysis $enable_b }
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 $enable_b
    set from(clk_a) [sink_arrivals $core]
    set from(reg_clk) [sink_arrivals $register]
    set gate_lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]] || [string match u_clock_mux.* [$inst getName]]} continue
        set names [clock_sink_names $inst]
        if {![llength $names]} continue
        set clock [lindex [sink_arrivals [list [string map {\\ {}} "[$inst getName]/CLK"]]] 0]
        set arrivals [sink_arrivals $names]
        lappend gate_lines [format "Clock gate %s: %d sinks, CLK at %.1f ps, sinks %.1f to %.1f ps, subtree %.1f ps" \
            [$inst getName] [llength $names] $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]]
    }
    unset_case_analysis $enable_b
    set_case_analysis 0 $enable_a
    set from(clk_b) [sink_arrivals $core]
    unset_case_analysis $enable_a

    set out [open $file w]
    puts $out "# sink clk_a clk_b (ps, SS, late)"
    set largest_difference 0.0
    set difference_sum 0.0
    foreach name $core a $from(clk_a) b $from(clk_b) {
        puts $out [format "%s %.1f %.1f" $name $a $b]
        set largest_difference [expr {max($largest_difference, abs($a - $b))}]
        set difference_sum [expr {$difference_sum + $b - $a}]
    }
    puts $out "# sink reg_clk (ps, SS, late)"
    foreach name $register arrival $from(reg_clk) { puts $out [format "%s %.1f" $name $arrival] }
    close $out

    foreach {clock names} [list clk_a $core clk_b $core reg_clk $register] {
        set arrivals $from($clock)
        set macros 0
        foreach name $names arrival $arrivals {
            if {[regexp {u_macro/} $name]} {
                incr macros
                lappend macro_arrivals($clock) $arrival
            }
        }
        puts [format "Insertion %s: %d sinks (%d SRAM), %.1f to %.1f ps, skew %.1f ps" $clock [llength $names] $macros \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        if {$macros} {
            puts [format "Insertion %s at the SRAMs: %.1f to %.1f ps" $clock \
                [tcl::mathfunc::min {*}$macro_arrivals($clock)] [tcl::mathfunc::max {*}$macro_arrivals($clock)]]
        }
    }
    puts [format "Insertion clk_b - clk_a: mean %.1f ps, largest at a sink %.1f ps" \
        [expr {$difference_sum / [llength $core]}] $largest_difference]
    foreach line $gate_lines { puts $line }
}

# Parasitics of a routed database: extracted by the kit's rules, written to spef and read back for each corner
proc load_routed_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    dict for {corner tag} $::corners { read_spef -corner $corner $spef }
}

# The DRC deck counts an M2 end-cap of exactly 5 nm as none, and then wants 30 nm between V1 corners (V1.S.3).
# pdngen's M1 to M2 vias leave exactly 5 nm of M2 past their outer cuts, so they get 6 nm along the rail.
proc grid_v1_end_caps {} {
    set cap [ord::microns_to_dbu 0.006]
    set widened 0
    foreach via [[ord::get_db_block] getVias] {
        set rule [$via getViaGenerateRule]
        if {$rule eq "NULL" || [$rule getName] ne "M2_M1"} continue
        set params [$via getViaParams]
        if {[$params getXTopEnclosure] < $cap} {
            $params setXTopEnclosure $cap
            $via setViaParams $params
            incr widened
        }
    }
    puts "Grid V1 vias widened to a 6 nm M2 end-cap: $widened"
}
