The 1,200 MHz speed grade
=========================

Release 2.0 sells the block in a second grade, with clk_a at 833 ps (1.2 GHz) and 25.0 ps of setup uncertainty, from
the same die as the 1,100 MHz grade. Before any change we timed the routed layout of release 1.3 at 833 ps to see
which paths the new period breaks, and every RTL change of 2.0 answers one class of them.

Release 1.3 at 833 ps
---------------------

Run: flow/report.tcl with ``GRADE=1200 STAGE=route`` in each mode on the final database of the release run of 1.3
(commit 3f7f269), with the kit's extraction, then scripts/grade_paths.tcl in mode fast on the same SPEF (excerpt in
runs/speed_grade/release13_833_fast.txt). SS for setup, FF for hold, propagated clocks.

.. list-table:: Release 1.3 timed at 833 ps
   :header-rows: 1

   * - mode
     - setup at SS
     - total negative slack
     - hold at FF
     - clock gating setup / hold
   * - fast
     - -60.7 ps, 780 endpoints
     - -17,412.8 ps
     - +8.9 ps
     - +90.5 / +65.4 ps
   * - slow
     - +233.2 ps
     - 0
     - +8.9 ps
     - +384.4 / +58.4 ps
   * - shift
     - +337.1 ps
     - 0
     - +8.9 ps
     - +3,725.2 / +65.4 ps

Only mode fast fails. In slow and shift the core runs on clk_b or scan_clk, and the mux's own flops on the raw clk_a
keep hundreds of ps. Hold does not depend on the period.

The failing endpoints in fast fall into the classes below. The last column gives the worst path of each class with its
depth and threshold mix. Ports, crossings, reset bounds and the SRAM paths all pass, the tightest being an SRAM write
data path (u_fitter.count[0] to u_coef.u_bank1.u_macro/wd_in[3], +13.7 ps). The clock gating checks pass at +90.5 ps.

.. list-table:: Failing setup endpoints of 1.3 at 833 ps by class, mode fast
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - total negative
     - worst path (cells, LVT / RVT / SLVT)
   * - twiddle multipliers, Booth digit selects
     - 194
     - -60.7
     - -5,270.3
     - u_fft.u_cmul_128.sine_two[4] to real_sum_q[23] (19, 4 / 14 / 1)
   * - twiddle multipliers, tree from the butterfly data
     - 136
     - -59.9
     - -3,479.2
     - u_ifft.u_stage_3.data_out[8] to u_ifft.u_cmul_32.real_sum_q[20] (18, 4 / 13 / 1)
   * - twiddle multipliers, rounding add and saturation
     - 145
     - -37.6
     - -2,408.0
     - u_fft.u_cmul_8.real_upper_q[0] to data_out[29] (18, 13 / 5 / 0)
   * - twiddle multipliers, final add
     - 8
     - -45.7
     - -203.2
     - u_fft.u_cmul_32.real_carry_q[14] to real_upper_q[19] (22, 12 / 6 / 4)
   * - butterflies
     - 37
     - -45.8
     - -788.9
     - u_ifft.u_stage_1.store[19] to data_out[32] (21, 11 / 9 / 1)
   * - bin multiply
     - 53
     - -47.9
     - -955.3
     - u_binmul.x_real[3] to component[0].middle[0][11] (19, 3 / 16 / 0)
   * - derotator
     - 72
     - -49.7
     - -1,399.3
     - u_lockin.u_derotator.data_3[18] to component[1].middle[0][9] (18, 5 / 13 / 0)
   * - fitter multiplier
     - 44
     - -52.7
     - -928.6
     - u_fitter.u_multiplier.multiplier[0][29] to unit[1].middle[0][21] (18, 4 / 14 / 0)
   * - fitter, other
     - 45
     - -48.6
     - -1,123.5
     - u_fitter.u_cordic.x[4] to u_fitter.u_divider.saturated (18, 6 / 12 / 0)
   * - lock-in, other
     - 25
     - -32.6
     - -414.3
     - u_lockin.base_q[2] to integrator[6].integral_q[39] (25, 5 / 4 / 16)
   * - other (framer)
     - 21
     - -42.0
     - -442.1
     - u_framer.hold_valid to next_base[9] (18, 7 / 11 / 0)

By unit: FFT 239, inverse FFT 287, bin multiply 53, lock-in 97, fitter 89 and framer 15 endpoints. The 7,322 cells on
the failing paths are 1,873 LVT, 5,062 RVT and 387 SLVT. The layout has 6,874 SLVT cells of 88,765 (7.7%), so swapping
every other cell on those paths would give 15.6%, within the 25% limit, but the power of it would not fit (design plan,
Speed grade).

What the worst paths show:

- The twiddle multipliers' worst path spends 95 ps in three buffers that take a Booth digit flop to its 34 select gates,
  then eleven XOR levels of the carry-save tree, almost all RVT. The tree is six levels of full adders for 17 rows.
- The final add and the rounding add came out of ABC as ripple chains: ten MAJ cells in the final add, and twelve OR3
  cells on the rounding add's carry into the saturation. ABC's delay model has no wires, and at its 700 ps target it
  took those chains for fast enough.
