# Citron-BIC limits from the specification, speed grade of 1,200 MHz: clk_a of 1.2 GHz, 4/3 of a 900 MS/s band rate

kind = "block"
kit = "asap7"

# A ceiling at twice the planned 52,000 placed cells, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM macro counts 2 mW
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# Clocks
# Setup uncertainty is 3% of the period and hold uncertainty 8 ps in every mode
[[timing.clock]]
name = "clk_a"
modes = ["fast", "slow", "shift"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_b"
modes = ["fast", "slow", "shift"]
period_ns = 1.136
uncertainty_ns = [0.008, 0.0341]

[[timing.clock]]
name = "reg_clk"
modes = ["fast", "slow", "shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sample input, west edge
[[timing.port]]
name = ["in_data*", "in_valid"]
modes = ["fast", "slow"]
input_pct = [0.0, 40.0]

# Equalized output, east edge
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["fast", "slow"]
output_pct = [0.0, 45.0]

# Register port, south edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["fast", "slow"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["fast", "slow"]
output_ns = [0.0, 3.2]

# Tester pins in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["clk_a", "clk_b", "reg_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the workload's sustained run
[[goal]]
figure = "bench_cycles_per_block"
max = 128

# Input-to-output latency in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 350

# Outline at the 54% starting utilization of the frozen RTL: die 174.42 x 136.08 um
[[goal]]
figure = "die_area_um2"
max = 23736
