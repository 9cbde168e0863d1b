Placement of the whole design
=============================

Run: ``make clean``, ``make place``, ``make image`` and ``make ci-flow`` on the committed units with the working
tree's later edits of bic_lockin.v, bic_lockin_derotator.v and citron_bic.v (the same RTL as runs/synth_units.rst), with
design.json listing all 37 files. 6 threads for OpenROAD, 1 for yosys.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 79,168 cells, 12,020 um2 with the macros (1,676 um2)
   * - core / die
     - 170.21 x 131.76 um (1.29:1) / 174.53 x 136.08 um
   * - start utilization (synthesis over core)
     - 54.0%
   * - scan
     - 10,911 flops replaced by SDFH (20 left, below); 16 chains, 14 on the core tree (708 to 711 flops), 2 on the
       register tree (490 and 499)
   * - placed cells (no taps, end caps or macros)
     - 82,262, of which 1,607 SLVT (2.0%); 3,088 taps and end caps
   * - cell area after placement
     - 13,351 um2 with taps and macros, 60% of the core; repair buffers 7,627 (686 um2)
   * - fast, SS setup (909 ps)
     - WNS -74.8 ps, TNS -14.26 ns (476 endpoints)
   * - slow, SS setup (1,136 ps)
     - WNS +145.4 ps, TNS 0
   * - shift, SS setup (10 ns, scan_en free)
     - WNS +715.3 ps, TNS 0
   * - hold at FF, every mode
     - WNS -9.5 ps (fast and slow), TNS -0.48 ns: SRAM write-data pins; shift also -0.3 ps on the reset removal of
       u_reset_reg
   * - early sign-off on 3_place.odb and on 3_place_global.odb
     - SIGNOFF PARTIAL, lock, placement (taps), constrained, sdc and exceptions passed
   * - check_floorplan, check_flow_log
     - 0 failures each

Timing is at placement with ideal clocks, placement parasitics, the SDC's uncertainty (27.3 ps setup, 8 ps hold) and
5% OCV (10% on the SRAMs), the scan flops and clock gates in the netlist. The plan's targets at this stage are -45 ps in
fast and -57 ps in slow: slow meets its target, fast misses it by 30 ps.

Before setup repair (after global placement and the port and electrical repair) fast stood at -197.5 ps; 300 moves on the
worst endpoint took it to -80.1 ps and the closing threshold-voltage swaps (1,645 cells) to -71.7 ps; legalization
cost 3 ps. At global placement alone, before any repair: fast -197.5 ps, slow +22.7 ps, and shift -56.5 ns, since
scan_en gets its buffer tree only in the placement stage (runs/constraints.rst).

Runtime: synthesis 80 s, floorplan 27 s, global placement and scan stitching 12 min 47 s, repair and detailed placement
6 min 10 s, each mode report 35 s, check_floorplan 7 s, early sign-off 2 min 10 s. ``make ci-flow`` from nothing
therefore takes about 18.5 minutes (an earlier run measured 16 min 25 s with global placement at 11 min).

The channel blockages stay through legalization and go before the placement check, which counts the end caps under
them as out of rows. Without them in legalization, two logic cells ended in a channel (an AND2 beside
u_coef/u_bank0 and u_fft.delay64_write_address[4] beside u_fft/u_delay32), and moving them out and legalizing again
put one back each time; with them, legalization moved cells by 30 um at most and left the channels to the taps.

Worst paths in fast
-------------------

Violating endpoints at SS by unit and structure, with the worst of each:

