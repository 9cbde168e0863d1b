# Citron-BIC

Citron-BIC equalizes one band of a four-band signal analyzer digitizer. It takes 14-bit complex samples at 825 MS/s, cuts them into 128-point blocks that overlap by 32 samples, and runs each block through a pipelined FFT, a per-bin complex multiply and a pipelined inverse FFT, giving 96 equalized 16-bit samples every 128 cycles. Eight lock-in channels measure the guard-band pilot tones and a sequential fitter turns them into the 128 coefficients of the multiply. The core runs on a glitch-free mux of clk_a (1.1 GHz) and clk_b (880 MHz). It is one flat ASAP7 block with seven SRAM macros, timed at SS (0.63 V, 100 C) in the modes fast, slow and shift.

<img src="runs/route.png" width="360" alt="Routed layout of citron_bic">

The picture is the routed and filled layout (macros grey along the north edge). The design is **not signed off**. It has been taken once through every stage to GDS and through a whole `signoff run` in the modes fast, slow and shift at SS, TT and FF, which ends in SIGNOFF FAIL for the items listed under Open. The RTL is frozen at commit c81eddc.

## Targets

Figures come from the RTL of commit c81eddc, built in build/flow by the flow of commit c0eeaef (the clock-tree stage as it stood before its last two fixes, see runs/first_pass.rst), and the runs named in each row. The whole sign-off run and the project's checks ran on that database.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, mean spacing of output blocks | 128 cycles | 128 | bench `+test=workload` in `signoff run` |
| input-to-output latency | at most 350 core cycles | 336 | bench `+test=workload` |
| setup at SS with extracted parasitics, fast (clk_a 909 ps) / slow (clk_b 1136 ps) / shift | 0 | +17.3 / +237.5 / +418.4 ps | `make final`, `signoff run` (slack passes 72 of 72) |
| hold at FF, every mode | 0 | +4.6 ps worst (shift) | `make final`, `signoff run` |
| setup and hold uncertainty | 3% of the period, 8 ps | in the SDC of every mode | `signoff run` (sdc passes) |
| clock insertion from clk_a / clk_b through the mux to every flop and SRAM at SS | at most 350 ps | 293.8 / 299.0 ps | `make check-clocks` |
| clk_a to clk_b insertion balance | 25 ps | 5.2 ps | `make check-clocks` |
| skew | 80 ps | 36.0 ps | `make check-clocks` |
| SLVT share of cells | at most 25% | 5.3% (4,597 of 86,986 placed cells) | `make check-cells` |
| starting utilization, outline | 54%, about 1.3:1 wide in x | 54.0%, core 170.10 x 131.76 um (1.29:1), die 174.42 x 136.08 um (23,735 um2) | `make check-cells` |
| static IR drop per rail at 2 mW a macro | 3% | **5.88% VDD, 6.12% VSS** | `signoff run` (ir) |
| clock switch over 200 switches in netlist simulation: shortest pulse, completion | 455 ps, 8 clk_b cycles | **446 ps** at the mux output (426 ps at a leaf) with the clock network's SDF at SS, 5.71 cycles; 455 ps and 5.49 cycles with unit delays | `make sim-clock-switch`, runs/netlist_sims.rst |
| scan shift through every chain | all 16 chains | 16 of 16 pass (714 to 716 flops on the core chains, 490 and 499 on the register chains, 10,990 scan flops) | `make sim-scan` |
| no control output unknown after reset (four-state, Icarus) | none | none; ID reads 0x0B1C0128 | `make sim-xstate` |
| every scan input has a timed hold check in shift at FF | all | 10,990 of 10,990, worst +5.7 ps | `make check-scan-hold` |
| cells from synthesis | plan 47,600, at most 104,000 | 78,456 (1.65 times the plan) | `make synth`, runs/rtl_timing.rst |
| coverage of lines and branches | 90% | 94.8% and 91.8% | `signoff run --only coverage`, runs/coverage.rst |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants`, runs/bench_mutants.rst |
| routing: overflow, router violations | 0, 0 | 0, 0 (M2 to M7) | `make route`, `signoff run` (routing passes) |
| DRC and LVS of the GDS | no class of error beyond a stock block's | LVS passes; DRC: **85 V1.S.3 markers** in the sampled windows | `signoff run` (drc, lvs) |
| all three modes signed off at every corner | SIGNOFF PASS | **SIGNOFF FAIL** | `signoff run`, runs/first_pass.rst |

## Open

- Static IR drop is 5.88% on VDD and 6.12% on VSS against 3%, worst at the north-east SRAM (u_ifft.u_delay32). The power grid of flow/pdn.tcl needs more strength toward that corner; runs/first_pass.rst gives the figures.
- Constant pins hang on two tie cells from synthesis, so 37 pins have a slew of up to 5.5 ns (electrical), and the clock mux's control flops sit on the raw clk_a and clk_b nets with no tree cell between (clocks, and a 79.8 ps clock slew at TT against 60 ps). flow/cts.tcl clones the tie cells and buffers those flops since this database was built. A clean `make signoff` of that stage (commit c0eeaef) then passed clocks, and left 61 slews at SS of up to 377 ps, which are not traced yet.
- DRC finds 85 markers of rule V1.S.3 (via corner spacing) in the windows that it sampled. Each sits at an end cut of the grid's M1 to M5 stack, whose M2 pad ends exactly 5 nm past the cut, which the deck counts as no end-cap; 6 nm removed all of them on a copy of the layout (runs/drc.rst); the flow now widens them, but no layout has been judged with it yet.
- The clock switch's shortest pulse in netlist simulation is under 455 ps once the clock network carries its SS delays, because the mux's OR3 and the tree buffers rise faster than they fall (runs/netlist_sims.rst). The limit equals half the clk_a period, so any such distortion misses it.
- The figures above come from the build described at the top, not from one `make signoff` of the latest commit. The fixes since (the crossing list, the SRAM grid, the V1 end-caps) have not been through a whole run together.

## Use

The project needs the installed `signoff` command (its sign-off), yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-check, the unit benches of the control units, the ROM generators' checks, `signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with its checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow, each stage saving its database under build/flow (FLOW_BUILD moves it, FLOW_THREADS sets the thread count, 8 by default) |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run signoff/citron_bic.toml` and the project's checks (`check-clocks`, `check-cells`, `check-scan-hold`, `sim-clock-switch`, `sim-scan`, `sim-xstate`); takes about three hours |
| `make handoff` | the hand-off views of the final layout (GDS, LEF, Liberty of fast and slow at SS, TT and FF, netlist, SPEF, SDC, pin order) and the integration notes, described in doc/integration.rst |
| `make check-handoff` | checks the hand-off views: LEF against GDS and pin order, each Liberty view against the block's own timing, and the netlist, SPEF and SDC read by OpenSTA alone against the flow's report |
| `python3 model/check_model.py` | the bit-accurate model's self-check |
| `python3 tests/cases/gen_cases.py` | writes the bench's vectors from the model |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the design plan (specification), the interface specification, the design review table, integration notes |
| rtl/ | the Verilog, one module per file |
| model/ | the bit-accurate reference model |
| tb/, tests/cases/ | the top-level testbench and its vectors, unit benches, SRAM models, the netlist simulations (tb/netlist) |
| constraints/ | the SDC of each mode and the pin order |
| flow/, scripts/ | the Tcl flow and the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | records of the runs that decided something, and the run table |
