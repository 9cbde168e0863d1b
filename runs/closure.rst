Closure to SIGNOFF PASS
=======================

The first full pass (runs/first_pass.rst) ended in SIGNOFF FAIL with four classes open: electrical, clocks, ir and
drc. Each was fixed at its cause, and the fixes were judged in two clean ``make signoff`` runs, each from a fresh clone
of main with an empty build folder and the flow on 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - build folder
     - verdict
   * - clean run of the fixes to the tree stage, the crossing list, the SRAM straps and the V1 end-caps
     - 2616232
     - the build of the clean run of 2616232
     - SIGNOFF FAIL, 25 passed; electrical open; ir, drc and clocks failed only on their stale pending rows
   * - closing run, with the slew repair and the clock mux's NAND root and BUFx12f tree
     - c1ad91e
     - the closing build
     - **SIGNOFF PASS**, 28 passed

The closing run's figures are in runs/signoff.csv (written by that run with ``--record``), its worst paths in
runs/paths/ and its layout in runs/route.png.

Electrical
----------

The sign-off's lines before and after:

.. code-block:: text

   c0eeaef  slew/fast/SS  fail  61 pins over; worst _084211_/A 0.3771 ns (at most 0.32)
   2616232  slew/fast/SS  fail  58 pins over; worst _084216_/A 0.3719 ns (at most 0.32)
   c1ad91e  slew/fast/SS  pass  0 pins over; worst _112447_/A1 0.2531 ns (at most 0.32)
   c1ad91e  capacitance/fast/SS  pass  0 pins over; worst _098469_/Y 11.14 fF (at most 23.04)

Every pin over the limit was a load of one net of 104 pins, driven by a BUFx5 that the placement stage's repair
inserted. The placement and global-route estimates put its far pins at 239 ps, and the extraction at 377 ps, since
the net runs on M2 and M3 with a via stack at each pin. The repairs now aim 35% under the limit, and the ECO stage
repairs slew and capacitance on the extracted parasitics if any remain (it found none in the closing run). The cause
and the estimate's error by fanout are in runs/electrical.rst. The SDC and Liberty set no fanout limit.

IR drop
-------

.. code-block:: text

   first pass  drop/VDD 5.88 %, drop/VSS 6.12 % at u_ifft.u_delay32 (at most 3)
   c1ad91e     drop/VDD 2.2374 % (at most 3), 15.7 mV at u_ifft.u_delay32.u_macro_8561 (147.393, 132.57)
   c1ad91e     drop/VSS 2.4271 % (at most 3), 17 mV at u_ifft.u_delay32.u_macro_8560 (147.555, 132.84)

The cause was the macro grid over the SRAMs. Its M5 straps stood 5.4 um apart, so a 6.08 um wide register file got
one VDD and VSS pair, and its current went up three small V5 arrays. The grid's M5 pitch over the macros is now
1.8 um, which gives the 32x46 register files four pairs (runs/ir_drop.rst). The worst
point is still at the north-east SRAM (u_ifft.u_delay32), and the margin left is 0.76 points on VDD (5.3 mV) and 0.57
points on VSS (4.0 mV), of the 21 mV that 3% of 0.7 V allows. The drop is static, with the supplies ideal at the 16
M7 pin shapes of each rail. The power behind it (98.9 mW in all) comes from the sign-off's power check: the bench's
workload run in mode fast at TT, with switching activity from a simulation without cell delays, so glitch power is
left out. Each SRAM counts its Liberty power plus the specification's 2 mW (about 8 mW a macro), so the figure is an
estimate.

DRC
---

.. code-block:: text

   first pass  rule/V1.S.3  85 markers in the sampled windows, 291 on the whole die
   2616232     deck ran 258 rules; 20559 markers lie in 14 rules that stock blocks break too
   c1ad91e     deck ran 258 rules; 20465 markers lie in 15 rules that stock blocks break too

