# Setup paths of one mode at one speed grade, by class: the worst path to every failing endpoint (or every
# endpoint within MARGIN ps of failing), counted by unit and by class, the worst path of each class with its
# depth and threshold mix, and the cells on the failing paths against the design's SLVT share.
# Environment: ODB, SPEF (the extraction of a routed database; without it, placement estimates and ideal clocks),
# MODE, GRADE (1100 or 1200), OUT (report file), MARGIN (ps, default 0: failing endpoints only), STAGE=cts for
# propagated clocks on placement estimates. SS corner.
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {ODB MODE GRADE OUT} {
    if {![info exists ::env($name)]} { error "grade_paths: $name is not set" }
}
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set mode $::env(MODE)
set grade $::env(GRADE)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
foreach file [concat $odb $spef] {
    if {![file exists $file]} { error "grade_paths: no file $file" }
}

open_session
read_db $odb
set propagated [expr {$spef ne "" || ([info exists ::env(STAGE)] && $::env(STAGE) eq "cts")}]
set ::clock_tree_built $propagated
read_sdc [mode_sdc $mode $grade]
set_wire_parasitics
if {$spef ne ""} {
    dict for {corner tag} $corners { read_spef -corner $corner $spef }
} else {
    estimate_parasitics -placement
}

# Class of a path by its start and end point names; the first rule that matches wins
set classes {
    {clock_gating       {}                                  {/ENA$|/SE$}}
    {crossing           {}                                  {stage_1/D$}}
    {reset_bound        {^rst_}                             {}}
    {port_in            {^(in_|reg_|scan_)[^/]*$}          {}}
    {port_out           {}                                  {^(out_|reg_|scan_)[^/]*$}}
    {sram               {u_macro/}                          {}}
    {sram               {}                                  {u_macro/}}
    {cmul_select        {u_cmul[^.]*\.(cosine_|sine_|odd|use_term|negate_term)}  {}}
    {cmul_tree          {u_cmul}                            {u_cmul[^.]*\.(real|imag)_(sum|carry)_q}}
    {cmul_final_add     {u_cmul}                            {u_cmul[^.]*\.(real|imag)_(upper_q|fraction_carry)}}
    {cmul_round         {u_cmul}                            {u_cmul[^.]*\.data_out}}
    {cmul_other         {u_cmul}                            {}}
    {cmul_other         {}                                  {u_cmul}}
    {butterfly          {^u_i?fft\.}                        {^u_i?fft\.}}
    {bin_multiply       {}                                  {^u_binmul\.}}
    {derotator          {}                                  {^u_lockin\.u_derotator\.}}
    {lockin_other       {}                                  {^u_lockin\.}}
    {fitter_multiplier  {}                                  {^u_fitter\.u_multiplier\.}}
    {fitter_other       {}                                  {^u_fitter\.}}
    {other              {}                                  {}}
}

proc path_class {start end} {
    foreach rule $::classes {
        lassign $rule class from to
        if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} { return $class }
    }
    return other
}

proc unit_of {name} {
    if {[regexp {^(u_[^./]+)} $name -> unit]} { return $unit }
    if {[regexp {^_} $name]} { return top_logic }
    return ports
}

proc vt_of {master} {
    if {[regexp {_SL$} $master]} { return SLVT }
    if {[regexp {_L$} $master]} { return LVT }
    if {[regexp {_R$} $master]} { return RVT }
    return other
}

# Every endpoint's worst setup path at SS within the margin
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$margin}] -sort_by_slack]

set out [open $::env(OUT) w]
puts $out "# grade_paths: [file tail $odb], mode $mode at grade $grade ([format %.0f [get_property [get_clocks clk_a] period]] ps clk_a), SS, [expr {$propagated ? "propagated" : "ideal"}] clocks, [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement estimates"}]"
puts $out "# endpoints with setup slack at most $margin ps: [llength $paths]"

set cone_cells [dict create]
set worst [dict create]
set by_class [dict create]
set by_unit [dict create]
set class_slacks [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    set unit [unit_of $end]
    dict incr by_class $class
    dict incr by_unit $unit
    dict lappend class_slacks $class $slack
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $start $end $path [get_property $path startpoint] [get_property $path endpoint]]
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        dict set cone_cells [get_full_name $inst] [get_property $inst ref_name]
    }
}

puts $out "\n## Endpoints by unit"
foreach unit [lsort [dict keys $by_unit]] { puts $out [format "%-14s %6d" $unit [dict get $by_unit $unit]] }

puts $out "\n## Endpoints by class: listed, failing, worst slack, total negative slack (ps)"
foreach class [lsort [dict keys $by_class]] {
    set slacks [dict get $class_slacks $class]
    set tns 0.0
    set failing 0
    foreach value $slacks {
        if {$value < 0} {
            set tns [expr {$tns + $value}]
            incr failing
        }
    }
    puts $out [format "%-18s %6d %6d %8.1f %10.1f" $class [dict get $by_class $class] $failing [tcl::mathfunc::min {*}$slacks] $tns]
}

puts $out "\n## Worst path of each class: slack, depth in cells, threshold mix, start and end"
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end path start_pin end_pin
    set depth 0
    set mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {$name in $seen} continue
        lappend seen $name
        incr depth
        dict incr mix [vt_of [get_property $inst ref_name]]
    }
    puts $out [format "%-18s %8.1f %3d cells  LVT %d RVT %d SLVT %d  %s -> %s" $class $slack $depth \
        [dict get $mix LVT] [dict get $mix RVT] [dict get $mix SLVT] $start $end]
}

# Cells on the listed paths, and the design's threshold mix against the 25% SLVT limit
set mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
dict for {name master} $cone_cells { dict incr mix [vt_of $master] }
set design_mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr design_mix [vt_of [$master getName]]
    incr total
}
puts $out "\n## Cells on the listed paths: [dict size $cone_cells] (LVT [dict get $mix LVT], RVT [dict get $mix RVT], SLVT [dict get $mix SLVT], other [dict get $mix other])"
puts $out [format "## Design: %d cells without taps and fill, SLVT %d (%.1f%%), LVT %d, RVT %d; an SLVT swap of every RVT and LVT cell on the listed paths would give %.1f%% against the 25%% limit" \
    $total [dict get $design_mix SLVT] [expr {100.0 * [dict get $design_mix SLVT] / $total}] [dict get $design_mix LVT] \
    [dict get $design_mix RVT] [expr {100.0 * ([dict get $design_mix SLVT] + [dict get $mix LVT] + [dict get $mix RVT]) / $total}]]

# Worst path of each class in full. A report frees the path objects found above, so only their pins are used here.
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end path start_pin end_pin
    puts $out "\n## Class $class, worst path"
    close $out
    report_checks -path_delay max -scenes ss -from $start_pin -to $end_pin \
        -fields {fanout cap slew} -digits 1 >> $::env(OUT)
    set out [open $::env(OUT) a]
}
close $out
puts "grade_paths: [llength $paths] endpoints written to $::env(OUT)"
