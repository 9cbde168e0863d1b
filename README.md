# Citron-BIC

Citron-BIC equalizes one band of a four-band signal analyzer digitizer. It takes 14-bit complex samples at 825 MS/s, cuts them into 128-point blocks that overlap by 32 samples, and runs each block through a pipelined FFT, a per-bin complex multiply and a pipelined inverse FFT, giving 96 equalized 16-bit samples every 128 cycles. Eight lock-in channels measure the guard-band pilot tones and a sequential fitter turns them into the 128 coefficients of the multiply. The core runs on a glitch-free mux of clk_a (1.1 GHz) and clk_b (880 MHz). It is one flat ASAP7 block with seven SRAM macros, timed at SS (0.63 V, 100 C) in the modes fast, slow and shift.

<img src="runs/route.png" width="360" alt="Routed layout of citron_bic, release 1.3">

The picture is the routed and filled layout of release 1.3's release run (macros grey along the north edge).

**Status.** Release 1.3 is commit 3f7f269 (tag `release-1.3`). It is release 1.2 with one line of the framer fixed: in 1.0 to 1.2, an input pause of a slot or more right after a run's first block flushed that block out of the transforms, so its outputs were lost (runs/bench_mutants.rst, section Answers to the survivors of 1.2). Its layout was built anew on 1.2's outline, pins, grid and modes. From its release run, one clean `make signoff` in a fresh clone with an empty build folder, the sign-off command gives **SIGNOFF PASS** in the modes fast, slow and shift at SS, TT and FF, with **86.94 mW** on the workload against the goal of 90.0 mW, and `signoff run --release` passes on the same layout. The design is nevertheless **not accepted in full**, because one target of the specification is still missed: the clock switch's shortest pulse is 452 ps (high) at the mux output, 445 ps (low) at a leaf flop and 447 ps (low) at a gated SRAM clock pin in netlist simulation with the clock network's SDF at SS, against 455 ps. Every other project check passes.

## Targets

Figures come from the release run of 1.3 (runs/release.rst, section Release 1.3): `make signoff` from a fresh clone of commit 3f7f269 with an empty build folder, flow on 14 threads, and then, in the same clone and build folder, `make handoff`, `make check-handoff` and `signoff run --release`. The sign-off figures are in runs/signoff.csv, written by that run. Release 1.2's figures, from its own release run of commit 242adcd, stand beside them.

