# Scan: flop replacement after the floorplan, stitching by location after global placement

# Flops that stay unscanned: every flop of the clock mux, which clocks off the raw sources, and the
# reset synchronizers (bic_reset_sync, found by their flop released), which scan_mode bypasses
proc unscanned_reason {name mux_path reset_paths} {
    if {[string first "$mux_path." $name] == 0} { return "clock mux control, clocked by the raw sources" }
    foreach path $reset_paths {
        if {[string first "$path." $name] == 0} { return "reset synchronizer, bypassed by scan_mode" }
    }
    return ""
}

proc flop_master {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]

    set mux_path ""
    set reset_paths {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(.*)[./]u_gate_a$} $name -> path]} { set mux_path $path }
        if {[regexp {^(.*)[./]released$} $name -> path]} { lappend reset_paths $path }
    }
    if {$mux_path eq ""} { error "scan: clock mux not found (no u_gate_a)" }

    set report [open $::build/reports/unscanned.txt w]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![flop_master $master]} continue
        set name [$inst getName]
        set reason [unscanned_reason $name $mux_path $reset_paths]
        if {$reason eq "" && ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
            set reason "no scan twin for [$master getName]"
        }
        if {$reason ne ""} {
            puts $report "$name [$master getName] $reason"
            incr kept
            continue
        }
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_en
        incr swapped
    }
    close $report
    global_connect
    puts "Scan: $swapped flops replaced by SDFH, $kept left unscanned (reports/unscanned.txt)"
}

# Order flops west to east in columns, alternating up and down, from the south-west corner
proc serpentine {flops column_width} {
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set column [expr {int($x / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    return $ordered
}

# Split flops into bands of equal count, south to north
proc bands {flops count} {
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend keyed [list [expr {([$box yMin] + [$box yMax]) / 2.0}] $flop]
    }
    set sorted [lsort -real -index 0 $keyed]
    set result {}
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set members {}
        foreach entry [lrange $sorted [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            lappend members [lindex $entry 1]
        }
        lappend result $members
    }
    return $result
}

# Synchronizer stages: each bic_sync's stage_1 is followed in its chain by its own stage_2, so that it
# feeds nothing but the next stage and no chain ends on it
proc second_stage {flop} {
    if {![regexp {^(.*)stage_1$} [$flop getName] -> prefix]} { return NULL }
    return [[ord::get_db_block] findInst ${prefix}stage_2]
}

proc keep_sync_pairs {chain} {
    set result {}
    foreach flop $chain {
        lappend result $flop
        set second [second_stage $flop]
        if {$second ne "NULL"} { lappend result $second }
    }
    return $result
}

# Remove a cell whose outputs drive nothing, and the ties and buffers that fed only it
proc remove_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                set cell [$driver getInst]
                $driver disconnect
                remove_unloaded $cell
            }
            odb::dbNet_destroy $net
        }
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_chain {index chain} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a buffer: the chain's last flop takes its place
    set out [port_net "scan_out\[$index\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            remove_unloaded $inst
        }
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    $bterm connect $previous
    if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
}

# Root of a flop's clock, traced up through buffers, inverters and clock gates: the mux's NAND3 for the
# core tree, its AO22 test mux for the register tree
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {[./](u_clock_or|u_reg_clock_mux)$} [$cell getName] -> root]} { return $root }
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# 14 chains on the core tree (scan_in/scan_out 0 to 13) and 2 on the register tree (14 and 15)
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core {}
    set register {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_root $inst] {
            u_clock_or { lappend core $inst }
            u_reg_clock_mux { lappend register $inst }
            default { error "scan: [$inst getName] is on neither clock tree" }
        }
    }

    set column [expr {5.0 * [$block getDbUnitsPerMicron]}]
    set report [open $::build/reports/scan_chains.txt w]
    set index 0
    foreach {flops count} [list $core 14 $register 2] {
        set seconds {}
        foreach flop $flops {
            set second [second_stage $flop]
            if {$second ne "NULL"} { dict set seconds $second 1 }
        }
        set leading {}
        foreach flop $flops {
            if {![dict exists $seconds $flop]} { lappend leading $flop }
        }
        foreach band [bands $leading $count] {
            set chain [keep_sync_pairs [serpentine $band $column]]
            stitch_chain $index $chain
            puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
            incr index
        }
    }
    close $report
    puts "Scan: [llength $core] core flops in 14 chains, [llength $register] register flops in 2 chains (reports/scan_chains.txt)"
}
