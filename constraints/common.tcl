# Constraints common to the fast, slow and shift modes of citron_bic, in ps and fF.
# The mode's own file sets mode (fast, slow or shift) and grade, and sources this one.

# Speed grade: the clk_a period and its setup uncertainty (3% of the period, rounded up to 0.1 ps). The core
# period follows clk_a, so the port budgets, the crossings' bounds of one core period and the reset bound
# follow the grade too. clk_a has the grade's period in every mode, since PLL A runs at that rate in all of them.
if {![info exists grade]} { error "the mode's file sets grade (1100 or 1200)" }
if {![dict exists {1100 {} 1200 {}} $grade]} { error "unknown grade $grade" }
lassign [dict get {1100 {909 27.3} 1200 {833 25.0}} $grade] core_period clk_a_setup_uncertainty

# Clocks
create_clock -name clk_a -period $core_period [get_ports clk_a]
create_clock -name clk_b -period 1136 [get_ports clk_b]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty: 3% of the period for setup, rounded up to 0.1 ps, and 8 ps for hold
set_clock_uncertainty -setup $clk_a_setup_uncertainty [get_clocks clk_a]
set_clock_uncertainty -setup 34.1 [get_clocks clk_b]
set_clock_uncertainty -setup 240 [get_clocks reg_clk]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Leaf cells by exact name; flattened names hold dots and brackets that patterns would misread
proc named_cell {name} {
    foreach cell [get_cells -quiet *] {
        if {[get_full_name $cell] eq $name} { return $cell }
    }
    error "no cell $name"
}

proc cell_pin {cell pin} {
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq $pin} { return $candidate }
    }
    error "cell [get_full_name $cell] has no pin $pin"
}

# The source ICG of one side of the clock mux (u_gate_a, u_gate_b)
proc source_gate_enable {side} {
    set gates [get_cells -quiet *u_gate_$side]
    if {[llength $gates] != 1} { error "clock mux gate u_gate_$side: [llength $gates] cells match" }
    return [cell_pin [lindex $gates 0] ENA]
}

# Case analysis of the mode
switch $mode {
    fast {
        # clk_b's gate closed, so clk_a alone drives the core tree
        set_case_analysis 0 [source_gate_enable b]
        # Functional: no test clock at either root
        set_case_analysis 0 [get_ports scan_mode]
        # Functional: every scan flop takes its D input
        set_case_analysis 0 [get_ports scan_en]
    }
    slow {
        # clk_a's gate closed, so clk_b alone drives the core tree
        set_case_analysis 0 [source_gate_enable a]
        # Functional: no test clock at either root
        set_case_analysis 0 [get_ports scan_mode]
        # Functional: every scan flop takes its D input
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # scan_clk drives both trees: scan_mode closes both source gates and selects it for the register tree
        set_case_analysis 1 [get_ports scan_mode]
        if {[info exists ::env(SIGNOFF_MODE)]} {
            # Sign-off times shift proper. The flow leaves scan_en free (SIGNOFF_MODE unset), so that hold
            # is repaired on both the scan and the functional inputs of every flop.
            set_case_analysis 1 [get_ports scan_en]
        }
    }
    default {
        error "unknown mode $mode"
    }
}

# Derates: 5% on cells and nets, 10% on the SRAM macros, whose views are typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set clock_ports [get_ports {clk_a clk_b reg_clk scan_clk}]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_a clk_b reg_clk scan_clk}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
    # Tester pins: 40% of scan_clk each way
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$scan -max 4000 $data_inputs
    set_input_delay {*}$scan -min 0 $data_inputs
    set_output_delay {*}$scan -max 4000 [all_outputs]
    set_output_delay {*}$scan -min 0 [all_outputs]
} else {
    set core_clock [dict get {fast clk_a slow clk_b} $mode]
    set period [get_property [get_clocks $core_clock] period]
    set core [at_mean_arrival $core_clock]
    set reg [at_mean_arrival reg_clk]

    # Sample input and equalized output: 40% and 45% of the core period
    set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {in_data* in_valid}]
    set_input_delay {*}$core -min 0 [get_ports {in_data* in_valid}]
    set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports {out_data* out_valid}]
    set_output_delay {*}$core -min 0 [get_ports {out_data* out_valid}]

    # Register port: 3.2 ns each way
    set_input_delay {*}$reg -max 3200 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
    set_output_delay {*}$reg -max 3200 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

    # The chains carry nothing here (scan_en held 0), so the scan pins take no budget: one core period bounds them
    set_max_delay $period -ignore_clock_latency -from [get_ports scan_in*]
    # Same pins: their value is never captured here, so no hold applies
    set_false_path -hold -from [get_ports scan_in*]
    # The chains' ends, bounded likewise
    set_max_delay $period -ignore_clock_latency -to [get_ports scan_out*]
    # Same pins, no hold
    set_false_path -hold -to [get_ports scan_out*]
}

# Crossings

# D pins of the first stages of the bic_sync synchronizers (stage_1 beside a stage_2); the scan input keeps its checks
set sync_inputs {}
foreach second [get_cells -quiet *.stage_2] {
    set name [get_full_name $second]
    lappend sync_inputs [cell_pin [named_cell "[string range $name 0 end-1]1"] D]
}
if {![llength $sync_inputs]} { error "no synchronizer first stage found" }

# A synchronized bit may change at any time: one core period bounds its skew against the other bits
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs

if {$mode eq "shift"} {
    # In shift the raw sources clock only the mux's own flops; their synchronizers resolve whatever arrives
    set_false_path -hold -from [get_clocks {clk_a clk_b}] -to $sync_inputs
    # The select, on scan_clk here, reaches the mux's synchronizers on the raw sources, which resolve it
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
    # The tester's resets reach the mux's reset synchronizers on the raw sources: one core period after the
    # tester's 4 ns bounds them (the input delay counts into the bound)
    set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from $reset_ports -to [get_clocks {clk_a clk_b}]
} else {
    # The synchronizer resolves whatever arrives, so no hold applies
    set_false_path -hold -to $sync_inputs

    # Handshake data stays stable from its toggle until the acknowledge returns: one core period bounds it
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks $core_clock]
    # Same data, the other way
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks reg_clk]
    # Handshake data is sampled only once stable, so no hold applies
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks $core_clock]
    # Same data, the other way
    set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks reg_clk]

    # The resets assert asynchronously and release through their synchronizers; one core period bounds their spread
    set_max_delay $core_period -ignore_clock_latency -from $reset_ports
    # Reset assertion is asynchronous, so no hold applies
    set_false_path -hold -from $reset_ports
}
