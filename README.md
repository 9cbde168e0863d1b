# Citron-BIC

Citron-BIC equalizes one band of a four-band signal analyzer digitizer. It takes 14-bit complex samples, cuts them into 128-point blocks that overlap by 32 samples, and runs each block through a pipelined FFT, a per-bin complex multiply and a pipelined inverse FFT, giving 96 equalized 16-bit samples every 128 cycles. Eight lock-in channels measure the guard-band pilot tones and a sequential fitter turns them into the 128 coefficients of the multiply. The core runs on a glitch-free mux of clk_a and clk_b (880 MHz). It is one flat ASAP7 block with seven SRAM macros, timed at SS (0.63 V, 100 C) in the modes fast, slow and shift, and sold in two speed grades from one layout: `citron_bic` with clk_a at 1.1 GHz (825 MS/s a band) and `citron_bic_1200` with clk_a at 1.2 GHz (900 MS/s).

<img src="runs/route.png" width="360" alt="Routed layout of citron_bic, release 2.1">

The picture is the routed and filled layout of release 2.1's release run (macros grey along the north edge); runs/place_units.png colours its placement by unit.

**Status.** Release 2.1 is commit bda39d3 (tag `release-2.1`): release 2.0 with three faults at the ports mended, on a new layout of the same outline, one RTL and one layout for both speed grades. Its release run is `make signoff` from a fresh clone of commit 6f751f3 with an empty build folder (flow on 14 threads); before its sign-off stage began the clone was moved to bda39d3, which changes only the second bench, so no stage was rebuilt (runs/release.rst, section Release 2.1). The commits after bda39d3 add the records and correct one comment in rtl/bic_regs.v, which changes no logic but makes `make` synthesize again. On that layout one `make signoff` gives **SIGNOFF PASS** for both levels: `citron_bic` (1,100 MHz, 88.74 mW on the workload against the goal of 90.0 mW, setup +82.3 ps) and `citron_bic_1200` (1,200 MHz, setup +8.6 ps at 833 ps). `signoff run --release` passes both levels on the same layout, 29 checks each. The hand-off views, written again at commit ec09128 so that they carry 2.1's integration notes, pass every check of `make check-handoff` at both grades. Of the project's checks, check-clocks, check-cells, check-scan-hold, sim-scan, sim-xstate and the whole-die DRC pass (the last three run beside `make signoff` on its netlist and GDS, since its own checks were still running when the records were written). The design is **not accepted in full**, because the clock switch's pulse limit is still missed: 453, 445 and 448 ps against 455 ps at 1,100 MHz, at the mux output, a leaf flop and a gated SRAM clock pin, none of them worse than 1.3's, and 415, 407 and 410 ps against 417 ps at 1,200 MHz (see Open).

## Targets

Figures come from the release run of 2.1 (runs/release.rst, section Release 2.1): `make signoff` from a fresh clone of commit 6f751f3 with an empty build folder, flow on 14 threads, whose sign-off runs wrote runs/signoff.csv for both levels, and the project's checks of the same run; the 1,200 MHz clock switch simulation and the hand-off check were run again, each alone, on its build folder. Release 2.0's figures, from its own release run of commit ae6ecda, stand beside them. Power, static IR drop and the timing of paths through the SRAM macros rest on the kit's typical-only SRAM views, so those figures are estimates.