| target (specification) | limit | release 1.3 | 1.2 | run |
|---|---|---|---|---|
| throughput, mean spacing of output blocks | 128 cycles | 128 | 128 | bench `+test=workload` in `signoff run` |
| input-to-output latency | at most 350 core cycles | 336 | 336 | bench `+test=workload` |
| power on the workload, mode fast, TT, 2 mW added to each macro | at most 90.0 mW | **86.94 mW**: clock 10.13, flops 13.77, logic 17.56, macros 45.49, leakage 1.08 | 86.01 mW | `signoff run` (power, goals), runs/power.rst |
| setup at SS with extracted parasitics, fast (clk_a 909 ps) / slow (clk_b 1136 ps) / shift | 0; fast at least 1.1's +10.2 ps | +13.0 / +233.2 / +408.6 ps | +14.7 / +234.9 / +393.6 ps | `signoff run` (slack) |
| hold, every mode and corner | 0 | +8.9 ps worst, at FF in every mode (a scan input of the lock-in) | +8.0 ps | `signoff run` (slack) |
| clock gating checks, worst setup at SS / hold at FF, every mode | 0 | +164.2 / +58.4 ps | +129.9 / +59.9 ps | flow report of the final database (`6_report_*.log`) |
| setup and hold uncertainty | 3% of the period, 8 ps | in the SDC of every mode | same | `signoff run` (sdc) |
| clock insertion from clk_a / clk_b through the mux to every flop, ICG and SRAM clock pin at SS | at most 350 ps | 314.8 / 316.2 ps | 305.4 / 309.1 ps | `make check-clocks` |
| clk_a to clk_b insertion balance | 25 ps | 1.4 ps | 3.7 ps | `make check-clocks` |
| skew | 80 ps | 32.4 ps | 37.0 ps | `make check-clocks` |
| clock gating coverage | recorded | 4,702 of 11,021 flops behind an ICG, 4 of 12 SRAM clock pins; 38.6% of the core clock's edges at its sinks gated off on the workload | same | `make check-clocks`, scripts/gating_share.py (runs/power.rst) |
| clock slew at TT | 60 ps | 26.7 ps | 25.3 ps | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits (320 ps) | 237.6 ps worst (SS), 0 pins over | 281.7 ps | `signoff run` (electrical) |
| SLVT share of cells | at most 25% | 7.7% (6,874 of 88,765 placed cells) | 5.5% | `make check-cells` |
| outline, starting utilization | 1.1's core, at most 55% | core 170.10 x 131.76 um, 52.8% | same core, 52.9% | `make check-cells` |
| die area | at most 23,736 um2 | 23,735 um2 (174.42 x 136.08 um) | 23,735 um2 | `signoff run` (goals) |
| placed cells | about 52,000 (an estimate), at most 104,000 | 88,765 as placed, 71% over the estimate (75,614 from synthesis; design plan, Size) | 86,469 | `signoff run`, `make check-cells` |
| static IR drop per rail at 2 mW a macro | 3% | 2.30% VDD, 2.31% VSS (worst at a clock buffer of u_ifft.u_delay32) | 2.34%, 2.34% | `signoff run` (ir) |
| clock switch over 200 switches in netlist simulation: shortest pulse, completion | 455 ps, 8 clk_b cycles | **452 ps** high at the mux output, **445 ps** low at the leaf u_lockin.period_end, **447 ps** low at the gated pin u_coef.u_bank0.u_macro/clk, with the clock network's SDF at SS; 5.65 cycles | 453 / 447 / 450 ps, 5.72 cycles | `make sim-clock-switch`, runs/clock_switch.rst |
| scan shift through every chain | all 16 chains, every ICG open in shift | 16 of 16 pass (11,001 scan flops) | 16 of 16 | `make sim-scan` |
| no control output unknown after reset (four-state, Icarus) | none | none; ID reads 0x0B1C0128 | none | `make sim-xstate` |
| every scan input has a timed hold check in shift at FF | all | 11,001 of 11,001, worst +8.9 ps | 11,001, +9.5 ps | `make check-scan-hold` |
| coverage of lines and branches | 90% | 94.9% and 91.8% | 94.9%, 91.8% | `signoff run` (coverage) |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30 (29 by the locked bench alone), 19 of 20 | 29, 19 | `signoff run` (mutants), runs/bench_mutants.rst |
| routing: overflow, router violations | 0, 0 | 0, 0 | 0, 0 | `signoff run` (routing) |
| DRC and LVS of the GDS | no class of error beyond a stock block's | LVS passes; DRC passes with 20,696 markers in 12 rules that stock blocks break too, in the 51 windows sampled | LVS, DRC pass (20,889 markers) | `signoff run` (drc, lvs) |
| whole-die DRC with the kit's deck | no V1.S.3, M4.S.3 or M4.S.4 marker, no rule beyond 1.1's | passes: those three at 0, 100,878 markers in 1.1's rules (1.1: 100,714), seven rules with a few more | passes, 100,851 markers | `make check-drc-die` |
| all three modes signed off at every corner | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; `--release` 29 checks | SIGNOFF PASS | `make signoff`, `signoff run --release` |

## Release 1.3

A new run of the second bench paused the input right after a run's first block and found that block missing at the output. The framer flushed the transforms at the start of every slot while its first-block flag was set, and that flag holds through empty slots until the next block starts, so a second flush dropped the first block in flight and restarted the lock-in's period. Releases 1.0 to 1.2 have the fault; a steady three-in-four input does not reach it. Release 1.3 flushes only in a live slot (rtl/bic_framer.v, one line). The framer's unit bench and the second bench's pauses run fail on the old line and pass on the new one, and the locked bench passes unchanged.

The same work answered the mutants that survived release 1.2's two draws: three new runs of the second bench (a third fit that must clear the idle bank's valid flag as it starts, input paused at block ends, and a noise input whose derotated sums lie one unit below the rounding point), and the coefficient store's unit bench in `make ci`. The first draw now catches 30 of 30 and 19 of 20, the second 30 of 30 and 17 of 20; the survivors left are one equivalent mutant in the first draw and, in the second, one that only the coefficient store's unit bench reaches and two that only a host breaking the interface specification, or a read in the first cycle after a power-on reset, could see (runs/bench_mutants.rst).

The layout is new, since the synthesis changed. Its placement started 89 ps short in fast against 1.2's 36 ps and took more threshold swaps to close, so it has 7.7% SLVT cells against 5.5%, fast-mode setup is +13.0 ps against +14.7 ps, and power is 0.93 mW higher, 0.88 mW of it in the transforms (runs/power.rst, section Release 1.3). The hand-off views were built from the release run's database (doc/integration.rst).

## Release 1.2