The V1.S.3 markers were at the end cuts of the grid's M1-to-M5 via stacks, whose M2 pads ended exactly 5 nm past the
cut. The flow now gives them 6 nm after pdngen and again before fill (runs/drc.rst). The sign-off checks 51 of the
die's 252 windows. The kit's deck over the whole die of the clean run of 2616232, which has the same grid, found no
V1.S.3 marker, and 16 rules in all, every one of them a rule that the sign-off counts as broken by stock blocks too
(runs/drc_die.rst). Against the stock design gcd alone, built by the stock flow, ten of those rules are extra, and
our own whole-die check, whose stock list is gcd's, fails on them. Four lie inside kit cells that gcd does not use
(the same markers come from each cell alone), three are router wires and pads against rules that the technology LEF
does not give the router, and V6.M7.AUX.2 is the via-array rule of the M7 straps, the class that gcd breaks on V4
and V5. M4.S.3 and M4.S.4 (45 and 13 markers) pair the M4 pad of our grid's M1 to M5 stack with a router pad on
the next track, so they are our grid's doing, as V1.S.3 was. No fix for them was tried. On the closing GDS the same check found no V1.S.3 marker, the same ten rules and
one marker of M1.S.4-5, also a rule that the sign-off counts as stock (runs/drc_die.rst, Closing layout).

Clocks
------

The clean run of 2616232 passed the sign-off's clock check 21 of 21, with the mux's control flops behind a BUFx4 on
each source and the tie cells cloned to their loads, so the pending rows of the tree and the clock slew were removed.
In the closing run the clock slew at TT is 15.6 ps at worst (60 ps allowed).

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS, fast / slow / shift
     - hold at FF, fast / slow / shift
   * - first pass
     - +17.3 / +237.5 / +418.4 ps
     - +5.7 / +5.7 / +4.6 ps
   * - clean run of 2616232
     - +16.5 / +236.7 / +400.3 ps
     - +5.1 / +5.1 / +4.7 ps
   * - closing run of c1ad91e
     - +10.2 / +230.4 / +396.1 ps
     - +9.0 / +9.0 / +3.3 ps

The worst hold of all is +1.9 ps, in shift at SS (``scan_in[15]`` to ``u_regs.hold_bins[9]/SI``). Neither ECO round
of the closing run found anything to repair. Fast setup lost 7.1 ps against the first pass and 6.3 ps against the
clean run of 2616232. Its worst path moved to the W8 twiddle multiplier of the FFT (``u_fft.u_cmul_8.odd`` to
``u_fft.u_cmul_8.imag_sum_q[17]``). We timed that path on both routed databases in fast at SS with their own
extracted parasitics. It had +30.0 ps in the clean run of 2616232 and has +10.2 ps now. The data path takes 21.8 ps
more (808.7 against 830.5 ps), because the select ``odd`` now reaches its loads through one BUFx10 into an OR3x1 that
takes 152 ps, where the earlier placement had a BUFx10 and a BUFx12f ahead of it. The clock costs 8 ps more, since
the BUFx12f tree brings the capture flop 26 ps earlier and the launch flop only 18 ps earlier than before. The
earlier worst path (``u_ifft.u_stage_5.data_out[17]`` to ``u_ifft.u_cmul_128.imag_carry_q[19]``) went from +16.5 to
+25.7 ps. Neither change was repaired after the fact, since the slack is positive in every mode and corner.

Clock switch pulse
------------------

The project's clock switch simulation still fails its 455 ps limit. The two attempts, judged at the clock-tree
stage, are in runs/clock_switch.rst. On the routed closing layout, with the clock network's SDF at SS, the 200-switch
run (``make sim-clock-switch``, leaf ``u_output.out_data[31]``) gave:

.. code-block:: text

   mux output: shortest high pulse 453 ps, shortest low pulse 457 ps (between switches 453 and 457 ps)
   leaf flop: shortest high pulse 463 ps, shortest low pulse 447 ps (between switches 463 and 447 ps)
   longest switch 6434 ps, 5.66 clk_b cycles from the acknowledging reg_clk edge (limit 8)

The first pass gave 464 / 446 ps at the mux output and 484 / 426 ps at the same leaf, and the clean run of 2616232
465 / 445 and 487 / 423 ps. The row stays in signoff/pending. The FF run of the routed layout was not made.
