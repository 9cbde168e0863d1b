Citron-BIC design plan
======================

Citron-BIC equalizes one band of the four-band digitizer of a signal analyzer. It takes 14-bit complex samples at 825 MS/s, three samples in every four cycles of clk_a (1.1 GHz), cuts them into 128-point blocks that overlap by 32 samples, and runs each block through a pipelined FFT, a per-bin complex multiply and a pipelined inverse FFT. Outputs 16 to 111 of each block leave as 16-bit complex samples, 96 a block. Eight lock-in channels watch the FFT bins that carry the guard-band pilot tones, and a sequential fitter turns what they measure into the 128 coefficients of the multiply. The block is one flat level, ``citron_bic``, in ASAP7, timed at SS (0.63 V, 100 C) for setup and FF for hold.

The ports, the register map and the rules at the ports are in the interface specification (doc/interface.rst). This document gives the structure, the arithmetic, the clocking and the physical plan, and derives the main sizes and margins.

Data path
---------

The transforms are radix-2\ :sup:`2` single-path delay feedback (SDF) pipelines. The FFT is decimation in frequency, so it takes the block in natural order and gives the bins in bit-reversed order. The multiply works in that order, with the coefficients stored at bit-reversed addresses. The inverse FFT is decimation in time, so it takes bit-reversed bins and returns time samples in natural order. No reorder buffer is needed anywhere, and that is what keeps the latency inside 350 cycles.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - framer
     - ``bic_framer``
     - writes two samples a word into the input buffer, reads each block of 128 (32 old, 96 new) at one sample a cycle
   * - FFT
     - ``bic_fft``
     - 7 stages, delay lines 64 and 32 in SRAM, 16 to 1 in flops, 3 twiddle multipliers, bins rounded to 16 bits
   * - bin multiply
     - ``bic_binmul``
     - 16x16 complex multiply by the active bank's coefficient, rounded and saturated to 16 bits
   * - coefficient store
     - ``bic_coef_store``
     - two banks, one read by the multiply and one written by the fitter or the host, swapped on a block boundary
   * - lock-in
     - ``bic_lockin``
     - 8 channels, each with a bin index and 40-bit I and Q integrators, one derotator shared in time
   * - fitter
     - ``bic_fitter``
     - CORDIC to amplitude and phase per pilot, gain and phase corrections, linear interpolation over bins, CORDIC back to I and Q, tap window
   * - inverse FFT
     - ``bic_ifft``
     - 7 stages, delay lines 1 to 16 in flops, 32 and 64 in SRAM, full growth from 16 to 24 bits, saturated to 16 bits
   * - output
     - ``bic_output``
     - keeps outputs 16 to 111 of each block, registers ``out_*``
   * - registers
     - ``bic_regs``
     - register port, register file, crossings to and from the core clock
   * - clocks and resets
     - ``bic_clock_mux``, ``bic_reset_sync``
     - glitch-free clock mux with the scan clock input, reset synchronizers

The cells of each unit, as estimated and as synthesized, are given under Size below. Every SRAM sits behind a ``bic_sram_*`` wrapper, every clock gate behind ``bic_clock_gate`` (an ICG cell with its test enable on ``scan_en``) and every synchronizer behind ``bic_sync``.

Arithmetic
~~~~~~~~~~

Every figure below is exact: the reference model (model/) and the RTL must agree bit for bit. Values are two's complement. "Round" means add half an LSB of the result and shift right arithmetically (round half up). "Saturate to w bits" clamps to [-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1]. The twiddle factor W\ :sub:`M`\ :sup:`m` is e\ :sup:`-j2 pi m/M`, stored as the pair (round(16384 cos(2 pi m/M)), round(-16384 sin(2 pi m/M))) in Q1.14, with Python's round (half to even) applied to the real value when the table is generated.

I and Q are separate 14-bit fields, so a legal input word can sit on a corner of the square, and a general twiddle rotation can then grow a component by the square root of two. Each transform therefore grows one bit a stage (butterflies are exact, with no rounding) and carries one guard bit more from its first general twiddle multiplier onward. A twiddle multiplier computes the complex product with a Q1.14 twiddle, rounds by 14 bits and saturates to its output width. Multiplication by -j or +j is exact.

**FFT.** For a sub-block of length M (128, 32, 8), write the index n = (M/2) n1 + (M/4) n2 + n3 with n1 and n2 in {0, 1} and n3 in [0, M/4). The first butterfly of the pair combines n1 = 0 with n1 = 1 into a sum (k1 = 0) and a difference (k1 = 1). The element with k1 = 1 and n2 = 1 is then multiplied by -j. The second butterfly combines n2 = 0 with n2 = 1 into k2 = 0 (sum) and k2 = 1 (difference). The element is then multiplied by W\ :sub:`M`\ :sup:`n3 (k1 + 2 k2)`, and each group of M/4 elements with the same (k1, k2) is transformed again as a sub-block of M/4. Results stay in place: the element (k1, k2, n3) sits at position (M/2) k1 + (M/4) k2 + n3. The last stage (M = 2) is a plain butterfly. Position p of the result holds bin bitrev\ :sub:`7`\ (p).

.. list-table:: FFT word widths (bits per component)
   :header-rows: 1

   * - stage
     - delay
     - input
     - output
     - after it
   * - 1
     - 64 (SRAM)
     - 14
     - 15
     -
   * - 2
     - 32 (SRAM)
     - 15
     - 16
     - twiddle W\ :sub:`128`, 16 to 17 bits
   * - 3
     - 16
     - 17
     - 18
     -
   * - 4
     - 8
     - 18
     - 19
     - twiddle W\ :sub:`32`, 19 bits
   * - 5
     - 4
     - 19
     - 20
     -
   * - 6
     - 2
     - 20
     - 21
     - twiddle W\ :sub:`8`, 21 bits
   * - 7
     - 1
     - 21
     - 22
     - rounding to bins

The bins are rounded by 6 bits and saturated to 16 bits: X = sat16((X22 + 32) >> 6).

**Bin multiply.** With the coefficient C in Q2.14 (16-bit I and Q), Y = sat16(round(X C / 2\ :sup:`14`)) per component, where the real part is X\ :sub:`re` C\ :sub:`re` - X\ :sub:`im` C\ :sub:`im` and the imaginary part X\ :sub:`re` C\ :sub:`im` + X\ :sub:`im` C\ :sub:`re`, each computed exactly before rounding. Unity is (16384, 0), so gains up to 2 fit at full scale.