| target (specification) | limit | 2.1, 1,100 MHz (`citron_bic`) | 2.1, 1,200 MHz (`citron_bic_1200`) | 2.0 (1,100 MHz) | run |
|---|---|---|---|---|---|
| throughput, mean spacing of output blocks | 128 cycles | 128 | 128 | 128 | bench `+test=workload` in `signoff run` |
| input-to-output latency | at most 350 core cycles | 336 (305.4 ns) | 336 (279.9 ns) | 336 | bench `+test=workload` |
| power on the workload, mode fast, TT, 2 mW added to each macro (estimate) | at most 90.0 mW at 1,100 MHz; recorded at 1,200 MHz | **88.74 mW**: clock 10.47, flops 14.21, logic 18.58, macros 45.48, leakage 1.13 | 95.28 mW: clock 11.42, flops 15.49, logic 20.11, macros 48.27, leakage 1.13 | 88.60 mW | `signoff run` (power, goals) |
| setup at SS with extracted parasitics, fast / slow (clk_b 1136 ps) / shift (paths through the SRAM macros are estimates) | 0; at 1,100 MHz fast at least 1.3's +13.0 ps | +82.3 / +289.4 / +283.8 ps (clk_a 909 ps) | **+8.6** / +289.4 / +207.8 ps (clk_a 833 ps in every mode) | +77.6 / +288.3 / +427.8 ps | `signoff run` (slack) |
| hold, every mode and corner | 0 | +3.7 ps worst (shift at SS); at FF +8.4 in fast and slow, +5.8 in shift | same layout, same figures | +3.5 ps | `signoff run` (slack) |
| clock gating checks, worst setup at SS / hold at FF, every mode | 0 | +116.8 / +68.0 ps | +43.1 / +68.0 ps | +116.7 / +62.8 ps | flow reports of the final database (`6_report_*.log`) |
| setup and hold uncertainty | 3% of the period, 8 ps | 27.3 ps / 8 ps in the SDC of every mode | 25.0 ps / 8 ps in the SDC of every mode | 27.3 / 8 ps | `signoff run` (sdc) |
| clock insertion from clk_a / clk_b through the mux to every flop, ICG and SRAM clock pin at SS | at most 350 ps | 312.2 / 315.1 ps | same tree | 317.7 / 320.6 ps | `make check-clocks` |
| clk_a to clk_b insertion balance | 25 ps | 2.9 ps | same tree | 2.9 ps | `make check-clocks` |
| skew | 80 ps | 47.0 ps | same tree | 38.2 ps | `make check-clocks` |
| clock gating coverage | recorded | 4,665 of 11,218 flops behind an ICG (41.6%), 4 of 12 SRAM clock pins | same | 4,664 of 11,181 flops, 4 of 12 SRAM clock pins | `make check-clocks` |
| clock slew at TT | 60 ps | 29.7 ps | 29.7 ps | 24.2 ps | `signoff run` (clocks) |
| slew and capacitance | Liberty's limits (320 ps) | 247.8 ps worst (SS), 0 pins over | same | 241.1 ps | `signoff run` (electrical) |
| SLVT share of cells | at most 25% | 11.3% (10,670 of 94,535 placed cells) | same layout | 9.7% | `make check-cells` |
| outline, starting utilization | 1.1's core, at most 55% | core 170.10 x 131.76 um, 54.6% | same | core 170.10 x 131.76 um, 54.6% | `make check-cells` |
| die area | at most 23,736 um2 | 23,735 um2 (174.42 x 136.08 um) | same | 23,735 um2 | `signoff run` (goals) |
| placed cells | about 52,000 (an estimate), at most 104,000 | 94,535 as placed (80,191 from synthesis) | same | 94,655 | `signoff run` |
| static IR drop per rail at 2 mW a macro (estimate) | 3% | 2.32% VDD, 2.44% VSS | 2.53% VDD, 2.66% VSS (worst at a clock buffer of u_ifft.u_delay32) | 2.30%, 2.42% | `signoff run` (ir) |
| clock switch over 200 switches in netlist simulation: shortest pulse, completion | the clk_a phase (455 ps at 1,100 MHz, 417 ps at 1,200 MHz), 8 clk_b cycles | **453 ps** high at the mux output, **445 ps** low at the leaf u_lockin.integrator[4].integral_q[32], **448 ps** low at the gated pin u_coef.u_bank0.u_macro/clk, with the clock network's SDF at SS; 5.75 cycles | **415 ps** high at the mux output, **407 ps** low at the leaf, **410 ps** low at the gated SRAM pin, against 417 ps; 5.49 cycles (2.0: 415, 406 and 412 ps) | 453 / 444 / 450 ps, 5.72 cycles | `make sim-clock-switch`, `make sim-clock-switch-1200` |
| scan shift through every chain | all 16 chains, every ICG open in shift | 16 of 16 pass (11,196 scan flops) | same netlist | 16 of 16 | `make sim-scan` |
| no control output unknown after reset (four-state, Icarus) | none | none; ID reads 0x0B1C0128 | same netlist | none | `make sim-xstate` |
| every scan input has a timed hold check in shift at FF | all | 11,196 of 11,196, worst +9.3 ps | same | 11,161, +9.0 ps | `make check-scan-hold` |
| coverage of lines and branches | 90% | 95.1% and 91.9% | 95.1% and 91.9% | 95.0%, 91.8% | `signoff run` (coverage) |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20, one more of each proved equivalent by the sign-off; 29 and 18 by the locked bench alone. The survivor, mutant 99, resets `fit_enable` to 1, which no port sees: a fit starts only at a period end, and none comes before the configuration copy after the reset replaces the value | same draw, same counts | 30, 19 | `signoff run` (mutants), runs/bench_mutants.rst |
| routing: overflow, router violations | 0, 0 | 0, 0 | same | 0, 0 | `signoff run` (routing) |
| DRC and LVS of the GDS | no class of error beyond a stock block's | LVS passes; DRC passes with 21,574 markers in 12 rules that stock blocks break too, in the 51 windows sampled | same GDS | 20,629 markers | `signoff run` (drc, lvs) |
| whole-die DRC with the kit's deck | no V1.S.3, M4.S.3 or M4.S.4 marker, no rule beyond 1.1's | passes: V1.S.3, M4.S.3 and M4.S.4 at 0, GATE.S.1 at 0 with the tie cells padded; 104,889 markers in all (run beside `make signoff` on its GDS) | same GDS | **fails**: GATE.S.1 at 22 | `make check-drc-die` |
| hand-off views against the block | LEF, Liberty within 2 ps, OpenSTA on netlist, SPEF and SDC within 1 ps of the flow | every check passes: 768 Liberty figures within 0.87 ps; fast +82.3 ps, slow +289.6 ps, hold +8.4 ps equal | fast +8.6 ps, slow +289.6 ps, hold +8.4 ps equal | fails in slow (+289.0 against +284.4 ps) | `make check-handoff` |
| all three modes signed off at every corner | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks in `make signoff`, 29 with `--release` | **SIGNOFF PASS**: 28 checks in `make signoff`, 29 with `--release` | SIGNOFF PASS | `make signoff`, `signoff run --release` |

