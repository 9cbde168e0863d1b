# Paths, libraries and corners shared by the yosys and OpenROAD steps

set root [file normalize [file join [file dirname [info script]] ..]]
# FLOW_BUILD moves a run to a folder of its own
set build [expr {[info exists ::env(FLOW_BUILD)] ? [file normalize $::env(FLOW_BUILD)] : "$root/build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $build/lib

set design citron_bic
set core_period 909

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

# Corners: SS (0.63 V, 100 C) for setup, FF (0.77 V, 25 C) for hold
set corners {ss SS ff FF}

# Cells the platform bars, DFFHQx4 (no scan twin), and clock gates outside the RTL's
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Floorplan: start utilization of cells and macros, outline width over height, SRAM channels
set utilization 0.54
set aspect_ratio 1.3
set core_margin 2.16
set pin_channel 6.0
set side_channel 2.0

# Placement
set place_density 0.62

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M7

# OpenROAD session: threads, kit views and both corners
proc open_session {} {
    set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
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