Release 1.2 is commit 242adcd (tag `release-1.2`); it is rebuilt by `make signoff` in a clean clone of that commit with an empty build folder, as its release run was (runs/release.rst, section Release 1.2). Release 1.1 drew 98.9 mW on the bench's workload, half of it in the SRAM macros, whose views charge every edge of every clock pin. Release 1.2 gates 22 groups in the RTL through `bic_clock_gate` (ICGs with their test enable on `scan_en`): the clock pins of both coefficient banks and both ports of the input buffer, the lock-in's integrators, snapshot, block settings and derotator stages, the fitter's data path and the output data. Each gate replaces its group's load enable, and every port and register keeps 1.1's behaviour cycle for cycle (design plan, Clock gating). The locked bench passes unchanged, a second bench and unit benches test the gating, and `bash tb/release/run.sh` compares the gated fitter and lock-in with 1.1's modules signal by signal. The flow swaps the gates to ICGx2 SLVT before the tree, feeds each gated SRAM pin from its ICG through a BUFx12f, times the enables as clock gating checks in every mode, and keeps 1.1's core outline. The grid's M4 pad fix, a metal-only ECO level in 1.1, is a step of the final stage, and the whole-die DRC runs in `make signoff`. The same RTL round split the select register of the FFT's W8 multiplier per half, which removed 1.1's worst fast-mode path; the worst is now in the inverse FFT's W32 multiplier (+14.7 ps).

The saving is 12.9 mW: 5.0 mW at the four gated SRAM clock pins, 8.0 mW in the clock tree and the flops of the gated groups, with logic power level (runs/power.rst). The hand-off views were built from the release run's database (doc/integration.rst).

## Release 1.1

Release 1.1 is commit 1ebae1b (tag `release-1.1`), the commit of its release run, whose records and documents were added in the next few commits. The kit's DRC deck, run over the whole die of 1.0, found 42 M4.S.3 and 14 M4.S.4 markers where the M4 pad of one of our grid's M1 to M5 stacks ended within 40 nm of a routed M4 tip on the next track. In 1.1 a metal-only ECO level, `citron_bic_eco1` (`make eco` at that commit), gave those 26 stacks one V3 and one V4 cut under a shorter pad, on a copy of the 1.0 database. No cell and no signal wire changed, and every slack stayed as it was (runs/eco1.rst). On the whole die both rules went to 0 and no rule gained a marker. The hand-off views were built from the ECO's database. `signoff run signoff/citron_bic_eco1.toml --release` passed on the same layout (30 checks), and the release run is described in runs/release.rst. Like 1.0, the release is **not signed off in full**, because the clock switch limit is missed.

Release 1.1 is rebuilt from its own commit, not from main. Check out commit 1ebae1b in a clean clone with an empty build folder and run `make signoff` there. It builds the 1.0 layout under build/flow and the ECO's under build/eco1, signs off both levels and runs the project's checks on the ECO's database, as its release run did in 2 h 34 min on 8 threads (record Releases, section Release 1.1).

## Release 1.0

Release 1.0 is commit 20f8bdb (tag `release-1.0`). Its clean `make signoff` reproduced the closing run's figures exactly, and `signoff run --release` ran on the same layout (runs/release.rst). The release is **not signed off in full**. `signoff run` passes every check (SIGNOFF PASS), but the specification's clock switch limit is missed, at 453 ps against 455 ps at the mux output and 447 ps at a leaf flop, because the mux and the clock tree still stretch one phase of clk_a and shrink the other by a few ps and clk_a's own 454.5 ps phases leave no margin (runs/clock_switch.rst, runs/closure.rst).

The release holds the frozen RTL with the NAND root of the clock mux, the flow from synthesis to GDS (`make final`), the constraints of the modes fast, slow and shift, the sign-off configuration with its pending list, and the scripts that build and check the hand-off views (`make handoff`, `make check-handoff`): GDS, abstract LEF, Liberty of fast and slow at SS, TT and FF, netlist, SPEF, the SDC of each functional mode with the reasons of its exceptions, the pin order and the integration notes (doc/integration.rst). None of the views is committed.

## Open