**Inverse FFT.** It is the transpose of the FFT's flow graph with conjugate twiddles, so it takes position p = bitrev\ :sub:`7`\ (k) as bin k and gives y[n] = sum over k of Y[k] e\ :sup:`+j2 pi nk/128` in natural order, without a 1/N factor. Its first stage is a plain butterfly on adjacent positions. For each sub-block length M = 8, 32, 128 in that order, each element (k1, k2, n3) is first multiplied by the conjugate of W\ :sub:`M`\ :sup:`n3 (k1 + 2 k2)`, the butterfly over k2 (positions M/4 apart) follows, then the element with n2 = 1 and k1 = 1 is multiplied by +j, and the butterfly over k1 (positions M/2 apart) comes last.

.. list-table:: Inverse FFT word widths (bits per component)
   :header-rows: 1

   * - stage
     - delay
     - input
     - output
     - before it
   * - 1
     - 1
     - 16
     - 17
     -
   * - 2
     - 2
     - 18
     - 19
     - conjugate twiddle W\ :sub:`8`, 17 to 18 bits
   * - 3
     - 4
     - 19
     - 20
     -
   * - 4
     - 8
     - 20
     - 21
     - conjugate twiddle W\ :sub:`32`, 20 bits
   * - 5
     - 16
     - 21
     - 22
     -
   * - 6
     - 32 (SRAM)
     - 22
     - 23
     - conjugate twiddle W\ :sub:`128`, 22 bits
   * - 7
     - 64 (SRAM)
     - 23
     - 24
     -

The output is the 24-bit result saturated to 16 bits, with no shift. With unity coefficients the FFT gains 128, the rounding divides by 64 and the inverse FFT gains 128 again, so the output is twice the input (a full-scale 14-bit input gives a 15-bit output).

Overlap-save
~~~~~~~~~~~~

Overlap-save keeps only the outputs whose window of input lies inside the block. The fitted response is centred on tap 0, with taps on both sides, so we keep outputs 16 to 111 and allow the response 16 taps each way. The fitter windows its response to taps -16 to 16 before it writes a bank (see the fitter below), so a fractional delay cannot leak taps that wrap around the block. Output position p of block b is the equalized input sample 96b - 32 + p, with no bulk delay, so each block gives samples 96b - 16 to 96b + 79 and every sample leaves exactly once.

For example, with the coefficients of a 3-sample delay (C[k] = e\ :sup:`-j2 pi 3k/128`), output position 40 of a block is twice input position 37, and output position 16 is twice input position 13. With the tilt 1 + 0.1 cos(2 pi k/128) the response is 0.05, 1, 0.05 on taps -1, 0, 1, and output 111 uses positions 110 to 112, all inside the block.

Transform length
~~~~~~~~~~~~~~~~

The sizing parameter is the transform length N, with 64 to 256 allowed. The block delay of the two transforms and the overlap alone take 2(N - 1) + N/4 cycles, which is 286 at N = 128 and 574 at N = 256, so 256 cannot meet the 350-cycle latency. At N = 64 the overlap would be 16 samples, so the response could have only 8 taps each way, and the transforms would need 32x64 and 16x46 two-port macros, which the kit does not have. The statement of work names the macros of N = 128 (a 128x64 input buffer, 64x64 and 32x46 delay lines), so N is 128. The measured size is well above the estimate (see Size), and it corrects the estimate, not N, since 256 misses the latency and 64 the response length and the macros.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - section
     - cycles
   * - framer (write, start margin of two samples, read)
     - 8
   * - FFT block delay, N - 1
     - 127
   * - FFT pipeline registers (7 butterflies, 3 multipliers of 3, rounding)
     - 17
   * - bin multiply
     - 5
   * - inverse FFT block delay, N - 1
     - 127
   * - inverse FFT pipeline registers
     - 17
   * - output 16 of a block is a sample that arrived 16 samples (21.3 cycles) before the block's first new one
     - 37.3
   * - output register
     - 1
   * - total for output 16 of a block, the worst case
     - 339.3

In general output p of a block leaves 296.7 - p/3 cycles after its sample arrived, plus the framer and pipeline registers (48 here). Each transform gets 20 pipeline registers at most, and any register beyond that must be saved elsewhere. The twiddle multipliers take three cycles each (Booth partial products to carry-save form, the add of the bits above the rounding point with the carry out of those below kept aside, then the add of that carry with the saturation), so each transform has 17, and the bench measures 336 cycles at worst. The butterflies take their selects from the slot position a cycle ahead and register them, which costs no latency. The testbench measures the latency of every sample and prints the worst as ``FIGURE latency_cycles``.

These figures hold for an input at three in four. A slot left empty by a pause moves every later block of the run one slot later, so their samples wait up to 128 cycles longer, until the next restart.

Framer and throughput
~~~~~~~~~~~~~~~~~~~~~

The framer writes accepted samples two to a word into the 128x64 input buffer (sample s in buffer entry s mod 256, bits 27:0 for even s and 55:28 for odd s), so the buffer holds 256 samples. Block b of a run reads the 128 samples 96b - 32 to 96b + 95 of that run, one a cycle, and samples before the run's first read as zero. So the first block after a start has 32 zero samples in front.

The pipeline behind the framer never stalls. It runs on a grid of 128-cycle slots that starts with the first block of a run, and every unit carries a valid tag, a first-position tag and the block's number (modulo 4) with its data. The first block of a run starts in the first cycle in which samples 0 and 1 can be read from the buffer, which means their word was written in an earlier cycle, not just issued. Each later block b starts at the next slot boundary at which samples 96b and 96b + 1 can be read, and a slot in which they cannot stays empty (its tags are invalid and it gives no output). At three samples in four cycles every slot is filled, so a block leaves every 128 cycles. The workload prints the mean spacing of output blocks as ``FIGURE cycles_per_block``, which must be 128. The start margin of two samples covers the three-in-four valid pattern at any phase. At one phase it has no slack, since the word of new samples 94 and 95 becomes readable in the cycle in which it is first read, and the testbench drives every phase.

A sample that has not been written by the cycle in which the framer reads it is an underrun. A sample that would overwrite a slot that the block in progress or the next block still has to read is an overrun (at three in four this takes a long burst of valid cycles). Either sets its sticky status bit. The block in progress is then read to its end and gives no output, and neither does the block before it. The framer marks both dropped by their numbers, and every unit reads the tags of a dropped block as invalid from then on. After it, the framer restarts: it drops what the buffer holds, and the next accepted sample becomes the first new sample of a new run, with a zero overlap in front, as after a core reset. A new run starts a new slot grid, so the blocks still in the pipeline are dropped (their tags are cleared) and give no output. A block that has begun to leave the output stage is never cut and leaves whole. The sample counter behind the lock-in phase does not restart, so the pilots keep their phase reference (see below). The counter value at the last restart is kept for the host as RESTART_SAMPLE.

