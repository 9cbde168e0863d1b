# Holds the routed clock trees, clock gates and SRAM clock pins included, to the insertion, balance, skew and
# clock slew targets at SS, and prints the gating coverage.
# openroad -no_init -exit scripts/check_clock_tree.tcl, with ODB naming the database (default 6_final.odb)
# and SPEF, if given, its parasitics (otherwise they are extracted)
source [file join [file dirname [info script]] .. flow setup.tcl]

# Limits; CLOCK_INSERTION_LIMIT, CLOCK_BALANCE_LIMIT and CLOCK_SKEW_LIMIT tighten them for a trial of the check
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set balance_limit [expr {[info exists ::env(CLOCK_BALANCE_LIMIT)] ? $::env(CLOCK_BALANCE_LIMIT) : 25.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set macro_count 7
set gated_macro_pins 4
set sources {fast clk_a slow clk_b}

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? [file normalize $::env(CONSTRAINTS)] : "$root/constraints"}]
set mode [expr {[info exists ::env(CLOCK_TREE_MODE)] ? $::env(CLOCK_TREE_MODE) : ""}]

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
    puts "check_clock_tree: $::failures failures"
    exit 1
}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Tree below a root cell's output: sinks (register clock pins, flops and macros apart), the cells passed
# through (buffers, inverters, clock gates), every pin on the tree's nets, and the nets themselves. Each
# clock gate's CLK pin goes to gates, and each sink below a gate to that gate's group (the nearest gate above).
proc clock_tree {root_name} {
    set root [sta::find_instance $root_name]
    if {$root eq "NULL"} { stop "no clock root cell $root_name" }
    set nets {}
    set pins {}
    set iterator [$root pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        lappend pins $pin
        if {[$pin is_driver]} { lappend nets [list [$pin net] ""] }
    }
    $iterator finish
    set tree [dict create flops {} macros {} cells {} gates {} others {} pins $pins nets {}]
    set groups {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net gate
        set nets [lrange $nets 1 end]
        dict lappend tree nets $net
        foreach pin [get_pins -of_objects $net] {
            dict lappend tree pins $pin
            if {![$pin is_load]} continue
            set inst [$pin instance]
            set cell [$inst liberty_cell]
            set clock_gate [expr {$cell ne "NULL" && [string match ICG* [get_name $cell]] && [get_name [$pin port]] eq "CLK"}]
            set passes [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter] || $clock_gate)}]
            set below $gate
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                set kind [expr {[get_property $pin is_clock] ? "macros" : "others"}]
            } elseif {$passes} {
                dict lappend tree cells $inst
                if {$clock_gate} {
                    dict lappend tree gates $pin
                    set below [get_full_name $inst]
                    dict set groups $below {}
                }
                set outputs [$inst pin_iterator]
                while {[$outputs has_next]} {
                    set output [$outputs next]
                    if {[$output is_driver]} {
                        dict lappend tree pins $output
                        if {[$output net] ne "NULL"} { lappend nets [list [$output net] $below] }
                    }
                }
                $outputs finish
                continue
            } elseif {[get_property $pin is_register_clock]} {
                set kind flops
            } else {
                set kind others
            }
            dict lappend tree $kind $pin
            if {$gate ne "" && $kind ne "others"} { dict lappend groups $gate $pin }
        }
    }
    dict set tree groups $groups
    return $tree
}

# Late arrival of the rising edge at a pin at SS, from the given clock, less the clock edge's time
proc arrival {pin clock} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} continue
        if {$corner ne "ss" || $name ne $clock} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    return $found
}

