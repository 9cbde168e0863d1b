# Hand-off views of the final block, written to $build/handoff
source [file join [file dirname [info script]] setup.tcl]

set odb $build/6_final.odb
set gds $build/6_final.gds
set handoff $build/handoff
# Modes fast and slow of each speed grade, named after their SDC: fast is 1,100 MHz, fast_1200 is 1,200 MHz
set modes {fast slow fast_1200 slow_1200}
set view_corners {ss SS tt TT ff FF}
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]

# Case analysis and exceptions as the sources give them. write_sdc drops comments, so each command is traced
# while the SDC is read, and its place, its text and the comment right above it (or after it on its line) are
# kept. A comment below is not taken, since it may belong to the next command.
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups}
set exceptions {}

proc source_comment {file line} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {[regexp {;\s*#\s*(.+)$} [lindex $lines $line-1] -> trailing]} { return [string trim $trailing] }
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {![string match #* $text]} break
        set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
    }
    return [join $comment " "]
}

proc record_exception {command operation} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || [file dirname [file normalize [dict get $frame file]]] ne "$::root/constraints"} continue
        set file [dict get $frame file]
        set line [dict get $frame line]
        set text [regsub -all {\s+} [dict get $frame cmd] " "]
        # Plain values (a number, a clock) replace their variables, so the text reads as this mode's, and
        # lists of pins or ports are named after it
        set objects {}
        foreach {token name} [regexp -all -inline {\$(\w+)} $text] {
            if {![uplevel 1 [list info exists $name]]} continue
            set value [uplevel 1 [list set $name]]
            if {[string is double -strict $value]} {
                set text [string map [list $token [expr {$value == round($value) ? int(round($value)) : $value}]] $text]
            } elseif {[regexp {^\w+$} $value] && ![string match *_p_* $value]} {
                set text [string map [list $token $value] $text]
            } elseif {[llength $value] <= 4} {
                if {[catch {lmap object $value {get_full_name $object}} names]} { set names $value }
                lappend objects "$token: $names"
            } else {
                lappend objects "$token: [llength $value] objects, named in the body"
            }
        }
        set reason [source_comment $file $line]
        if {$reason eq ""} { error "handoff: [file tail $file]:$line, $text, has no comment to give its reason" }
        dict set ::exceptions "[file tail $file]:$line" [list $text $reason $objects]
        return
    }
    error "handoff: [lindex $command 0] outside the constraint sources"
}

proc mode_title {mode} {
    if {[regexp {^(\w+)_1200$} $mode -> base]} { return "mode $base of the 1,200 MHz grade (clk_a 833 ps)" }
    return "mode $mode of the 1,100 MHz grade (clk_a 909 ps)"
}

# Ports as buses: in_data[0] to in_data[27] as in_data[0:27]
proc port_ranges {ports} {
    set bits {}
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            dict set bits $port {}
        }
    }
    set names {}
    dict for {bus indices} $bits {
        if {![llength $indices]} { lappend names $bus; continue }
        set indices [lsort -integer -unique $indices]
        set first [lindex $indices 0]
        set last [lindex $indices end]
        if {$last - $first + 1 == [llength $indices]} {
            lappend names [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]"}]
        } else {
            foreach index $indices { lappend names "$bus\[$index\]" }
        }
    }
    return $names
}

proc reference_pins {sdc} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { lappend pins $pin }
    return [lsort -unique $pins]
}

# One mode's SDC as the timer writes it back: plain SDC with every object resolved on this layout, which
# needs neither our procedures nor the sign-off command's port-budget script
if {[lindex $view 0] eq "sdc"} {
    set mode [lindex $view 1]
    open_session
    read_db $odb
    foreach corner [dict keys $corners] { read_spef -corner $corner $handoff/$design.spef }
    set ::clock_tree_built 1
    foreach command $exception_commands { trace add execution $command enter record_exception }
    read_sdc $root/constraints/$mode.sdc
    foreach command $exception_commands { trace remove execution $command enter record_exception }
    # The SDC sets mode to its base name (fast for fast_1200), so the view's own name is taken again
    set mode [lindex $view 1]
    write_sdc -no_timestamp $handoff/logs/${design}_$mode.sdc

    set channel [open $handoff/logs/${design}_$mode.clocks w]
    foreach clock [all_clocks] {
        set sources {}
        foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
        set sinks 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_name $clock] in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} { incr sinks }
        }
        puts $channel [list [get_name $clock] [get_property $clock period] $sources $sinks]
    }
    close $channel
    set channel [open $handoff/logs/${design}_$mode.exceptions w]
    dict for {place entry} $exceptions { puts $channel [list $place {*}$entry] }
    close $channel
    puts "HANDOFF $view done"
    exit
}