A core reset and the end of a clock switch also restart the framer, and the sample counter then starts again at 0 with the first accepted sample.

Lock-in
~~~~~~~

The pilots are tones on bin frequencies. By the rule of the interface specification, every pilot has phase zero at the first sample that the block accepts after its core reset or a clock switch (sample 0), so pilot k is A e\ :sup:`j2 pi k s/128` at sample s. Block b's bin k then holds 128 A e\ :sup:`j2 pi k (S - 32)/128`, where S is the sample number of the block's first new sample (S = 96b in a run without restarts). The lock-in removes that known rotation. Each bin k that a channel watches is multiplied by the twiddle W\ :sub:`128`\ :sup:`phi` with phi = k (S - 32) mod 128, computed from the low 7 bits of S, and rounded by 14 bits: d = round(X W / 2\ :sup:`14`), 17 bits a component, exact.

Each channel c has a bin index k\ :sub:`c` and 40-bit I and Q integrators, which add d for their bin once a block. One derotator serves all channels, since the bins pass one a cycle. Two channels on one bin both add the same d.

The integration runs over 2\ :sup:`L` blocks, where L is INTEGRATION (0 to 15). The first block of a run is never integrated, because its zero overlap reads every pilot at three quarters of its level, so a run's first period starts with its block 1. At the end of the period the integrators are copied to the snapshot (for the host and the fitter) and start again from zero with the next block. A framer restart, a dropped block and a configuration update also start the period again from zero, so that a period never mixes two configurations or a broken block. Commands and coefficient writes change no configuration and leave the period running. A period never ends in the middle of a block.

Fitter
~~~~~~

The fitter runs when FIT_ENABLE is set, starting at the end of each integration period while it is idle (a period that ends during a fit gives no fit). It works sequentially with one shared multiplier and writes the idle bank. A whole fit takes about 22,100 core cycles, 16,900 of them in the window (128 bins of 128 reads, a drain and a write).

1. For each channel, m = (I >> L, Q >> L) (arithmetic shifts), each component saturated to 18 bits.
2. CORDIC vectoring, 16 iterations on 24-bit signed x and y and a 16-bit angle z (2\ :sup:`16` units a turn, wrapping): start with x = 16 m\ :sub:`re`, y = 16 m\ :sub:`im`, z = 0, which gives the shifts four fraction bits; if x < 0, negate x and y and set z = 32768. Then for i = 0 to 15: if y >= 0, x += y >> i, y -= x >> i, z += A\ :sub:`i`; else x -= y >> i, y += x >> i, z -= A\ :sub:`i` (the right-hand sides use the values before the iteration). A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0, which is round(2\ :sup:`16` atan(2\ :sup:`-i`)/2 pi). The magnitude r is (x + 8) >> 4 of the final x (the true magnitude times K = 1.64676) and the angle theta is the final z. Without the fraction bits the truncated shifts cost up to 10 LSB of r and 20 units of theta at small pilot levels.
3. Gain g = floor(PILOT_LEVEL x 2\ :sup:`14` / r), saturated to 32767, and 32767 where r = 0. PILOT_LEVEL is the r that a perfect channel gives. Phase correction p = -theta mod 2\ :sup:`16`.
4. Interpolation over signed bins s = k for k < 64 and k - 128 otherwise, with the channels taken as ordered by signed bin (s\ :sub:`0` < s\ :sub:`1` < ... < s\ :sub:`7`, which the host must program). For s <= s\ :sub:`0` the values are channel 0's, and where no segment below applies they are channel 7's. Otherwise c is the first channel with s\ :sub:`c` <= s < s\ :sub:`c+1`, t = s - s\ :sub:`c`, D = s\ :sub:`c+1` - s\ :sub:`c`, R\ :sub:`D` = round(65536/D), and g = g\ :sub:`c` + ((g\ :sub:`c+1` - g\ :sub:`c`) t R\ :sub:`D` + 32768) >> 16. For the phase, the difference p\ :sub:`c+1` - p\ :sub:`c` is first wrapped to a signed 16-bit value, and the result is taken mod 2\ :sup:`16`.
5. CORDIC rotation to I and Q, on 18-bit signed x and y and a 17-bit signed z: g' = (19898 g + 16384) >> 15 (1/K in Q0.15), then start with x = g', y = 0 and z = p as a signed 16-bit angle widened to 17 bits. If z >= 16384, negate x and subtract 32768 from z; if z < -16384, negate x and add 32768. Then for i = 0 to 15: if z >= 0, x -= y >> i, y += x >> i, z -= A\ :sub:`i`; else x += y >> i, y -= x >> i, z += A\ :sub:`i`. The unwindowed coefficient U[k] is (sat16(x), sat16(y)).
6. Tap window: C[k] = sat16((sum over m of U[m] Q[(k - m) mod 128] + 65536) >> 17) for each component, where Q[j] = round(2\ :sup:`17`/128 x sum over n = -16 to 16 of w[n] cos(2 pi jn/128)) and w[n] = 0.5 + 0.5 cos(pi n/17), except Q[0], which is 2\ :sup:`17` minus the sum of the other 127 entries (17404 instead of 17408) so that the table sums to exactly 2\ :sup:`17`. This is the circular convolution over the bins that multiplies the response by w, so taps beyond 16 either way are zero apart from rounding. Since the table sums to 2\ :sup:`17`, a flat U stays exactly as it is, so unity stays unity.
7. Bank word for bin k at address bitrev\ :sub:`7`\ (k): bits 31:0 hold C[k] (I in 31:16, Q in 15:0) and bits 63:32 hold U[k]. The fitter first writes U for every bin, then for each bin k reads the 128 words to form C[k] and writes the word back. At the end it marks the bank valid and asks for a swap at the next block boundary.

The window answers a fault of the plan in which linear interpolation of a fractional delay left taps beyond 16 that wrapped around the block (doc/design_review.rst, case 11).

Coefficient store
~~~~~~~~~~~~~~~~~

