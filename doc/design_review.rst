Citron-BIC design review
========================

The faults below were found in the plan before design work, each with a concrete failing case, and the plan was fixed for each. Cases 11 to 16 came from a second reading of the fixed plan. Cases 17 to 21 came from a reading of the clock gating plan of release 1.2 (design plan, Clock gating). Their tests belong to the gating bench and the runs of release 1.2. The test or run column names what covers the case, and the state column gives its result in the release, from the clean ``make signoff`` of commit c1ad91e unless it says otherwise. The bench runs are described in the testbench plan (tb/README.rst), and all nine of them passed in that run.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 20 13

   * - case
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - 1
     - high
     - Keeping outputs 32 to 127 is right only for a causal response, but the fitted response is centred on tap 0. A gain tilt of 1 + 0.1 cos(2 pi k/128) gives taps of 0.05 at 1 and 127, so output 127 mixed in x[0] instead of x[128], up to 3,276 LSB at full scale once a block.
     - Outputs 16 to 111 are kept and the response may have 16 taps each way. The worst latency becomes about 345 cycles.
     - Workload and review runs against the linear-convolution reference with a tilt and a delay of several samples; the latency of every sample (``FIGURE latency_cycles``).
     - passes (workload run; latency 336 cycles)
   * - 2
     - high
     - A clipped tone sits on the corners of the square because I and Q are separate 14-bit fields. x[n] = 8191 (sgn cos(pi n/4) + j sgn sin(pi n/4)) gives Re X[16] = 1,265,597, beyond 21 bits, and a stage-2 value of 32,764 + j32,764 rotated by 45 degrees is 46,336, beyond 16 bits.
     - One guard bit from the first general twiddle on (22-bit bins before rounding, 24 bits at the inverse FFT's end). Every rounding to fewer bits saturates.
     - Review run with corner-constellation tones on several bins and full-scale noise, bit-exact against the model, which counts saturations.
     - passes (saturation run)
   * - 3
     - medium
     - With a shift of 5 a full-scale tone already fills the 16-bit bin, so any gain above unity clips (a 1 dB boost asks for 36,760).
     - The bins are shifted by 6, so gains up to 2 fit at full scale, and unity gives twice the input.
     - Review run with a full-scale tone and coefficients of 1.9 and 0.5, bit-exact.
     - passes (saturation run)
   * - 4
     - high
     - The flow's constraints held the selected ICG's enable and ``scan_en`` at 1. OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, so every core register went untimed in the flow and repair fixed nothing.
     - Case analysis holds only the unselected ICG's enable at 0 and ``scan_mode`` at 0 or 1. The scan clock enters through an AND with ``scan_mode``. The flow times shift with ``scan_en`` free, and only the sign-off shift mode holds it at 1.
     - The CI placement step fails on any unconstrained endpoint in each mode, and ``signoff run --early`` runs in CI.
     - passes (CI; early sign-off and every mode's constrained check)
   * - 5
     - high
     - A reset of one domain moved the clock. With clk_b selected, a core reset put the mux on clk_a while the neighbours still sent at 660 MS/s, and a register reset alone switched a running core in mid-block.
     - A single-domain reset never changes the source. The select and the mux flops are reset only when both resets are asserted. The core reset is released only once the mux reports the selected source running.
     - Reset runs with clk_b selected, a core reset in the middle of a switch, and the clock switch netlist simulation.
     - reset and switch runs pass; the clock switch netlist simulation completes every switch in 5.66 clk_b cycles at most but misses the 455 ps pulse limit
   * - 6
     - medium
     - After an even number of configuration transfers both toggles are 0, so a core reset alone left the core on default bins while the registers read back the written ones.
     - After its reset the core asks for a full copy of the configuration (see case 16).
     - Reset run with a core reset after an even and after an odd number of configuration writes, then read-back and lock-in results against the model.
     - passes (config and resets runs)
   * - 7
     - medium
     - The active bank was read from the first block after power-on, before anything wrote it, and a core reset during a fit could leave the select on a half-written bank.
     - A valid flag per bank, cleared by reset. The multiply uses unity until a whole bank has been written and swapped in. A core reset clears both flags and stops the fit.
     - Pilot run with the unity path before the first fit, a core reset in the middle of a fit, and the four-state check on ``out_*`` after reset.
     - passes (fitter and resets runs, ``make sim-xstate``)
   * - 8
     - high
     - The insertion budget gave 60 ps to the root, but an LVT root alone is 73 to 84 ps and an LVT tree at this size about 300 ps, about 384 ps against 350.
     - SLVT root cells and clock buffers, the scan clock as a third OR input, 70 ps for the root and 255 ps for the tree.
     - The project's insertion, balance and skew script on the routed layout at SS in fast and slow.
     - passes: 284.3 / 287.0 ps at SS, balance 2.7 ps, skew 33.4 ps
   * - 9
     - medium
     - The plan left 4,000 cells for layout, but taps and end caps are about 3,000, the hold buffers at the SRAM inputs about 1,800 and the tree about 500, before any setup repair.
     - Placed cells are counted as the sign-off command counts them, with about 47,600 from synthesis and 5,000 from layout, and the first synthesis replaces the estimates.
     - Cell count per unit at the first synthesis and placed cells at each run, in runs/.
     - the plan now gives the measured counts: 78,451 from synthesis, 87,056 placed (design plan, Size)
   * - 10
     - medium
     - The SRAM loop was budgeted as one unregistered cycle (240 + 50 + 550 ps left 14 ps at 5% OCV), although the read data and the butterfly result are both registered.
     - Both registers stay, each segment of the loop gets a whole cycle, and the SRAM carries D minus its latency minus 2.
     - Placed and routed slack of the three loop segments at SS, in the run records.
     - setup passes in every mode (fast +10.2 ps at SS); the three segments' slack was not broken out
   * - 11
     - high
     - The pilots had no time reference. If blocks started at sample 40 after a reset, every pilot bin carried an extra phase of 2 pi 40k/128, which the fitter took for a 40-sample delay and corrected, differently after each reset.
     - Every pilot has phase zero at sample 0 of a run, and the first accepted sample of a run is sample 0. The lock-in derotates by the block's true start sample, and its counter keeps counting through a framer restart after an underrun or overrun.
     - Pilot run with pilots that start at sample 0, and an underrun in the middle of pilot traffic with lock-in results against the model.
     - passes (lockin and spans runs)
   * - 12
     - high
     - The four bands could start on different samples after a reset or a clock switch, one core cycle apart, and stay misaligned for good (87 degrees at a 200 MHz offset).
     - ``in_valid`` must be low in all bands from before a reset or switch until every instance reports READY. A clock switch ends with a framer restart, so each band starts at block 0 on the same first valid sample.
     - Clock switch run with ``in_valid`` held low until READY and the output of the new run checked from its sample 0.
     - passes (switch run)
   * - 13
     - high
     - Linear interpolation over bins does not keep the response within 16 taps. A half-sample delay has tap 17 at 0.0198, and a full-scale sample at input 127 reached output 16 by wraparound, about 324 LSB.
     - The fitter multiplies its response by a window of taps -16 to 16, as a circular convolution over the bins, before it writes the bank. The bank's upper half keeps the unwindowed values.
     - The model's check of the windowed half-sample delay, and the pilot run's fitted coefficients against the model and the linear-convolution reference.
     - passes (the model's check, fitter and spans runs)
   * - 14
     - medium
     - The hold exception on the synchronizers' first stages also covered their scan input, so in shift a chain neighbour could overtake the old bit unseen.
     - Both crossing exceptions are written to the first stages' D pins only.
     - A check in shift at FF that every scan flop's scan input has a timed hold path.
     - passes: 10,990 of 10,990 scan inputs timed, worst +4.7 ps (``make check-scan-hold``)
   * - 15
     - high
     - The clock mux gates had their test enable on ``scan_en``, so in shift clk_a and clk_b passed both gates and mixed with scan_clk on the core tree.
     - The test enables of the two mux ICGs are tied to 0. Every other clock gate keeps ``scan_en``.
     - The clock mux unit bench in shift with clk_a and clk_b toggling, and the scan shift simulation with them toggling.
     - passes (clock mux unit bench, ``make sim-scan`` 16 of 16 chains)
   * - 16
     - medium
     - The configuration copy at core reset release sampled registers that could be changing, so a bin index written from 31 to 32 at that moment could be taken as 63 or 0.
     - After its reset the core asks for the copy through the handshake, and the register side holds the data stable until the core has taken it. ``in_valid`` is ignored until the copy has arrived.
     - Reset run with a core reset in each cycle of a configuration transfer, with lock-in bins checked after.
     - passes (resets and config runs)
   * - 17
     - high
     - With the core reset left out of the snapshot gate's enable, a 20 ns core reset keeps the last period's integrals in ``result_i`` and ``result_q``. An underrun restart before the next period ends then sends them to RESULT and SNAPSHOT_COUNT, where 1.1 sends zeros. After power-on the same sequence sends X.
     - The synchronized core reset is part of the enable of every gated group with a reset value.
     - Gating bench run ``+test=reset_snapshot`` and the netlist X-state simulation (``make sim-xstate``).
     - passes (gating bench, function checks of 19b1c0a; make sim-xstate on the second release run of 1.2)
   * - 18
     - high
     - Gated on FIT_BUSY alone, the fitter loses the edge that accepts a start, so ``phase``, ``step`` and ``count`` never load and FIT_BUSY stays 1 until a reset. At the end of a fit the edge that returns ``fit_done`` to 0 is gated too, so the coefficient store re-arms the swap in every cycle and the banks alternate block by block.
     - The gated fitter flops are enabled by ``busy``, ``accept`` or the core reset. ``busy``, the start and ``fit_done`` stay on the ungated clock.
     - Gating bench run ``+test=fits_back_to_back``.
     - passes (gating bench, function checks of 19b1c0a)
   * - 19
     - high
     - With one enable for the derotator's input register and its six-stage pipeline, the pipeline moves only on watched bins while the match tags move in every cycle. With channels on the bins at stream positions 20 and 80, channel 0 integrates the bin of block b-3 and channel 1 that of block b-2.
     - Each stage is gated with the watched tag delayed to it (or only the input register is gated), and each integrator is enabled by its own match at the derotator's output.
     - Gating bench run ``+test=channels_apart``.
     - passes (gating bench, function checks of 19b1c0a)
   * - 20
     - medium
     - Gated on its load, the output register keeps ``out_valid`` at 1 and ``out_data`` at output 111 through the 32-cycle gap between blocks, and a core reset during the output window leaves ``out_valid`` high.
     - ``out_valid`` stays on the ungated clock. The enable of ``out_data`` covers the kept outputs, the cycle after the last one and the reset.
     - Gating bench run ``+test=output_gaps``.
     - passes (gating bench, function checks of 19b1c0a)
   * - 21
     - medium
     - An ICGx1 driving an SRAM clock pin (about 25 fF) takes about 184 ps and gives a rising slew of 357 ps at SS. Fed from the tree's second level, it reaches the pin at about 381 ps against the 350 ps budget, and its slew is over the 320 ps limit and the 227 ps to which the macro is characterized.
     - Each macro's ICG drives its pin through a BUFx12f of the tree's kind and takes its clock at the macro's feed point or above.
     - The insertion report of ``make check-clocks`` over all 12 SRAM clock pins, and the gated SRAM pin in ``make sim-clock-switch``.
     - passes: on the routed layout of the second release run of 1.2 every sink, the 12 SRAM clock pins included, is reached within 305.4 ps from clk_a and 309.1 ps from clk_b, and the gated pin u_coef.u_bank0.u_macro/clk gives 460 / 450 ps in the clock switch simulation

The framer's start margin of two samples has no slack at one phase of the valid pattern, where the word holding new samples 94 and 95 becomes readable in the cycle in which it is first read. The margin counts samples that can be read, not writes issued, and the bench drives every phase of the three-in-four pattern.

Release 2.0
-----------

A reading of the speed-grade plan of release 2.0 (design plan, Speed grade) found three more faults. The review numbers them 16 to 18 in a series of its own, and they are listed here under those numbers. The state column gives the result of the release run of 2.0 (runs/release.rst, section Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 20 13

   * - case
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - 16
     - high
     - The constraints fixed clk_a at 909 ps, its uncertainty at 27.3 ps and the core period at 909 in every mode, and the flow's repair, tree, hold and ECO stages read mode fast. The one database was then closed at 909 ps and the 1,200 MHz grade opened short: 1.3's release layout timed at 833 ps misses by 60.7 ps on 780 endpoints (runs/speed_grade.rst). ABC's 700 ps target also came from 909 ps.
     - The grade is one parameter of constraints/common.tcl, which sets the clk_a period, its uncertainty and the core period together. Every flow stage reads the SDC of the 1,200 MHz grade, and ABC's target is the core period less 209 ps (624 ps).
     - The flow's stage reports at 833 ps, and SIGNOFF PASS of both levels on one database.
     - passes: the flow's stage reports are at 833 ps (placement -3.6 ps, after the tree -0.03 ps, after routing +3.9 ps in fast); citron_bic_1200 passes ``signoff run --release`` on the layout of ``make signoff``, and citron_bic passes both, with fast at +77.6 ps against 1.3's +13.0 ps
   * - 17
     - medium
     - The 1,200 MHz limits give clk_a 833 ps in modes fast, slow and shift, but slow.sdc and shift.sdc created clk_a at 909 ps, so that level's SDC check failed in two modes. In silicon PLL A runs at 1.2 GHz in slow and shift too, where the mux's control flops on the raw clk_a and the reset bound are timed.
     - constraints/slow_1200.sdc and shift_1200.sdc create clk_a at 833 ps like fast_1200.sdc, and the hand-off gives the slow views of that grade too.
     - ``signoff run`` of citron_bic_1200 (sdc, slack) in all three modes, and check-handoff of its views.
     - passes in the sign-off: the sdc and slack checks of citron_bic_1200 pass in all three modes (setup +3.9, +288.3 and +351.8 ps at SS). check-handoff passes that grade's LEF and Liberty figures and its fast views, and fails its slow views as it fails the 1,100 MHz grade's, on a fault of the flow's own report (signoff/pending)
   * - 18
     - medium
     - One RTL serves both grades, so every added register is paid for at 1,100 MHz, where 1.3 leaves 3.06 mW under the 90.0 mW goal (about 800 flops at 3.8 uW each). A fourth register in the six twiddle multipliers and one in the bin multiply would leave nothing for threshold swaps.
     - Fixes that add no register come first: a copy of each high-fanout select register per consumer group, 4:2 compressor trees, and the synthesis target at 833 ps. Each RTL change carries its power cost at 1,100 MHz.
     - The sign-off's power check on the first placement of 2.0 and in the release run, by kind and unit against 1.3 (runs/power.rst).
     - passes: 88.60 mW at 1,100 MHz against 90.0 mW (1.3: 86.94 mW), +1.38 mW of the rise in the transforms; 95.12 mW at 1,200 MHz. The power check cannot run on a placement, since it extracts the routing, so its first 2.0 figure is from the first routed layout, the release run's