- The clock switch's shortest pulse misses 455 ps (runs/clock_switch.rst): 452 ps at the mux output, 445 ps at a leaf and 447 ps at a gated SRAM clock pin in release 1.3, on its new tree (1.2: 453, 447 and 450 ps). clk_a's own phases are 454.5 ps, so the simulation drives it at 455/455 ps and any difference between the rising and falling delay of the mux and the tree fails the limit. The mux root is a NAND2 into a NAND3, whose mismatches cancel to within 2 ps, and the tree is built of BUFx12f. The remaining miss comes from the spread of the leaves' distortion over the tree; 1.3's worst leaf is 1.5 ps shorter than 1.2's, 1.0 ps of it from a third delay buffer on its path (runs/clock_switch.rst, section Release 1.3). It stays in signoff/pending.
- Over the whole die, the kit's DRC deck finds only rules that the sign-off counts as stock, but eight of them are not broken by the stock design gcd (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.6, M4.S.5, M5.S.5, V0.S.1 and V6.M7.AUX.2), so `make check-drc-stock`, which judges the whole-die report against gcd's list, fails. Four lie inside the kit's own cells, M1.S.6, M4.S.5 and M5.S.5 come from the router against the deck, and V6.M7.AUX.2 from the M7 arrays (runs/drc_die.rst). `make check-drc-die` lets a rule of 1.1 gain markers and lists it: on 1.3's die seven rules have a few more than on 1.1's (M1.S.6 358 against 332).
- The power goal is met on the bench's workload, which runs no fit and keeps the lock-in loading once a block. A workload that fits without a pause would keep the fitter's data path clocked and take back about 2.9 mW. The output data gate is open 72.5% of the time on the workload and costs 0.07 mW more than it saves there (runs/power.rst).
- The gate subtrees are 47 to 125 ps at SS in release 1.3, so the builder balances the ungated flops to them with delay buffers; insertion rose from 1.1's 284 to 309 ps in 1.2 and 316 ps in 1.3.
- The fitter gate's ``accept`` term is seen by no test: left out, it changes no port, and no register of the comparison with 1.1's fitter (runs/gating_tests.rst). The output data gate's reset term shows only in the four-state reset simulation (`make sim-xstate`), since the two-state benches start every flop at 0.
- One mutant of the sign-off's draw survives, judged equivalent. A second draw (`--seed 2`) leaves three: one that the coefficient store's unit bench catches but that no run at the ports can reach (a fit that starts while the bank before it waits for its swap), and two that only a host breaking the interface specification, or a read in the first reg_clk cycle after a power-on reset, could see (runs/bench_mutants.rst).
- Releases 1.0 to 1.2 drop a run's first block when the input pauses for a slot or more right after it; a chip built on one of their hand-offs must send each run's first 98 samples at three in four or faster (doc/integration.rst). Release 1.3 is fixed.
- The Liberty views hold nominal delays and only the latest clock-to-output, so chip-level hold on the outputs must be judged from the budgets or flat (doc/integration.rst).
- The final stage's pad search draws its pads at fixed sizes in its code, not from the kit's rules.

## Use

The project needs the installed `signoff` command (its sign-off), yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-check, the unit benches of the control units, the coefficient store and the clock gating, the ROM generators' checks, the stage-stamp dry runs (`tests/stage_stamps.sh`), `signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage`, and the flow through global placement with its checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow, each stage saving its database under build/flow (FLOW_BUILD moves it, FLOW_THREADS sets the thread count, 8 by default) |
| `make signoff` | builds to GDS, restarting from the first stage whose inputs changed in content, runs the whole `signoff run signoff/citron_bic.toml` on the final layout and then the project's checks (`check-clocks`, `check-cells`, `check-scan-hold`, `sim-clock-switch`, `sim-scan`, `sim-xstate`, `check-drc-die`). While the clock switch stays in signoff/pending it ends with `make signoff: failed: sim-clock-switch` and a non-zero exit status (make's 2), which is expected |
| `make check-drc-die` | the kit's DRC deck over the whole die of build/flow/6_final.gds, one 25 um tile a core (`DRC_THREADS`, all cores by default): fails on any marker of V1.S.3, M4.S.3 or M4.S.4 and on any rule that has no marker on the whole die of release 1.1 (flow/drc_release_1_1.csv), and lists every rule's count beside 1.1's; 25 to 35 min on 6 cores |
| `make check-drc-stock` | judges the report of `check-drc-die` again against the rules that the stock gcd breaks; not part of `make signoff` |
| `make handoff` | the hand-off views of the final layout (GDS, LEF, Liberty of fast and slow at SS, TT and FF, netlist, SPEF, SDC, pin order) and the integration notes, described in doc/integration.rst |
| `make check-handoff` | checks the hand-off views: LEF against GDS and pin order, each Liberty view against the block's own timing, and the netlist, SPEF and SDC read by OpenSTA alone against the flow's report |
| `bash tb/release/run.sh` | the gated fitter and lock-in beside release 1.1's modules (taken from commit 1ebae1b, so it needs the repository's history), every common signal compared at every step; `--fault` must fail |
| `python3 scripts/power_groups.py`, `python3 scripts/gating_share.py` | power of a sign-off run by kind, unit and clock gating group, and the gating coverage of the core clock (runs/power.rst gives the command lines) |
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