## Release 2.1

Release 2.1 mends three faults of 2.0 that show at the ports, at both grades (runs/port_faults.rst). The block in which an underrun or overrun happens and the block before it left the block when the input stayed off, with outputs computed from stale buffer words, and the lock-in could end a period and start a fit with them. The framer now numbers blocks modulo 4 and marks both blocks dropped, every unit reads a dropped block's tags as invalid, and the lock-in starts its period again when one reaches it. A new run's first block no longer cuts a block that has begun to leave, which 2.0 did after 1 to 92 of its 96 outputs. A core reset during a snapshot's crossing could give the host a counted snapshot of zeros; the core now keeps the snapshot still until the register side has taken or refused it. Commands and coefficient writes restarted the integration period, so frequent CLEAR_STATUS or COEF_DATA writes starved the lock-in and the fitter; only a transfer with a changed configuration restarts it now. Five new runs of the second bench fail on 2.0's RTL and pass on 2.1's, at 909 and 833 ps, and the unit benches check each mend. The equivalence bench with 1.3 now compares against 1.3 with the command fault patched out and allows, and counts, exactly the blocks around a framer restart that the interface specification lets differ (tb/equivalence/README.rst).

The same layout run carries two fixes of 2.0's flow. Tie cells keep two free sites on each side in every legalization, since a half-site filler between two TIELOx1 cells in the die's edge rows breaks GATE.S.1 (runs/drc_die.rst, section Tie cells and half-site fillers). The flow's routed timing reports and the ECO read the parasitics before the SDC, so the port budgets take the same reference register as the sign-off and the hand-off views. `make ci` also runs the 1,200 MHz level's bench and its early sign-off.

## Release 2.0

Release 2.0 is commit e1edc40 (tag `release-2.0`). Its release run is `make signoff` from a fresh clone of ae6ecda with an empty build folder, then `signoff run --release` of both levels on the same build folder at e1edc40, whose flow inputs are the same; it is rebuilt the same way (runs/release.rst, section Release 2.0). There `citron_bic` passed in `make signoff` and with the release bars, and `citron_bic_1200` passed with the release bars only, after a fix of its second bench. The clock switch, the whole-die DRC (GATE.S.1 at two fillers between tie cells) and the hand-off check in mode slow failed. Release 2.0 adds the 1,200 MHz grade. The grade is one parameter of the constraints (constraints/common.tcl), which sets clk_a's period (909 or 833 ps), its uncertainty (27.3 or 25.0 ps) and the core period that the port budgets and the crossing and reset bounds follow; each mode has an SDC for each grade (constraints/MODE.sdc and MODE_1200.sdc). The whole flow closes at 833 ps, from ABC's target to the ECO, and the 1,100 MHz level is a second sign-off of the same database: `make signoff` signs off both.