Two banks, each a fakeram7_128x64, hold 128 words. The multiply reads the active bank at the bins' positions, one a cycle. The other bank is idle and is written by the fitter, or by the host through COEF_INDEX and COEF_DATA when the fitter is off. Each bank has a valid flag. After a core reset both flags are clear, and the multiply uses unity (16384, 0) until a bank has been written whole and swapped in. A swap takes effect between two blocks. A core reset clears both flags and stops a fit in progress. The unused data bits of the single-port banks are written as zero when the host writes (the host word fills both halves).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - use
   * - ``u_framer/u_buffer``
     - fakeregfile_128x64
     - 128x64, two-port
     - input buffer, two 28-bit samples a word
   * - ``u_fft/u_delay64``
     - fakeregfile_64x64
     - 64x64, two-port
     - FFT stage 1 delay line, 15-bit components
   * - ``u_fft/u_delay32``
     - fakeregfile_32x46
     - 32x46, two-port
     - FFT stage 2 delay line, 16-bit components
   * - ``u_coef/u_bank0``, ``u_coef/u_bank1``
     - fakeram7_128x64
     - 128x64, single-port
     - coefficient banks
   * - ``u_ifft/u_delay32``
     - fakeregfile_32x46
     - 32x46, two-port
     - inverse FFT stage 6 delay line, 23-bit components
   * - ``u_ifft/u_delay64``
     - fakeregfile_64x64
     - 64x64, two-port
     - inverse FFT stage 7 delay line, 24-bit components

The instance names are those of the wrappers, and each wrapper's macro instance inside is ``u_macro``.

Each delay line sits inside its butterfly loop. The read data and the butterfly result are both registered, so the SRAM carries D minus its own read latency minus 2 (61 and 29 words), and each segment of the loop gets a whole cycle: SRAM to read-data flop (240 ps access with the derate, plus the wire along the pin edge), flop through the butterfly to flop, and result flop to the write data, where the hold buffers that the SRAM's 50 ps hold needs also sit, with its 50 ps setup. Unused data bits of the two-port macros are masked off. The kit's views are typical only, so they are derated by 10%, and every figure that rests on them is an estimate. We write our own behavioural models of the four macros (tb/models/), since the kit's stubs have the wrong ports.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``clk_a``
     - 909 ps
     - PLL A
     - core, through the mux
   * - ``clk_b``
     - 1136 ps
     - PLL B, asynchronous to clk_a
     - core, through the mux
   * - ``reg_clk``
     - 8 ns
     - asynchronous
     - register port and register file
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop in shift, through the test logic at both roots

The core clock is the output of ``bic_clock_mux``. It has one ICG for each source, then a NAND2 for each of clk_a (with ``scan_mode`` low), clk_b (with ``scan_mode`` low) and ``scan_clk`` (with ``scan_mode`` high), and a NAND3 of the three (``u_clock_or``), all instantiated as SLVT cells and placed beside the clock pins. Both NANDs rise slower than they fall, and in the inverting pair each source edge makes one rising and one falling output, so the mismatches largely cancel. An OR3 in their place (a NOR3 and an inverter inside) took 10 ps from every low phase at SS. The test enables of the two source ICGs are tied to 0, not to ``scan_en``, because in shift an ICG passes its clock whenever either input is high, and clk_a and clk_b would then mix with scan_clk on the tree. The select bit comes from the register file, and each side synchronizes it in two stages with a cross-coupled release, so a source is switched off on its own low phase and the other is switched on only after that. ``scan_mode`` forces both ICG enables off. ``reg_clk`` has a test mux of its own. No generated clock is created. In each mode case analysis leaves one clock on the tree, under its own name: the enable of the ICG that is not selected is held at 0, and ``scan_mode`` at 0 or 1. No case analysis holds an ICG's enable or test enable at 1, because OpenSTA then passes no rising edge and leaves the registers behind it untimed. The flow times shift with ``scan_en`` free, so shift hold is repaired, and only the sign-off shift mode holds ``scan_en`` at 1.

The mux control flops are not scanned (they clock off the raw sources), and neither are the reset synchronizers, which ``scan_mode`` bypasses. Every other flop is an SDFH scan flop with a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - SDC
     - core tree
     - register tree
     - case analysis
   * - ``fast``
     - constraints/fast.sdc
     - clk_a
     - reg_clk
     - clk_b's ICG enable 0, ``scan_mode`` 0, ``scan_en`` 0
   * - ``slow``
     - constraints/slow.sdc
     - clk_b
     - reg_clk
     - clk_a's ICG enable 0, ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - constraints/shift.sdc
     - scan_clk
     - scan_clk
     - ``scan_mode`` 1, ``scan_en`` 1

``rst_core_n`` resets the core clock domain and ``rst_reg_n`` the register domain. Each is asserted asynchronously into its synchronizer and released on its domain's clock. A reset of one domain never changes the core's clock source. The clock select and the mux's own flops are reset only when both resets are asserted, as at power-on, and the mux then settles on clk_a. The core reset is released only once the mux reports the selected source running. After its release the core asks the register side for a full copy of the configuration through the handshake, the register side holds that copy stable until the core has taken it, and the core ignores ``in_valid`` until then. While the core is in reset, ``in_valid`` is ignored, and ``out_valid`` is low from the first core clock edge after ``rst_core_n`` falls. While the register domain is in reset, ``reg_ack`` stays low. A clock switch takes at most 8 clk_b cycles from the register write, and no core clock phase is shorter than 455 ps. A 50% clk_a at exactly 1.1 GHz has phases of 454.5 ps, so the switch simulation drives clk_a at 455/455 ps (clk_b at 566 to 570 ps a phase, with a random phase at each switch) and measures every high and low pulse at the output of the mux (``u_clock_mux.u_clock_or``) and at one leaf flop's clock pin, on 1 ps steps with the SDF of the clock network. With no margin in the source, 455 ps is met only when the mux path and the tree take nothing from either phase within that 1 ps, at SS and at FF, and any rise and fall mismatch along the path fails it.

Crossings go through ``bic_regs`` only. Configuration is quasi-static and moves to the core with a toggle handshake, taking effect on the next block boundary. Status and lock-in results move back as a snapshot with the same kind of handshake, so the register port never waits on the core clock. A core reset leaves a snapshot on its way untouched until the register side has taken or refused it, and clears it only then. Single status bits that are levels (sticky flags, bank flags, ready) cross through ``bic_sync`` on their own. The mux select is the one crossing outside that scheme. Each crossing has a ``set_max_delay -ignore_clock_latency`` of one core period (0.909 ns) with ``set_false_path -hold``, written to the D pins of the synchronizers' first stages rather than between clocks, since in shift both trees carry scan_clk. They are written to the D pins alone, so that the scan input of those flops keeps its hold check in shift.

Clock gating
------------

Release 1.1 draws 98.93 mW on the bench's workload in mode fast at TT, and release 1.2 must draw at most 90.0 mW on the same workload. Half of the 98.93 mW is in the macros, where the kit's views charge 1.345 pJ on every edge of every SRAM clock pin whether the macro is enabled or not, and much of the rest is the clock of flops that hold their value most of the time. Release 1.2 therefore gates the clocks of those flops and of four SRAM clock pins. Each gate is a ``bic_clock_gate`` (``u_icg``, an ICGx1 with CLK, ENA, SE on ``scan_en`` and GCLK). The ICG replaces the group's load enable, so no hold mux is left behind it. Every port and register keeps its release 1.1 behaviour cycle for cycle, which means that each enable is high on every edge on which a flop of its group changes in 1.1.