# One mode's Liberty view at one corner. Each corner gets a session of its own, because with several
# corners loaded write_timing_model gives the fast view the slow corner's clock-to-output.
if {[lindex $view 0] eq "liberty"} {
    lassign $view -> mode corner
    # open_session loads the corners in $corners: here the view's own only
    set corners [dict create $corner [dict get $view_corners $corner]]
    open_session
    read_db $odb
    read_spef -corner $corner $handoff/$design.spef
    set ::clock_tree_built 1

    # The SDC's set_driving_cell and set_load are skipped here. write_timing_model counts an input's driving
    # cell into every arc from that pin (about 18 ps at SS on the clock pins), and the chip times its own
    # drivers into our pins, so a driver inside the view would be counted twice. It also sets the port loads
    # aside but keeps the output delays that the timer found with them, and then adds the load along the
    # table's axis, which put the 5 fF into the clock-to-output twice (13 ps at SS).
    foreach command {set_driving_cell set_load} {
        rename ::$command ::sdc_$command
        proc ::$command {args} {}
    }
    read_sdc $root/constraints/$mode.sdc
    foreach command {set_driving_cell set_load} {
        rename ::$command {}
        rename ::sdc_$command ::$command
    }
    # The SDC sets mode to its base name (fast for fast_1200), so the view's own name is taken again
    set mode [lindex $view 1]

    set lib $handoff/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib.part
    set channel [open $lib.part]
    set text [read $channel]
    close $channel
    set comment "citron_bic, [mode_title $mode], [dict get $view_corners $corner], from the final layout and its extracted parasitics.\
        The delays are nominal, since write_timing_model sets the SDC's derates aside. The SRAM macros have typical\
        views only, used at every corner, so the clock latency at their pins and every path through them are estimates."
    if {[regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text] != 1} { error "handoff: no comment line in $lib.part" }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    file delete $lib.part

    # Clock latency of the SDC view's reference registers at this corner, late and early, from the clock pin
    set channel [open $handoff/logs/reference_${mode}_$corner.txt w]
    foreach name [reference_pins $handoff/logs/${design}_$mode.sdc] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "handoff: no reference pin $name" }
        puts $channel [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $channel
    puts "HANDOFF $view done"
    exit
}

# Layout views, netlist and parasitics
foreach input [list $odb $gds] {
    if {![file exists $input]} { error "handoff: $input is missing" }
}
file delete -force $handoff
file mkdir $handoff/logs
read_db $odb
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "handoff: $unrouted signal nets of [file tail $odb] have no routed wire" }

file copy $gds $handoff/$design.gds
file copy $root/constraints/pin_order.cfg $handoff/pin_order.cfg
file copy $root/doc/integration.rst $handoff/${design}_integration.rst
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Taps, fill and decap have no Liberty view, so the netlist leaves them out; the GDS and LEF hold them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $handoff/$design.v

# The kit's extraction rules hold one process corner, so one SPEF serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef

# SDC and Liberty views, a session each; each mode's SDC comes first, since its Liberty sessions read it
set views {}
foreach mode $modes {
    lappend views [list sdc $mode]
    foreach corner [dict keys $view_corners] { lappend views [list liberty $mode $corner] }
}
foreach child $views {
    set log $handoff/logs/[join $child _].log
    set ::env(HANDOFF_VIEW) $child
    if {[catch {exec openroad -no_init -exit [info script] >& $log}] || [exec tail -1 $log] ne "HANDOFF $child done"} {
        error "handoff: the $child view stopped, see $log"
    }
    puts "Wrote the $child view"
}