Release 1.3's layout timed at 833 ps missed by 60.7 ps on 780 endpoints, all in the arithmetic (runs/speed_grade.rst). Every fix removes a cause without a register or a cycle, so the latency stays 336 cycles and the equivalence bench finds every output, lock-in result and register equal to 1.3's at no offset (tb/equivalence): a copy of each Booth digit register per row set and of the W8 scale select per row group (the worst path had a digit flop on 34 gates through three buffers), 4:2 compressor trees in the twiddle multipliers, bin multiply, derotator and fitter multiplier, and Kogge-Stone adders kept through ABC for the twiddle multipliers' final and rounding adds and the lock-in's integrators, which ABC had folded into ripple chains. The design plan (section Speed grade) gives each fix with its cause and cost. The 1,200 MHz level has a sign-off configuration of its own (signoff/citron_bic_1200.toml, with the locked limits of that grade) and a design description, design_1200.json, which scripts/gen_design_grade.py writes from design.json; JSON holds no comment, so the file cannot say so itself, and `make ci` checks that it matches.

The layout is new, on 1.3's outline, pins, grid and chains. Its placement at 833 ps closed to -3.6 ps with ideal clocks, and after routing fast has +3.9 ps at 833 ps and +77.6 ps at 909 ps (1.3: +13.0 ps), with 9.7% SLVT cells. It has 94,655 placed cells against 88,765, and draws 1.66 mW more than 1.3 at 1,100 MHz, 1.38 mW of it in the transforms (the copied digit registers and the prefix adders), which leaves 1.40 mW under the goal (runs/power.rst). The hand-off adds the SDC and Liberty views of modes fast and slow of the 1,200 MHz grade, and doc/integration.rst gives both grades.

## Release 1.3

Release 1.3 is commit 3f7f269 (tag `release-1.3`); it is rebuilt by `make signoff` in a clean clone of that commit with an empty build folder, as its release run was (runs/release.rst, section Release 1.3). Its figures stand beside 2.0's in the targets above. A new run of the second bench paused the input right after a run's first block and found that block missing at the output. The framer flushed the transforms at the start of every slot while its first-block flag was set, and that flag holds through empty slots until the next block starts, so a second flush dropped the first block in flight and restarted the lock-in's period. Releases 1.0 to 1.2 have the fault; a steady three-in-four input does not reach it. Release 1.3 flushes only in a live slot (rtl/bic_framer.v, one line). The framer's unit bench and the second bench's pauses run fail on the old line and pass on the new one, and the locked bench passes unchanged.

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