A group is gated when it has at least 8 flops or is a macro clock pin, and its enable is low in a good share of the workload's cycles. The duties and savings below are measured on the workload of release 1.1, and the saving of a group is its flops' internal power or its SRAM pin's power, plus its share of the leaf clock buffers, times the share of edges that the gate removes (the record *Power of release 1.1 and the clock gating estimate*, section Clock gating groups).

.. list-table:: Clock gates of release 1.2
   :header-rows: 1

   * - group
     - gate instance
     - enable
     - behind the gate
     - enable's duty
     - saving (mW)
   * - coefficient bank 0 and bank 1
     - ``u_coef.u_bank0.u_gate.u_icg``, ``u_coef.u_bank1.u_gate.u_icg``
     - the bank's ``ce_in`` (1 for the bank being read, else ``fit_write``, ``fit_read`` or ``host_write``)
     - pin ``clk`` of ``u_coef.u_bankN.u_macro`` (fakeram7_128x64)
     - 68.6% and 32.1%
     - 0.94 and 2.02
   * - input buffer write port
     - ``u_framer.u_buffer.u_write_gate.u_icg``
     - the buffer's write enable (``hold_valid`` and ``odd_next``)
     - pin ``wclk`` of ``u_framer.u_buffer.u_macro`` (fakeregfile_128x64)
     - 35.5%
     - 1.92
   * - input buffer read port
     - ``u_framer.u_buffer.u_read_gate.u_icg``
     - the buffer's read enable (``live`` and not ``zero_region``)
     - pin ``rclk`` of ``u_framer.u_buffer.u_macro``
     - 94.6%
     - 0.16
   * - lock-in integrators, one gate a channel
     - ``u_lockin.integrator[N].u_gate.u_icg`` (N = 0 to 7)
     - ``add_match[N]``, the channel's match at the derotator's output
     - ``integral_i`` and ``integral_q`` of channel N (80 flops)
     - 0.73% each
     - 1.63 for the eight
   * - lock-in snapshot
     - ``u_lockin.u_snapshot_gate.u_icg``
     - the clear after a core reset, or ``snapshot`` (the end of a period)
     - ``result_i``, ``result_q`` (640 flops)
     - 1.45%
     - 1.64
   * - lock-in block settings
     - ``u_lockin.u_settings_gate.u_icg``
     - ``bin_first``
     - ``phase_held``, ``bins_held``, ``length_held`` (67 flops)
     - 0.77%
     - 0.18
   * - derotator input register
     - ``u_lockin.u_derotator.u_input_gate.u_icg``
     - ``load`` (a watched bin in the stream)
     - ``data_1``, ``index_1``, ``phase_1`` (46 flops)
     - 0.73%
     - 0.11
   * - derotator stages 2 to 6
     - ``u_lockin.u_derotator.u_stage_K_gate.u_icg`` (K = 2 to 6)
     - ``load`` delayed by K-1 cycles, or core reset
     - the pipeline registers of stage K (39, 94, 256, 70 and 34 flops)
     - 1.45% each
     - 1.28 for the five
   * - fitter data path
     - ``u_fitter.u_datapath_gate.u_icg``
     - ``busy``, ``accept`` (start while idle), core reset, or the eight cycles after the last of them
     - every fitter flop except ``busy``, ``phase``, ``step``, ``count``, ``fit_start``, ``fit_done`` and the capture registers behind ``u_fitter.u_capture_gate`` (1,097 flops)
     - 0.71%
     - 2.88
   * - output data
     - ``u_output.u_data_gate.u_icg``
     - core reset, ``keep`` (a kept sample) or ``out_valid`` (the cycle after the last kept sample)
     - ``out_data`` (32 flops); ``out_valid`` stays on the ungated clock
     - 72.5%
     - 0.02

The gates of 1.1 stay as they are: the two source ICGs of ``u_clock_mux`` (``u_gate_a``, ``u_gate_b``), ``u_regs.u_holding_gate``, ``u_result_gate``, ``u_received_gate``, ``u_active_gate`` and ``u_fitter.u_capture_gate``.

With the 22 new gates and their SRAM clock buffers (about 0.03 mW), the workload is expected to draw 86.2 mW. The workload never starts a fit and keeps every lock-in channel on bin 0, so the fitter's saving holds for this workload only. On a workload that runs fits the fitter's gate is open for about 22,100 cycles a fit, and without its 2.88 mW the estimate is 89.1 mW.

The duty of each enable is taken from the sign-off's activity file of the workload. Where the enable is not a net of 1.1 it is built from the flops that make it. For example, ``add_match[N]`` is the output of ``u_lockin.match_delay[5][N]``, and ``load`` delayed by K-1 cycles is the output of ``match_delay[K-2]``.

Test mode. Every new gate has its test enable on ``scan_en``, so in shift each ICG passes scan_clk to its flops and the scan chains shift through the gated groups as through the rest. Only the two source ICGs of the mux keep their test enable tied to 0.

Reset. The flops are reset synchronously, so a flop behind a closed gate does not see its reset. Every gated group with a reset value (the fitter data path and the output data) therefore has the synchronized core reset in its enable, and the derotator stages 2 to 6 have it as well. The snapshot has the clear that follows a core reset instead. A group whose flops have no reset value in 1.1 needs no reset term (design review, case 17).

Fitter. ``busy``, the start and ``fit_done`` stay on the ungated clock. The data path's enable is ``busy``, ``accept`` or the core reset, so the edge that accepts a start reaches the flops that load on it, and ``fit_done`` returns to 0 on the edge after it rises (design review, case 18). The data path still moves for a few cycles after a fit or a reset ends: the window pass's tags shift for four more cycles, and after a reset in mid-fit the multiplier's feedback from ``product_0`` to ``a_1`` settles in six. A 4-bit tail counter keeps the gate open for eight cycles after the last active one. With a tail of five, ``product_1`` differed from 1.1 after a reset (tb/release/run.sh, next paragraph).

Equivalence with 1.1. tb/release/run.sh runs the gated fitter and lock-in beside release 1.1's modules (taken from commit 1ebae1b) on the same random inputs under Icarus and compares every signal that the two have in common at every time step. Both pass (476 signals over 120,000 cycles and seven fits; 615 signals over 100,000 cycles and 219 period ends), and a derotator stage opened one cycle early fails in cycle 903 (``--fault``). The locked bench checks the ports of the whole design.