- The bin multiply, derotator and fitter multiplier share one scheme: Baugh-Wooley rows and a tree of full adders
  ahead of a middle register, five levels of the tree in one cycle.
- Launch and capture clocks differ by up to 54 ps on these paths (17 ps after reconvergence), so the tree is not the
  cause.

Release 2.0 by round
--------------------

Each round was synthesized and placed at 833 ps in build/flow, flow on 14 threads (run table). The first round
(commit d8285ae) took every class above: a copy of each Booth digit register per row set, 4:2 compressor trees, the
sign-extension constant and rounding half folded into free row bits, prefix adders for the final and rounding adds, a
copy of the W8 scale select per row group, the same 4:2 tree in the bin multiply, derotator and fitter multiplier,
and ABC's target at 624 ps.

.. list-table:: Rounds at 833 ps, mode fast, SS
   :header-rows: 1

   * - round
     - synthesis
     - global placement (timing-driven, last iteration)
     - placement after repair (ideal clocks)
     - after the tree's setup repair
   * - 1.3 (909 ps flow, for scale)
     - 75,621 cells
     - -81.8 ps at 909 ps
     - -
     - -
   * - first 2.0 round, d8285ae
     - 84,547 cells, 8,070 BUFx2
     - -115.9 ps; the worst path is the lock-in's 40-bit integrator add, a ripple of OR3 and OA211 cells (-151.3 ps
       with ideal clocks)
     - -11.3 ps, 89,474 cells, SLVT 2%
     - -4.6 ps on 4 endpoints, all lock-in integrators
   * - second round, 7be784e (the release run)
     - 80,239 cells, 5,095 BUFx2
     - -54.0 ps
     - -3.6 ps on 33 endpoints, 82,863 cells
     - -0.03 ps on 1 endpoint; +3.9 ps after routing

The second round adds prefix adders to the lock-in's integrators and keeps only the merged group generates of each
prefix adder. Keeping every level had made synthesis buffer every passed-on bit, 4,365 buffers in all, which cost
cells, power and a buffer delay at each level.

The ABC target alone changes nothing: synthesizing 1.3's RTL with a 624 ps target gave the same cells in every unit
as 700 ps (``make units``, run table). ABC's own delay estimate, without wires, already met both targets, which is
also why it built the ripple chains.

Release 2.0 at 833 ps against 1.3
---------------------------------

Run: scripts/grade_paths.tcl in mode fast at 833 ps with a margin of 150 ps on the final database of 2.0's release run
(commit ae6ecda, runs/release.rst) and its extraction, against the same run on 1.3's (excerpts in
runs/speed_grade/release13_833_fast.txt and release20_833_fast.txt). Every endpoint within 150 ps of failing is
listed, so the counts compare how many paths stand near the period.

.. list-table:: Worst setup slack by class at 833 ps, mode fast, SS (ps)
   :header-rows: 1

   * - class
     - 1.3 (failing endpoints)
     - 2.0
     - what changed
   * - twiddle multipliers, Booth digit selects
     - -60.7 (194)
     - +3.9
     - digit copies per row set and the 4:2 tree; the worst is now u_ifft.u_cmul_32.cosine_two_imag[5] into the tree, 16 cells, two buffers (77 ps) after the flop and nine XOR levels, mostly RVT
   * - twiddle multipliers, tree from the butterfly data
     - -59.9 (136)
     - +8.6
     - 4:2 tree, nine XOR levels instead of twelve
   * - twiddle multipliers, rounding add and saturation
     - -37.6 (145)
     - +33.9
     - Kogge-Stone rounding add in place of the OR3 chain
   * - twiddle multipliers, final add
     - -45.7 (8)
     - within the tree class
     - Kogge-Stone final add; no final-add path is left within 150 ps
   * - butterflies
     - -45.8 (37)
     - +14.6
     - none in the RTL; ABC's target and the repair at 833 ps
   * - bin multiply
     - -47.9 (53)
     - +13.9
     - 4:2 first stage
   * - derotator
     - -49.7 (72)
     - +4.5
     - 4:2 first stage
   * - fitter multiplier
     - -52.7 (44)
     - +14.4
     - 4:2 tree
   * - fitter, other
     - -48.6 (45)
     - +15.3
     - none in the RTL
   * - lock-in, other
     - -32.6 (25)
     - +33.8
     - Kogge-Stone integrator adds
   * - other
     - -42.0 (21)
     - +20.0
     - none in the RTL
   * - SRAM paths
     - +13.7
     - +13.0
     - none
   * - ports
     - +87.1
     - +109.6
     - none

2,462 endpoints lie within 150 ps of failing in 2.0, against 2,948 in 1.3, and none fails. The layout has 9,197 SLVT
cells of 94,655 (9.7%), against 7.7% in 1.3; swapping every other cell on the listed paths would give 23.4%, so the
25% limit leaves room for later repairs. The clock gating checks are +43.0 ps for setup at SS and +62.8 ps for hold at
FF at 833 ps, and the 1,100 MHz grade on the same layout has +77.6 ps in fast (1.3: +13.0 ps).