- The clock switch's shortest pulse misses the clk_a phase (runs/clock_switch.rst): on 2.1's layout 453 ps at the mux output, 445 ps at a leaf and 448 ps at a gated SRAM clock pin with clk_a at 455 ps, not worse than 1.3 (452, 445 and 447 ps). With clk_a at 417 ps for the 1,200 MHz grade it gives 415, 407 and 410 ps at the same points (2.0: 415, 406 and 412 ps). The simulation drives clk_a at exactly its phase (455/455 ps, and 417/417 ps for the 1,200 MHz grade), so any difference between the rising and falling delay of the mux and the tree fails the limit. The mux root is a NAND2 into a NAND3, whose mismatches cancel to within 2 ps, and the tree is built of BUFx12f. The remaining miss comes from the spread of the leaves' distortion over the tree. It stays in signoff/pending.
- A new run's first block drops the blocks that have not yet fired from a transform, and lets the block in a transform's output slot go on, since the output stage decides whether it leaves. A block whose first word reaches the inverse FFT in the very cycle of the flush is taken as valid there, and its words, which the new run's stage counters have already corrupted, then leave as a whole block. The unit benches reach it only with a restart that no fault causes, about 21 cycles after the last block was read, which a host gets only by raising ``in_valid`` before READY, against the interface specification. It is not mended.
- No bench drives a block that leaves across a clock switch, since no port carries the core clock and the sign-off builds the benches against netlists too. The mend that keeps a leaving block whole is checked with the input resumed at 8 points around the framer's restart on clk_a (second bench, ``leaving_block``).
- When a pause has left an empty slot before the broken block, the block before it may already have begun to leave, or have ended a lock-in period, before the fault is seen. It then leaves whole, or stays in that period's snapshot. No bench drives that case.
- Over the whole die, the kit's DRC deck finds only rules that the sign-off counts as stock, but eight of them are not broken by the stock design gcd (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.6, M4.S.5, M5.S.5, V0.S.1 and V6.M7.AUX.2), so `make check-drc-stock`, which judges the whole-die report against gcd's list, fails. Four lie inside the kit's own cells, M1.S.6, M4.S.5 and M5.S.5 come from the router against the deck, and V6.M7.AUX.2 from the M7 arrays (runs/drc_die.rst).
- The power goal is met on the bench's workload, which runs no fit and keeps the lock-in loading once a block. A workload that fits without a pause would keep the fitter's data path clocked and add about 2.9 mW, more than the 1.26 mW left under the goal in 2.1 (runs/power.rst).
- The gate subtrees are 47 to 118 ps at SS, so the builder balances the ungated flops to them with delay buffers; insertion rose from 1.1's 284 ps to 321 ps in 2.0 and is 315 ps in 2.1.
- The fitter gate's ``accept`` term is seen by no test: left out, it changes no port, and no register of the comparison with 1.1's fitter (runs/gating_tests.rst). The output data gate's reset term shows only in the four-state reset simulation (`make sim-xstate`), since the two-state benches start every flop at 0.
- At the release bars, which count the locked bench alone, three mutants of the sign-off's draw survive at both grades: mutant 0, the fitter's `accept` held at 0 in `fit_start`, and mutant 107, the FFT tags' `out_dropped` inverted, which the second bench catches, and mutant 99, the reset value of the core's `fit_enable`, which no port can see (runs/bench_mutants.rst, section Release 2.1). The second draw (`--seed 2`), made again on 2.1's RTL, catches 30 of 30 and 17 of 20, and 27 and 16 by the locked bench alone; its control survivors 95, 97 and 102 are those of 1.3's second draw, which only the coefficient store's unit bench, a read in the first reg_clk cycle after a power-on reset, or `in_valid` high during a clock switch can show.
- The equivalence bench compares with 1.3 as patched to restart the integration period only on a changed configuration, and allows, counted, the blocks that 1.3 cut or gave around a framer restart where the interface specification lets them differ; the words that 2.1 gives after 1.3's cut and the two blocks that 1.3 alone gives are compared with nothing. It drives no clock switch, no register reset alone and no scan, and it makes its register writes in the middle of a slot, so a write that lands near a block boundary is compared only by the locked bench's own checks (tb/equivalence/README.rst).
- The carry-save trees of 2.0 are one flat bus, which Icarus simulates about ten times slower than 1.3's word arrays: the fitter's unit bench takes about 27 minutes and its twin in the gating unit benches about 9, so `make ci` grew from 1.3's 19 minutes to 42 and 49 minutes in the two rehearsals of `.ci/run` of 2.0, and to 73 minutes (4,370 s) in the rehearsal of 2.1, which adds the 1,200 MHz level's bench and early sign-off and ran on a machine busy with the release run (the limit is 180), with the global placement at 833 ps the other large share. `bash tb/release/run.sh`, which compares the fitter and lock-in with 1.1's modules signal by signal, now fails on the lock-in: 16 signals inside the derotator's carry-save rows and final add differ, since 2.0 splits the same sums differently between its rows, while the other 224 signals in common, the integrals and results among them, are equal, and the fitter twin passes (533 signals).
- Releases 1.0 to 1.2 drop a run's first block when the input pauses for a slot or more right after it; a chip built on one of their hand-offs must send each run's first 98 samples at three in four or faster (doc/integration.rst). Releases 1.3 to 2.1 are fixed.
- Releases 1.0 to 2.0 have the three faults that 2.1 mends (runs/port_faults.rst): with the input left off, the block of an underrun and the block before it leave with stale data and can end a lock-in period; a new run's first block can cut a block that is leaving; a core reset during a snapshot's crossing can give a counted snapshot of zeros; and every command or coefficient write restarts the integration period.
- The Liberty views hold nominal delays and only the latest clock-to-output, so chip-level hold on the outputs must be judged from the budgets or flat (doc/integration.rst).
- The final stage's pad search draws its pads at fixed sizes in its code, not from the kit's rules.