Derotator. The input register and each stage behind it have a gate of their own, and stage K opens on ``load`` delayed by K-1 cycles, so a watched bin moves down the pipeline in step with its match tag (``match_delay``), which stays on the ungated clock. Each integrator is enabled by its own channel's match at the derotator's output (design review, case 19).

Output. ``out_valid`` stays on the ungated clock, and the gate of ``out_data`` is also open on the cycle after the last kept sample and in reset, so that ``out_data`` returns to zero in the gap between blocks as in 1.1 (design review, case 20).

Clock tree. Each ICG is a sink of the tree above it, and the flops behind it are balanced with the ungated flops, within the skew and insertion budgets (see Budgets). An ICGx1 cannot drive an SRAM clock pin of about 25 fF at the tree's slew, so each SRAM gate drives its pin through a BUFx12f of the tree's kind and takes its clock at the macro's feed point (the net two levels above the nearest leaf buffer) or above it (design review, case 21).

Timing. Each ICG's ENA and SE have setup and hold checks against its CLK pin, from the arcs of the kit's ICG. They are timed in every mode, setup at SS and hold at FF, like any flop input. No case analysis holds an enable or a test enable of the new gates.

The FFT and inverse FFT delay lines stay ungated, although their eight clock pins draw 23.7 mW. They are read and written in every cycle while blocks flow, and their read and write enables were 1 throughout the workload of 1.1, so a gate would be open whenever data moves and would save nothing on the workload.

Size
----

Placed cells are counted as the sign-off command's ``placed_cells`` counts them, which is the standard cells in the rows without macros, taps, end caps and fill. The specification plans about 52,000 cells as placed. That figure was built from an estimate of about 47,600 cells from synthesis and about 5,000 from layout (a clock tree of about 500 cells, about 1,800 hold buffers at the SRAM inputs, and setup repair).

The frozen RTL is far larger. Its synthesis gives 78,456 cells, which are 78,449 standard cells and the seven macros, and the first full pass places 86,986 cells (``make final`` in the record *First full pass: tree, routing, GDS and the whole sign-off*, section Stages). That is 1.65 times the synthesis estimate, and 34,986 cells (67%) over the specification's 52,000. The 52,000 is an estimate, and the design exceeds it because the units are larger than they were estimated, not because anything was added to them. The excess lies in the arithmetic units and their flops (the transforms' twiddle multipliers, the lock-in's derotator and held integrals, the fitter) and, in layout, in 5,890 hold buffers. Nothing was padded, and no function, word width or pipeline register of this plan was cut to come closer to the estimate. The locked limit of 104,000 cells holds, and sign-off's size check counts 73,877 cells with buffers and tie cells aside, against at most 156,000 (``signoff run`` of the first full pass).

Cells per unit
~~~~~~~~~~~~~~

The counts come from ``make units`` on the frozen RTL (see the run table), which maps each unit as one module with the settings of the flow. The units sum to 78,334 cells, 0.2% under the flat netlist, and include the macros (one in the framer and two each in the FFT, the coefficient store and the inverse FFT). The estimates gave no flop count, so the flop column has no estimate beside it.

.. list-table:: Cells per unit, frozen RTL
   :header-rows: 1

   * - unit
     - estimate
     - synthesis
     - flops and clock gates
     - ratio
   * - framer
     - 1,200
     - 944
     - 186
     - 0.79
   * - FFT
     - 13,000
     - 19,417
     - 2,416
     - 1.49
   * - bin multiply
     - 4,000
     - 6,999
     - 506
     - 1.75
   * - coefficient store
     - 500
     - 404
     - 6
     - 0.81
   * - lock-in
     - 6,000
     - 14,342
     - 2,069
     - 2.39
   * - fitter
     - 4,500
     - 11,602
     - 1,836
     - 2.58
   * - inverse FFT
     - 15,000
     - 21,228
     - 2,685
     - 1.42
   * - output
     - 300
     - 175
     - 41
     - 0.58
   * - registers
     - 3,000
     - 3,072
     - 1,234
     - 1.02
   * - clocks and resets
     - 100
     - 151
     - 38
     - 1.51
   * - total
     - 47,600
     - 78,334
     - 11,017
     - 1.65

The reasons below rest on the RTL and on a second count in which every module under the units was also kept whole. That count shares no logic across module boundaries and totals 86,571 cells, so its figures show how a unit divides, not what it costs in the flat netlist.

- FFT and inverse FFT. The three twiddle multipliers of each transform are the largest part. Each is a complex multiplier of a 16- to 22-bit word by a Q1.14 twiddle, with radix-4 Booth rows, a carry-save tree, rounding and saturation, registered over three cycles. The W8 multiplier has only sums and differences to scale by 11585, but it keeps the same form. Kept whole, the multipliers take 14,806 of the FFT's 23,137 cells and 15,869 of the inverse FFT's 25,236. The butterflies with their registered results and selects take about 5,000 and 5,800, the delay lines in flops 1,936 and 2,224, and the twiddle tables, which are logic, 671 and 634. The inverse FFT is the larger because its words grow to 24 bits.
- Bin multiply. The four 16x16 products are summed as partial-product rows in a carry-save tree over two stages, which keeps aside the carry of the 14 rounded-off bits, and the last stage adds and saturates. 1,610 of its cells are XOR and XNOR gates.
- Lock-in. The derotator is a complex multiply of the bin by a twiddle from a quarter cosine table, 6,954 cells kept whole. The eight channels' I and Q integrators (640 flops) and their snapshot for the host and the fitter (640 flops) hold 40-bit integrals, and the shared adder pair takes its base from the integrators through an eight-way select of 80 bits.
- Fitter. At the start of a fit it takes its own copy of all 640 integral bits (the 716 flops behind its capture gate). Kept whole, its two-lane 17x16 multiplier takes 3,462 cells, the CORDIC with its shifters on 24-bit x and y 1,418, the restoring divider 454 and the atan, reciprocal and window tables 443. The rest (6,288) is the per-channel gains and phase corrections, the interpolation, the two 36-bit window sums and the sequencer.
- Registers. The register block is on its estimate. Its 1,234 flops include a 640-bit copy of the lock-in results on reg_clk, so the integrals are held four times in all: in the integrators, the lock-in's snapshot, this copy and the fitter's capture (2,560 flops).
- Framer, coefficient store, output, clocks and resets. These are at or under their estimates, apart from 51 cells more in the clock mux and reset synchronizers.

