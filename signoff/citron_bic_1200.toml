# Citron-BIC at the 1,200 MHz speed grade: the same database as citron_bic, with clk_a at 833 ps in every mode
include = "signoff/citron_bic_1200.limits.toml"
design = "design_1200.json"

# A run in another folder: signoff run ... -D flow=build/other/flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "fast"
sdc = ["constraints/fast_1200.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

# Macros, with our own behavioural models since the kit's have the wrong ports or none
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# Clock-domain crossings, all inside the register block and the clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.a_on", "u_clock_mux.b_on", "u_regs.cfg_ack", "u_regs.cfg_req", "u_regs.core_in_reset", "u_regs.core_status", "u_regs.mux_select", "u_regs.snap_ack", "u_regs.snap_req", "u_regs.switching_flag"]
reason = "two-stage bic_sync: the toggles of the configuration copy and the snapshot with their acknowledges, level status bits, the clock mux's select and its cross-coupled release"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_fit_enable", "u_regs.hold_integration", "u_regs.hold_pilot_level", "u_regs.hold_bins", "u_regs.hold_coef_valid", "u_regs.hold_coef_index", "u_regs.hold_coef_data", "u_regs.hold_swap", "u_regs.hold_clear", "u_regs.hold_config"]
to = ["u_regs.received_fit_enable", "u_regs.received_integration", "u_regs.received_pilot_level", "u_regs.received_bins", "u_regs.received_coef", "u_regs.host_index", "u_regs.host_data", "u_regs.received_swap", "u_regs.received_clear", "u_regs.apply_pending"]
reason = "the holding register stays still from the cfg_req toggle to the core's acknowledge, and the core takes it when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lockin.result_i", "u_lockin.result_q", "u_regs.restart_held"]
to = ["u_regs.copy_i", "u_regs.copy_q", "u_regs.copy_restart_sample"]
reason = "the snapshot stays still from the snap_req toggle until the register side's acknowledge is back, through a core reset too, and the register side copies it a cycle after the synchronized toggle arrives"

# bic_reset_sync asserts its output flop at once and releases it through stage_1, held off in the core
# by the clock mux's switching flag
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
gated_by = ["u_regs.u_switching_sync.stage_2", "u_reset_core.released", "u_reset_reg.released", "u_reset_power.released", "u_reset_power_core.released", "u_clock_mux.u_reset_a.released", "u_clock_mux.u_reset_b.released"]
reason = "asynchronous reset pins, released through the two stages of bic_reset_sync in each domain; the release of the core reset waits for the clock mux to settle"

# Power on the workload in mode fast at 1.2 GHz, recorded without a bound
[[goal]]
figure = "power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

# Clock gating cases at the ports, and the cases that answer earlier survivors of the mutation check,
# a second bench of the same top
[[extra_bench]]
top = "citron_bic_gating_tb"
files = ["tb/citron_bic_gating_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=reset_snapshot", "+test=fits_back_to_back", "+test=channels_apart", "+test=output_gaps",
            "+test=fit_clears_idle", "+test=pauses", "+test=rounding", "+test=underrun_drop",
            "+test=underrun_lockin", "+test=leaving_block", "+test=reset_snapshot_race", "+test=commands_period"]