# Arrivals over a tree's sinks from one source port: insertion (largest, flops, SRAM clock pins and clock gates),
# mean and skew (spread, flops and SRAM clock pins), and each clock gate's subtree, from its CLK pin to the
# latest sink of its group. The timer's own list of the register clock pins that the clock reaches, less the
# mux's flops and the macros, must be the tree's flops.
proc measure {tree clock port label} {
    set reached {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_clock_mux.* $name] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend reached $name
    }
    set flops [lsort [lmap pin [dict get $tree flops] {get_full_name $pin}]]
    verdict [expr {[lsort $reached] eq $flops}] flop_sinks_$label [llength $reached] "" \
        "expected [llength $flops], the flops of the tree"
    set start [arrival [sta::get_port_pin [get_ports $port]] $clock]
    if {$start eq ""} { stop "$label: $clock does not reach its own pin $port" }
    set missed {}
    set times {}
    set at {}
    foreach kind {flops macros gates} {
        set kind_times {}
        foreach pin [dict get $tree $kind] {
            set time [arrival $pin $clock]
            if {$time eq ""} {
                lappend missed [get_full_name $pin]
            } else {
                set time [expr {$time - $start}]
                dict set at [get_full_name $pin] $time
                lappend kind_times $time
            }
        }
        if {[llength $kind_times]} {
            record insertion_${kind}_$label "[ps [tcl::mathfunc::min {*}$kind_times]] to [ps [tcl::mathfunc::max {*}$kind_times]]" \
                "ps ([llength $kind_times] pins)"
        }
        dict set times $kind $kind_times
    }
    verdict [expr {[llength $missed] == 0}] sinks_unclocked_$label [llength $missed] "" \
        "expected 0[expr {[llength $missed] ? ": [join [lrange $missed 0 4] {, }]" : ""}]"
    set sinks [concat [dict get $times flops] [dict get $times macros]]
    if {![llength $sinks]} { stop "$label: no sink has an arrival from $clock" }

    set longest {0.0 ""}
    dict for {gate pins} [dict get $tree groups] {
        if {![dict exists $at $gate/CLK] || ![llength $pins]} continue
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $at [get_full_name $pin]}]]
        set subtree [expr {$latest - [dict get $at $gate/CLK]}]
        record clock_gate_subtree_${label} "[ps $subtree] ps at $gate" "([llength $pins] sinks, CLK at [ps [dict get $at $gate/CLK]] ps)"
        if {$subtree > [lindex $longest 0]} { set longest [list $subtree $gate] }
    }

    set largest [tcl::mathfunc::max {*}$sinks {*}[dict get $times gates]]
    set smallest [tcl::mathfunc::min {*}$sinks]
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    return [list $largest $mean [expr {[tcl::mathfunc::max {*}$sinks] - $smallest}] $longest]
}

# Clock-path slew limit of the SDC, read from the constraint files: the smallest, or none
proc clock_slew_limit {folder} {
    set limits {}
    foreach file [lsort [glob -nocomplain -directory $folder *.tcl *.sdc]] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^\s*#} $line] || ![regexp {\mset_max_transition\M.*-clock_path} $line]} continue
            set value ""
            foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string is double -strict $word]} { set value $word; break }
            }
            if {$value eq ""} { stop "clock slew limit unparsed in [file tail $file]: [string trim $line]" }
            lappend limits $value
        }
    }
    return [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
}