Across the design, the 11,017 flops and clock gates are 14% of the cells, and scan replaces 10,990 of them one for one with SDFH flops, which costs area but no cells. XOR and XNOR gates (14,769) and majority gates (3,468) are 23% of the flat netlist, the adders and compressors of the data path. The mapping settings explain little of the excess. With Booth recoding and the Kogge-Stone carry chains turned off, the units sum to 76,480 cells, 2.4% fewer, and without ABC's 700 ps delay target they sum to 78,334, the same count with a different area (each a ``make units`` run with a copy of flow/synth.tcl changed in that one line). The pipelining for timing added no cells either: synthesis went from 79,168 to 78,456 cells with it (the record *Fast-mode setup: arithmetic pipelining and the ABC delay target*, section Figures).

From synthesis to placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout added 8,537 cells net where the plan expected about 5,000. The figures compare the synthesized netlist with the final netlist of the first full pass (build/flow/1_synth.v and 6_final.v), instance by instance.

.. list-table:: Cells from synthesis to placement, first full pass
   :header-rows: 1

   * - item
     - cells
   * - standard cells from synthesis
     - 78,449
   * - synthesis buffers removed before placement
     - -4,495
   * - buffers of placement and its electrical and setup repair (the scan_en tree among them)
     - +4,408
   * - buffers at the ports
     - +174
   * - clock tree buffers, SLVT
     - +1,498
   * - dummy loads that the tree builder adds for balance
     - +1,062
   * - hold buffers
     - +5,890
   * - placed cells
     - 86,986

The logic cells other than buffers and inverters keep their number (66,033) through layout, since repair only resizes them and swaps their threshold voltage (4,597 placed cells are SLVT, 5.3%). Hold buffers are the largest item, more than three times the plan's 1,800. Of the 5,890, 4,385 drive only scan inputs, directly or through other buffers and inverters, because the chains are stitched flop to flop by location and each SI pin keeps its hold check at FF. Another 489 drive only SRAM inputs, and the rest sit on D pins and logic (a trace of the final netlist through buffers and inverters). The clock tree is 2,560 cells with its dummy loads against the plan's 500. Taps and end caps (3,088) are not counted.

The first full pass still had the two tie cells of synthesis. The clock tree stage now clones them to their loads, and the clean ``make signoff`` of commit c0eeaef, which has that change, placed 87,378 cells with 402 tie cells (its sign-off figures).

We did not measure the placed count per unit, nor which share of each estimate was meant for flops.

Floorplan
---------

The core is 170.10 x 131.76 um (1.29:1) at the 54% starting utilization of the synthesized cells and macros, and the die with its 2.16 um margin is 174.42 x 136.08 um (23,735 um2). These are the figures of the frozen RTL (see RTL freeze below). Data flows west to east. The macros stand in one row flush with the north edge of the core, in data-flow order: the input buffer in the north-west corner, the FFT's 64x64 and 32x46 over the FFT's first stages, the two coefficient banks in the middle as a mirrored pair, then the inverse FFT's 32x46 and 64x64 over its last stages. Their pins are all on one vertical edge on M4, so each macro is turned (R0 or MY) to face the logic that uses it, with a 6 um channel on the pin side for routing and hold buffers and 2 um elsewhere. The framer and FFT fill the west third, the multiply, lock-in and fitter the middle third, and the inverse FFT and output the east third. The register block sits in the middle of the south edge, between the lock-in and fitter and the register port pins. The clock pins are in the middle of the south edge, and the mux is placed next to them. The 16 scan chains (14 on the core tree, 2 on the register tree) are stitched by placement and end on no synchronizer's first stage.

The grid uses M1 rails, M5 and M6 straps and M7 straps as the block's supply pins, with no routing above M7. M5 straps at a 1.8 um pitch cross the macros to reach their M4 supply pins, so that even the 6.08 um register files get four pairs (runs/ir_drop.rst). IR drop is judged at 2 mW a macro, with the feeds where the chip's M8 straps cross our M7.

The macro row is 70.7 um of macros (8.36 + 8.36 + 6.08 + 16.72 + 16.72 + 6.08 + 8.36) and 56 um of channels, 127 um in all, which fits the 170 um width. The row is 33.6 um deep at the input buffer, which leaves a standard-cell region of 170 x 98 um under it and channels between the macros.

Budgets
-------

- Clock insertion at SS is at most 350 ps from the clk_a and clk_b pins to every flop and macro. The root (pin wire, ICG, NAND2 and NAND3 in SLVT) gets 70 ps and the tree 255 ps, which leaves 25 ps. An LVT root alone is about 73 ps before wire and an LVT tree at this size about 300 ps, so the root cells and the clock buffers are SLVT (about 1% of cells). The tree is built with clock wires estimated on M5, and the SRAM clock pins hang on the flop tree rather than a macro tree of their own. The two ICG paths are placed side by side so that clk_a and clk_b differ by less than 25 ps. Skew is 80 ps at most, and the registers on the ``in_*`` and ``out_*`` paths stay within 30 ps of the mean arrival, as the sign-off port check wants on ASAP7.
- Setup at 833 ps with 25 ps uncertainty and 5% OCV for the 1,200 MHz grade, which the whole flow closes, and at 909 ps with 27.3 ps for the 1,100 MHz grade on the same layout. The 16x16 multipliers take two pipeline stages plus the final adder.
- SLVT is at most 25% of cells. The flops and the logic are synthesized LVT and RVT first, with LVT named first so the flops are LVT, and the repair may use SLVT. We aim at 20% so the last repairs have room.
- Hold in shift at FF shares the functional tree, so the chains are stitched by location to keep each scan path short.

Levels and sign-off
-------------------

There is one design, signed off as two levels of one layout: ``citron_bic``, the 1,100 MHz grade, configured by signoff/citron_bic.toml with the locked signoff/citron_bic.limits.toml, and ``citron_bic_1200``, the 1,200 MHz grade, configured by signoff/citron_bic_1200.toml with its locked limits (section Speed grade). We keep it flat because the tightest budgets are the clock's: one mux at the root reaching every flop and seven macros in 350 ps, and two sources within 25 ps. A partition would add abstract latency errors to those. Since the design is flat, there is no hierarchy to time across and no flat-timing script. The project's own scripts measure what the sign-off command doesn't: utilization and outline, insertion delay, the clk_a to clk_b balance and skew, the SLVT share, clock slew if the SDC limits it, the clock switch simulation, the scan shift simulation through every chain, the four-state reset simulation, and the floorplan and scan targets in CI.

M4 pads of the grid stacks
--------------------------