## Use

The project needs the installed `signoff` command (its sign-off), yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-check, the unit benches of the control units, the coefficient store and the clock gating, the equivalence bench with release 1.3 at both periods (tb/equivalence), the ROM generators' checks, the check that design_1200.json matches design.json, the stage-stamp dry runs (`tests/stage_stamps.sh`), `signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage` and `signoff run signoff/citron_bic_1200.toml --only lock,design,bench`, and the flow through global placement with its checks and `signoff run --early` of both levels |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow at the 1,200 MHz grade, each stage saving its database under build/flow (FLOW_BUILD moves it, FLOW_THREADS sets the thread count, 8 by default); `make final` also times the final layout at 1,100 MHz (`6_report_MODE_1100.log`) |
| `make signoff` | builds to GDS, restarting from the first stage whose inputs changed in content, runs the whole `signoff run` of both levels on the final layout (signoff/citron_bic.toml at 1,100 MHz and signoff/citron_bic_1200.toml at 1,200 MHz) and then the project's checks (`check-clocks`, `check-cells`, `check-scan-hold`, `sim-clock-switch`, `sim-clock-switch-1200`, `sim-scan`, `sim-xstate`, `check-drc-die`). While the clock switch stays in signoff/pending it ends with `make signoff: failed:` naming the two clock switch checks and a non-zero exit status (make's 2), which is expected |
| `make check-drc-die` | the kit's DRC deck over the whole die of build/flow/6_final.gds, one 25 um tile a core (`DRC_THREADS`, all cores by default): fails on any marker of V1.S.3, M4.S.3 or M4.S.4 and on any rule that has no marker on the whole die of release 1.1 (flow/drc_release_1_1.csv), and lists every rule's count beside 1.1's; 25 to 35 min on 6 cores |
| `make check-drc-stock` | judges the report of `check-drc-die` again against the rules that the stock gcd breaks; not part of `make signoff` |
| `make handoff` | the hand-off views of the final layout (GDS, LEF, Liberty of fast and slow at SS, TT and FF for each grade, netlist, SPEF, the SDC of each functional mode and grade, pin order) and the integration notes, described in doc/integration.rst |
| `make check-handoff` | checks the hand-off views: LEF against GDS and pin order, each Liberty view against the block's own timing, and the netlist, SPEF and SDC read by OpenSTA alone against the flow's report |
| `bash tb/release/run.sh` | the gated fitter and lock-in beside release 1.1's modules (taken from commit 1ebae1b, so it needs the repository's history), every common signal compared at every step; `--fault` must fail |
| `python3 scripts/power_groups.py`, `python3 scripts/gating_share.py` | power of a sign-off run by kind, unit and clock gating group, and the gating coverage of the core clock (runs/power.rst gives the command lines) |
| `bash tb/equivalence/run.sh` | the current design beside release 1.3's RTL (taken from commit 3f7f269, with the patch tb/equivalence/release13_apply_on_configuration.patch) on one stimulus at clk_a 0.909 and 0.833 ns, outputs compared at a fixed offset (`--added-cycles`) except the counted blocks that differ by specification around a framer restart, lock-in results per snapshot and every register; `--self-test` must fail its mutated copies and injected faults |
| `scripts/grade_paths.tcl` | setup endpoints of one mode at one grade by unit and class, each class's worst path with its depth and threshold mix (runs/speed_grade.rst gives the command lines) |
| `make image-units` | the placement coloured by unit, with a legend (runs/place_units.png) |
| `python3 model/check_model.py` | the bit-accurate model's self-check |
| `python3 tests/cases/gen_cases.py` | writes the bench's vectors from the model |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the design plan (specification), the interface specification, the design review table, integration notes |
| rtl/ | the Verilog, one module per file |
| model/ | the bit-accurate reference model |
| tb/, tests/cases/ | the top-level testbench and its vectors, unit benches, SRAM models, the netlist simulations (tb/netlist) |
| constraints/ | the SDC of each mode at each speed grade, and the pin order |
| flow/, scripts/ | the Tcl flow and the project's own checks |
| signoff/ | the sign-off configuration of each level, the locked limits and the pending list |
| runs/ | records of the runs that decided something, and the run table |