if {$mode eq ""} {
    # Session of the database: structure, sinks and parasitics
    if {![file exists $odb]} { stop "database $odb: missing" }
    foreach sdc {fast.sdc slow.sdc common.tcl} {
        if {![file exists $constraints/$sdc]} { stop "constraints $constraints/$sdc: missing" }
    }
    open_session
    read_db $odb
    set block [ord::get_db_block]
    puts "Database [file normalize $odb]"

    # Trees: the core clock from the mux's NAND3, the register clock from its test mux
    set core_tree [clock_tree u_clock_mux.u_clock_or]
    set register_tree [clock_tree u_clock_mux.u_reg_clock_mux]
    foreach {label tree root} [list core $core_tree u_clock_mux.u_clock_or register $register_tree u_clock_mux.u_reg_clock_mux] {
        set root_net [lindex [dict get $tree nets] 0]
        set direct 0
        foreach pin [get_pins -of_objects $root_net] {
            if {[$pin is_load] && [get_property $pin is_register_clock]} { incr direct }
        }
        set buffers [llength [dict get $tree cells]]
        if {$direct > 0} {
            stop "no clock tree in [file tail $odb]: $root drives $direct sinks on [get_full_name $root_net] directly"
        }
        record clock_cells_$label $buffers cells
        set others [dict get $tree others]
        verdict [expr {[llength $others] == 0}] clock_as_data_$label [llength $others] pins \
            "expected 0[expr {[llength $others] ? ": [join [lmap pin [lrange $others 0 4] {get_full_name $pin}] {, }]" : ""}]"
    }

    # Sinks against the netlist: every flop is on the core tree, the register tree or, for the mux's own
    # flops, on a raw source ahead of the mux
    set registers 0
    set own 0
    foreach inst [all_registers -cells] {
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        incr registers
        if {[string match u_clock_mux.* [get_full_name $inst]]} { incr own }
    }
    set register_flops [llength [dict get $register_tree flops]]
    set core_flops [llength [dict get $core_tree flops]]
    set expected [expr {$registers - $own - $register_flops}]
    verdict [expr {$core_flops == $expected && $expected > 0}] flop_sinks_core $core_flops "" \
        "expected $expected: $registers flops less $own of the mux on the raw sources and $register_flops on reg_clk"
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set macro_pins 0
    foreach name $macros {
        set iterator [[sta::find_instance $name] pin_iterator]
        while {[$iterator has_next]} {
            if {[get_property [$iterator next] is_clock]} { incr macro_pins }
        }
        $iterator finish
    }
    set tree_macros [lsort -unique [lmap pin [dict get $core_tree macros] {get_full_name [$pin instance]}]]
    verdict [expr {[llength $macros] == $macro_count && [lsort $macros] eq $tree_macros}] macro_sinks_core \
        [llength $tree_macros] "" "expected $macro_count, with [llength $macros] macros in the database"
    verdict [expr {[llength [dict get $core_tree macros]] == $macro_pins && $macro_pins > 0}] macro_clock_pins_core \
        [llength [dict get $core_tree macros]] "" "expected $macro_pins clock pins of the macros"
    record flop_sinks_reg_clk $register_flops flops

    # Clock gates: every one outside the mux sits on a tree, and the coverage of flops and SRAM clock pins
    set gate_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^ICG} [[$inst getMaster] getName]] && ![string match u_clock_mux.* [$inst getName]]} {
            lappend gate_cells [string map {\\ {}} [$inst getName]]
        }
    }
    set tree_gates [lsort [lmap pin [concat [dict get $core_tree gates] [dict get $register_tree gates]] {
        get_full_name [$pin instance]
    }]]
    verdict [expr {$tree_gates eq [lsort $gate_cells]}] clock_gates [llength $tree_gates] "" \
        "expected [llength $gate_cells], the ICGs outside the clock mux"
    set gated_flops 0
    set gated_macros 0
    foreach tree [list $core_tree $register_tree] {
        dict for {gate pins} [dict get $tree groups] {
            foreach pin $pins {
                if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr gated_macros } else { incr gated_flops }
            }
        }
    }
    record clock_gating_flops "$gated_flops of $registers" "flops ([format %.1f [expr {100.0 * $gated_flops / $registers}]]%)"
    verdict [expr {$gated_macros == $gated_macro_pins}] sram_clock_pins_gated "$gated_macros of $macro_pins" "" \
        "expected $gated_macro_pins"

    # Routed wires on every clock net, then parasitics of the routed wires. A database without them (before
    # routing) is still measured on placement estimates, for the record, and fails.
    set unrouted {}
    foreach net [concat [dict get $core_tree nets] [dict get $register_tree nets]] {
        if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} { lappend unrouted [get_full_name $net] }
    }
    set clock_nets [expr {[llength [dict get $core_tree nets]] + [llength [dict get $register_tree nets]]}]
    if {[info exists ::env(SPEF)]} {
        if {![file exists $::env(SPEF)]} { stop "parasitics $::env(SPEF): missing" }
        set parasitics [file normalize $::env(SPEF)]
        verdict [expr {[llength $unrouted] == 0}] clock_nets_unrouted [llength $unrouted] "" "expected 0 of $clock_nets"
    } elseif {[llength $unrouted] == $clock_nets} {
        set parasitics placement
        verdict 0 clock_nets_unrouted [llength $unrouted] "" "expected 0 of $clock_nets; figures below use placement estimates"
    } else {
        verdict [expr {[llength $unrouted] == 0}] clock_nets_unrouted [llength $unrouted] "" \
            "expected 0 of $clock_nets[expr {[llength $unrouted] ? ": [join [lrange $unrouted 0 4] {, }]" : ""}]"
        file mkdir $build/reports
        set parasitics $build/reports/check_clock_tree.spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $parasitics
        if {![file exists $parasitics] || [file size $parasitics] == 0} { stop "extraction wrote no parasitics" }
    }

    # Clock slew applies only where the SDC limits it
    set slew_limit [clock_slew_limit $constraints]
    if {$slew_limit eq ""} {
        puts "INFO clock_slew: the SDC sets no clock-path slew limit (set_max_transition -clock_path), so no clock slew check applies"
    }

    # One session a mode, since the modes' port budgets can't be read over one another
    set insertion {}
    foreach {mode_name clock} $sources {
        set log $build/reports/check_clock_tree_$mode_name.log
        file mkdir $build/reports
        set ::env(CLOCK_TREE_MODE) $mode_name
        set ::env(CLOCK_TREE_PARASITICS) $parasitics
        set ::env(ODB) [file normalize $odb]
        set ::env(CONSTRAINTS) $constraints
        set status [catch {exec openroad -no_init -exit [info script] >& $log} message]
        set channel [open $log]
        set finished 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^(PASS|FAIL|INFO) } $line]} { puts $line }
            if {[regexp {^FAIL } $line]} { incr failures }
            if {[regexp {^(?:PASS|FAIL) insertion_(\S+) ([-0-9.]+) ps} $line -> name value]} { dict set insertion $name max $value }
            if {[regexp {^INFO insertion_mean_(\S+) ([-0-9.]+) ps} $line -> name value]} { dict set insertion $name mean $value }
            if {$line eq "check_clock_tree $mode_name done"} { set finished 1 }
        }
        close $channel
        if {!$finished} { verdict 0 mode_$mode_name "stopped" "" "see $log" }
    }
    unset ::env(CLOCK_TREE_MODE)

    # Balance of the two sources: the difference of their largest insertions. The means are printed beside it.
    if {[dict exists $insertion clk_a max] && [dict exists $insertion clk_b max]} {
        set difference [expr {abs([dict get $insertion clk_a max] - [dict get $insertion clk_b max])}]
        verdict [expr {$difference <= $balance_limit}] balance_clk_a_clk_b [format %.1f $difference] ps "limit $balance_limit"
        set difference [expr {abs([dict get $insertion clk_a mean] - [dict get $insertion clk_b mean])}]
        record balance_mean_clk_a_clk_b [format %.1f $difference] ps
    } else {
        verdict 0 balance_clk_a_clk_b "unmeasured" "" "an insertion figure is missing"
    }
    puts "check_clock_tree: $failures failures"
    exit [expr {$failures > 0}]
}