Each M1 to M5 stack of the grid has an M4 pad of 104 x 24 nm (VIA34_1_2_58_52 and VIA45_1_2_58_58, two cuts each), centred on the M1 rail and so between two M4 tracks. Where a routed M4 wire ends on the next track within 40 nm of the pad's end, the kit's DRC deck counts two tips closer than it allows (M4.S.3, and M4.S.4 where the tips form a notch). The technology LEF has no such rule, so the router never sees it. On the layout of release 1.0 this hit 26 of the 14,038 stacks, with 42 M4.S.3 and 14 M4.S.4 markers.

The final stage therefore shortens those pads after fill. flow/finish.tcl writes the filled database and DEF, and the GDS is streamed from them. flow/grid_pads_find.py reads M4 and V4 of that GDS, since its M4 holds the router's patches as well as its paths, and lists every stack pad that a routed tip on the next track approaches closer than 40 nm. flow/grid_pads_apply.py gives each listed stack one V3 and one V4 cut, the pair away from the tip, under an M4 pad of at least 84 nm (the LEF's minimum area of M4 with one 24 nm cut), so that the pad ends 40 nm or more from the tip. It takes the shapes of the new vias from the grid's own vias in the database. flow/final.tcl checks both supply grids again and writes the final database, DEF and netlist, from which the final GDS is streamed. No cell and no signal wire changes in this step. Where tips face both ends of the pad, so that no one-cut pad clears them, the stack keeps both cuts and its pad grows towards the facing tip until it runs 44 nm beside that wire (the deck's parallel run), by 200 nm at most; the first release run of 1.2 met three such stacks. A stack for which neither pad exists stops the flow, and the search then writes no table.

Release 1.1 made the same change as a metal-only ECO on the 1.0 database, a sign-off level of its own. A routing blockage at the grid stage (each stack's pad plus 40 nm along the two neighbouring tracks) would keep the router's tips away instead, but it takes M4 capacity at every stack and has not been tried.

RTL freeze
----------

The RTL is frozen at commit c81eddc, whose synthesis gives 78,456 cells (12,101 um2 with the macros). The core and die above follow from it at the 54% starting utilization, and stay fixed since (flow/setup.tcl), so the clock gating of release 1.2, whose synthesis is 2% smaller, starts at 52.9% of the same outline. From here on the RTL changes only for a reason from a report, a review or a failing test, and the commit that makes the change names it. Release 1.2 changes it for clock gating (commit 89500c1, section Clock gating). Release 1.3 changes one line of the framer for a failing test: the flush at a slot's start also needs the slot to be live, since an empty slot right after a run's first block flushed that block out of the transforms (commit 3f7f269). Release 2.0 changes the arithmetic units for the 1,200 MHz grade (section Speed grade), each commit naming the class of paths and the path that asked for it. After it, the framer, the tags, the output stage, the lock-in and the register block change for three faults seen at the ports: blocks around an underrun, a core reset during a snapshot, and commands that restarted the integration period (commit 42544ca).

Speed grade
-----------

Release 2.0 adds a 1,200 MHz grade from the same die: clk_a at 833 ps (1.2 GHz, 4/3 of a 900 MS/s band) with 25.0 ps of setup uncertainty in modes fast, slow and shift, clk_b, reg_clk and scan_clk as before. One RTL, one placement, one clock tree and one route serve both grades, and the grade is one parameter of constraints/common.tcl (``grade``, set by each mode's SDC) that sets the clk_a period, its uncertainty and the core period, so the port budgets, the crossings' bounds of one core period and the reset bound follow it. The flow closes at 833 ps from synthesis to the ECO (``flow_grade`` in flow/setup.tcl). Every 909 ps check is looser than its 833 ps form and hold does not depend on the period, so the 1,100 MHz grade is a second sign-off of the same database.

Release 1.3's layout timed at 833 ps misses by 60.7 ps on 780 endpoints, all in mode fast and all in the arithmetic (runs/speed_grade.rst). Registers cost power at 1,100 MHz as well, where 1.3 leaves 3.06 mW under the 90.0 mW goal (about 800 flops at 3.8 uW each with their share of the tree), so the fixes that add no register and no cycle come first.

.. list-table:: Fixes of release 2.0 by class of path
   :header-rows: 1

   * - class (1.3 at 833 ps)
     - cause
     - fix
     - latency
     - flops
   * - twiddle multipliers, Booth digit selects (-60.7 ps)
     - a digit flop drives 34 select gates through three buffers (95 ps)
     - a copy of each digit register for each of its two row sets
     - none
     - +192
   * - twiddle multipliers, tree (-59.9 ps)
     - six levels of full adders for 17 rows, eleven XOR levels deep
     - 4:2 compressors (bic_cmul_csa); the sign-extension constant and the rounding half go into free bits of the first and last rows, and the two owed ones of the top digits skip the tree into the two adds, so 16 rows take three levels, nine XOR levels
     - none
     - +24
   * - twiddle multipliers, final and rounding adds (-45.7 and -37.6 ps)
     - ABC folded the Kogge-Stone carries into ripple chains of MAJ and OR3 cells
     - bic_prefix_add, a Kogge-Stone adder whose merged group generates are kept through ABC (a kept copy of every passed-on bit had cost 4,365 buffers)
     - none
     - none
   * - W8 multipliers, scale select
     - one ``odd`` flop a half on 73 loads
     - a copy for each group of rows it steers
     - none
     - +8
   * - bin multiply, derotator, fitter multiplier (-47.9, -49.7, -52.7 ps)
     - five or six levels of full adders in the first stage
     - the same 4:2 tree: 33 rows to the five registered ones in three levels, 17 rows to two in four
     - none
     - none
   * - lock-in integrators (-151.3 ps at the first 2.0 global placement)
     - ABC folded the 40-bit integrator adds into ripple chains of OR3 and OA211 cells
     - bic_prefix_add for both sums
     - none
     - none
   * - every class
     - ABC's target of 700 ps came from 909 ps
     - ABC's target is the core period less 209 ps, 624 ps
     - none
     - none

Synthesis merges a few of the copies whose inputs are constant in a given multiplier, so the flops grow by 160 (11,167 against 1.3's 11,007), and the cells by 4,618 (80,239 against 75,621), most of them the prefix adders. At 3.8 uW a flop the added flops cost about 0.6 mW at 1,100 MHz, and the logic's share is measured by the sign-off's power check on the routed layout (runs/power.rst), since the check extracts the routing and cannot run on a placement. No register was added to a transform or the bin multiply, so the latency table above holds unchanged for 2.0 and the bench measures 336 cycles at both periods. A fourth multiplier register, or one at a butterfly or the bin multiply, stays the next step for any class that the placed analysis at 833 ps still shows failing.