# Each mode's SDC: a header with the clocks, port budgets, case analysis and exceptions and their reasons,
# then write_sdc's body
foreach mode $modes {
    set body $handoff/logs/${design}_$mode.sdc
    set channel [open $body]
    set lines [split [read $channel] \n]
    close $channel

    set budgets {}
    set values {}
    set drivers {}
    set loads {}
    set uncertainty {}
    set derates {}
    foreach line $lines {
        if {[regexp {^set_(input|output)_delay} $line]} {
            if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                    $line -> direction value clock side reference port]} {
                error "handoff: cannot read '$line' in $body"
            }
            dict lappend budgets [list $direction $clock $reference] $port
            dict set values [list $direction $clock $reference $port] $side [format %.1f $value]
        } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> cell port]} {
            dict lappend drivers $cell $port
        } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
            dict lappend loads [format %.1f $load] $port
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set uncertainty $clock $side [format %.1f $value]
        } elseif {[regexp {^set_timing_derate (.*)$} $line -> derate]} {
            lappend derates [regsub -all {0+(?= |$)} [regsub {\[get_lib_cells \{(\w+)/\w+\}\]} $derate {\1}] {}]
        }
    }
    if {![dict size $budgets]} { error "handoff: no port budget in $body" }

    set header {}
    lappend header "citron_bic, [mode_title $mode], for chip integration"
    lappend header ""
    lappend header "The body is write_sdc's resolved copy of constraints/$mode.sdc (which sources constraints/common.tcl)"
    lappend header "on the final layout, in ps and fF. write_sdc drops comments, so this header gives the clocks, the"
    lappend header "port budgets, and every case analysis and exception with the reason that the sources give it."
    lappend header "The SRAM macros have typical views only, used at every corner and derated by 10%, so every path"
    lappend header "through an SRAM is an estimate."
    lappend header ""
    lappend header "Clocks (all propagated)"
    set channel [open $handoff/logs/${design}_$mode.clocks]
    while {[gets $channel line] >= 0} {
        lassign $line clock period sources sinks
        lappend header [format "  %-8s %7.1f ps  from %-9s reaches %d register and SRAM clock pins" $clock $period $sources $sinks]
    }
    close $channel
    lappend header ""
    lappend header "Port budgets, in ps after the clock reaches the reference register (set_input_delay and"
    lappend header "set_output_delay with -reference_pin)"
    set groups {}
    dict for {key ports} $budgets {
        lassign $key direction clock reference
        set limits {}
        foreach port $ports { lappend limits [dict get $values [list $direction $clock $reference $port]] }
        foreach port $ports limit $limits { dict lappend groups [list $direction $clock $reference $limit] $port }
    }
    dict for {key ports} $groups {
        lassign $key direction clock reference limit
        lappend header [format "  %-6s %-7s max %6.1f  min %5.1f  %s" $direction $clock [dict get $limit max] [dict get $limit min] [join [port_ranges $ports]]]
        lappend header "         reference [string map {\\ {}} $reference]"
    }
    lappend header ""
    lappend header "Clock latency of each reference register from the block's clock pin, rising edge, late / early, with"
    lappend header "the derates and no driver at the pin (ps)"
    foreach reference [reference_pins $body] {
        set figures {}
        foreach corner [dict keys $view_corners] {
            set channel [open $handoff/logs/reference_${mode}_$corner.txt]
            set found ""
            while {[gets $channel line] >= 0} {
                if {[lindex $line 0] eq $reference} { set found [format "%s %.1f / %.1f" [dict get $view_corners $corner] {*}[lrange $line 1 2]] }
            }
            close $channel
            if {$found eq ""} { error "handoff: no $corner latency for $reference" }
            lappend figures $found
        }
        lappend header "  $reference: [join $figures {, }]"
    }
    lappend header ""
    lappend header "Drivers and loads that stand for the chip's (the chip times its own in their place)"
    dict for {cell ports} $drivers { lappend header "  set_driving_cell $cell: [join [port_ranges $ports]]" }
    dict for {load ports} $loads { lappend header "  set_load $load fF: [join [port_ranges $ports]]" }
    lappend header ""
    lappend header "Uncertainty (setup / hold, ps) and derates"
    foreach clock [dict keys $uncertainty] {
        lappend header [format "  %-8s %6.1f / %.1f" $clock [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold]]
    }
    foreach derate [lsort -unique $derates] { lappend header "  set_timing_derate $derate" }
    lappend header ""
    lappend header "Case analysis and exceptions, in the order of the sources"
    set channel [open $handoff/logs/${design}_$mode.exceptions]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line place text reason objects
        lappend header "  $place  $text"
        foreach object $objects { lappend header "      $object" }
        lappend header "      $reason"
        incr count
    }
    close $channel
    if {!$count} { error "handoff: no case analysis or exception recorded for $mode" }

    set channel [open $handoff/${design}_$mode.sdc w]
    foreach line $header { puts $channel [string trimright "# $line"] }
    puts $channel "#"
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# Every view present and not empty
set expected [list $design.gds $design.lef $design.v $design.spef pin_order.cfg ${design}_integration.rst]
foreach mode $modes {
    lappend expected ${design}_$mode.sdc
    foreach corner [dict keys $view_corners] { lappend expected ${design}_${mode}_$corner.lib }
}
foreach name $expected {
    if {![file exists $handoff/$name] || [file size $handoff/$name] == 0} { error "handoff: $name is missing or empty" }
    puts [format "%-28s %12d bytes" $name [file size $handoff/$name]]
}
puts "HANDOFF done: [llength $expected] views in $handoff"