# Session of one mode (CLOCK_TREE_MODE), started by the one above. The SDC sets global variables of its
# own (core, reg, period), so this part keeps clear of those names.
set clock [dict get $sources $mode]
open_session
read_db $odb
if {$::env(CLOCK_TREE_PARASITICS) eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
} else {
    # One SPEF, read for each corner
    foreach corner [dict keys $corners] { read_spef -corner $corner $::env(CLOCK_TREE_PARASITICS) }
}
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc

# Arrivals are read as timed, with the SDC's 5% late derate and its driving cell at the clock pin (BUFx4,
# about 18 ps at SS), so both figures err on the high side
sta::worst_slack_cmd max
set core_tree [clock_tree u_clock_mux.u_clock_or]
set register_tree [clock_tree u_clock_mux.u_reg_clock_mux]

lassign [measure $core_tree $clock $clock $clock] largest mean spread longest
verdict [expr {$largest <= $insertion_limit * 1e-12}] insertion_$clock [ps $largest] ps "limit $insertion_limit"
record insertion_mean_$clock [ps $mean] ps
verdict [expr {$spread <= $skew_limit * 1e-12}] skew_$clock [ps $spread] ps "limit $skew_limit"
if {[lindex $longest 1] ne ""} { record clock_gate_subtree_longest_$clock "[ps [lindex $longest 0]] ps at [lindex $longest 1]" "" }
if {$mode eq "fast"} {
    lassign [measure $register_tree reg_clk reg_clk reg_clk] largest mean spread longest
    record insertion_reg_clk [ps $largest] ps
    record insertion_mean_reg_clk [ps $mean] ps
    record skew_reg_clk [ps $spread] ps
}

# Clock slew at every pin of both trees, each corner, where the SDC sets a limit
set slew_limit [clock_slew_limit $constraints]
if {$slew_limit ne ""} {
    foreach corner {ss ff} {
        set scene [list [sta::find_scene $corner]]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin [concat [dict get $core_tree pins] [dict get $register_tree pins]] {
            set vertex [lindex [$pin vertices] end]
            foreach edge {rise fall} {
                set slew [string trim [$vertex slew_scenes_string $edge $scene max 0 3]]
                if {![string is double -strict $slew]} { stop "clock slew at [get_full_name $pin] unparsed: '$slew'" }
                if {$slew > $slew_limit} { incr over }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        verdict [expr {$over == 0}] clock_slew_${mode}_$corner [format %.1f $worst] ps \
            "limit $slew_limit at every clock-tree pin; $over over; worst at $worst_pin"
    }
}
puts "check_clock_tree $mode done"
exit [expr {$failures > 0}]