.. list-table::
   :header-rows: 1

   * - structure
     - endpoints
     - worst path
   * - twiddle multipliers: the cycle that adds the registered carry-save rows and rounds by 14 bits
       (u_cmul_128, u_cmul_32, u_cmul_8 in both transforms)
     - 217
     - -71.8 ps u_fft.u_cmul_128.real_carry_q[4] to real_rounded[17]; -71.1 ps u_ifft.u_cmul_32.imag_carry_q[3] to
       imag_rounded[17]
   * - SDF butterflies: the stage's position counter decodes combine and rotate, which select the operand of a 20 to
       24-bit add or subtract in the same cycle (u_stage_1 to u_stage_7 of both)
     - 98
     - -74.8 ps u_ifft.u_position_5.position[3] to u_ifft.u_stage_5.store[41] (the counter, a buffer to 11 loads,
       the operand select, then seven MAJ cells of a ripple carry among 23 cells); -73.8 ps
       u_fft.u_position_2.position[6] to u_fft.u_stage_2.store[15]
   * - lock-in derotator: the last add of the derotated bin (sum_high to result)
     - 26
     - -73.4 ps u_lockin.u_derotator.component[0].sum_high[0] to result[16]
   * - bin multiply: final add, rounding and saturation (sum_row to product_data)
     - 15
     - -71.1 ps u_binmul.component[0].sum_row[6] to u_binmul.product_data[17]
   * - fitter: shared multiplier's final add, CORDIC z update, interpolation, divider
     - 32
     - -71.4 ps u_fitter.u_cordic.ascend to u_fitter.u_cordic.z[15]; -71.5 ps to u_fitter.gain_interpolated[14]
   * - lock-in integrators (40-bit accumulate) and block counter
     - 31
     - -50.1 ps u_lockin.base_q[1] to u_lockin.integrator[3].integral_q[39]; -46.3 ps u_regs.integration[0] to
       u_lockin.blocks_done[14]
   * - framer: position counter fanning out to the read and restart logic
     - 57
     - -51.0 ps u_framer.position[6] to u_framer.read_sample[1]

Diagnosis: apart from the framer's control (57 endpoints, down to -51 ps), the misses are spread over every arithmetic
unit at 50 to 75 ps, each a carry-propagate add of 20 to 40 bits with rounding, saturation or an operand select in
the same cycle. ABC mapped these adders largely
as ripple chains of MAJ cells (seven on the worst path), and setup repair, working on one endpoint at a time, moves
only the worst few.
Synthesis with ABC aimed at 800 ps instead of 909 ps gave the same netlist to 0.004% of area (79,168 cells both), so the
mapping target is not what leaves the ripples; that run was stopped in global placement and the setting reverted.
What would close the 30 ps lies in the RTL: the final adds of the twiddle multipliers, the bin multiply and
the derotator split over two cycles, and the butterflies' combine and rotate decoded a cycle ahead of their add; each
costs latency or a register per stage, against the 20 pipeline registers a transform may have. Otherwise a longer setup
repair after the clock tree may recover part of it; that is untried.

Unscanned flops
---------------

build/flow/reports/unscanned.txt, 20 flops (the seven macros are listed there too, as having no scan twin):

- clock mux control, clocked by the raw sources (14): u_clock_mux.a_on, b_on, u_a_running_b.stage_1/2,
  u_b_running_a.stage_1/2, u_select_a.stage_1/2, u_select_b.stage_1/2, u_reset_a.stage_1, u_reset_a.released,
  u_reset_b.stage_1, u_reset_b.released;
- reset synchronizers, bypassed by scan_mode (6): u_reset_core, u_reset_power and u_reset_reg, stage_1 and released
  of each.

Every other flop is an SDFH. Each bic_sync's stage_1 is followed in its chain by its own stage_2, so no chain ends on a
synchronizer's first stage (check_floorplan traces the 16 scan outputs back to their last flops).

Picture
-------

runs/place.png (flow/layout_image.py from build/flow/3_place.def): macros grey along the north edge, scan flops blue,
buffers and inverters green, other logic orange; the channels beside the macros stay empty of logic.

Not checked here
----------------

- No clock tree: latencies, skew, the 350 ps insertion budget and the port skew rule are for the next stage.
- Routing congestion: global placement ran timing-driven only, without the routability mode, and no global route was
  tried.
- Hold is not repaired at this stage; the SRAM write-data hold buffers belong after the clock tree.
- The whole sign-off (slack, clocks, electrical) was not run; the early run leaves them out.
