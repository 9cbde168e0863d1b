# Reads the hand-off's netlist, SPEF and one mode's SDC in OpenSTA alone, as chip integration reads them, with
# the kit's Liberty at SS and FF, and holds their worst slacks to the flow's own report of the same database.
# sta -no_init -exit scripts/read_views.tcl, with MODE (fast, slow, fast_1200 or slow_1200) and REPORT, the flow's
# report of that mode and grade
source [file join [file dirname [info script]] .. flow setup.tcl]

set mode $::env(MODE)
set handoff $build/handoff
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/logs/6_report_$mode.log"}]
set tolerance 1.0

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc stop {text} {
    puts "FAIL $text"
    puts "read_views: failed"
    exit 1
}

# Worst slacks of the flow's report: setup at SS and hold at FF
if {![file exists $report]} { stop "no report $report; make final writes it" }
set channel [open $report]
set text [read $channel]
close $channel
foreach {corner side} {ss setup ff hold} {
    if {![regexp "$corner $side: worst slack (\\S+) ps" $text -> value]} { stop "no $corner $side slack in $report" }
    set flow($corner) $value
}

# The views
define_corners ss ff
dict for {corner tag} {ss SS ff FF} {
    foreach lib [concat [cell_libs $tag {L R SL}] $macro_libs] { read_liberty -corner $corner $lib }
}
if {[catch {
    read_verilog $handoff/$design.v
    link_design $design
    foreach corner {ss ff} { read_spef -corner $corner $handoff/$design.spef }
    read_sdc $handoff/${design}_$mode.sdc
} message]} {
    stop "the views do not read: $message"
}

check_setup -verbose
foreach {corner side} {ss max ff min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    verdict [expr {abs($worst - $flow($corner)) <= $tolerance}] [format "%s %s: %.1f ps from the views, %.1f ps in the flow's report (%.1f ps allowed)" \
        $corner [dict get {max setup min hold} $side] $worst $flow($corner) $tolerance]
}
report_checks -path_delay max -scenes ss -format end -group_path_count 3
report_checks -path_delay min -scenes ff -format end -group_path_count 3
puts "read_views: [expr {$failures ? "failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
