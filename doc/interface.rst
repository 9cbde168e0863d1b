Citron-BIC interface
====================

Citron-BIC has a sample input on the west edge, an equalized output on the east edge and a register port, clocks, resets and scan pins on the south edge. The data ports run on the core clock, which is clk_a or clk_b as the register file selects. The register port runs on reg_clk and never waits on the core clock. The design plan (doc/plan.rst) gives the arithmetic that the numbers below refer to.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``in_data``
     - 28
     - in
     - core
     - sample, I in 27:14 and Q in 13:0, two's complement
   * - ``in_valid``
     - 1
     - in
     - core
     - ``in_data`` holds a sample in this cycle
   * - ``out_data``
     - 32
     - out
     - core
     - equalized sample, I in 31:16 and Q in 15:0
   * - ``out_valid``
     - 1
     - out
     - core
     - ``out_data`` holds a sample in this cycle
   * - ``reg_req``
     - 1
     - in
     - reg_clk
     - request, held until ``reg_ack``
   * - ``reg_we``
     - 1
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 10
     - in
     - reg_clk
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - reg_clk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - reg_clk
     - one-cycle acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``clk_a``
     - 1
     - in
     -
     - 1.1 GHz from PLL A (909 ps), or 1.2 GHz (833 ps) in the 1,200 MHz grade
   * - ``clk_b``
     - 1
     - in
     -
     - 880 MHz from PLL B (1136 ps), asynchronous to clk_a
   * - ``reg_clk``
     - 1
     - in
     -
     - 125 MHz register clock, asynchronous
   * - ``scan_clk``
     - 1
     - in
     -
     - 100 MHz tester clock, used in shift only
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - register domain reset, active low
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode: scan_clk drives both trees, reset synchronizers bypassed
   * - ``scan_in``
     - 16
     - in
     - scan_clk
     - chain inputs (14 core chains in 13:0, 2 register chains in 15:14)
   * - ``scan_out``
     - 16
     - out
     - scan_clk
     - chain outputs, in the same order

In functional use ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is don't-care. ``scan_out`` is 0 until the flow stitches the chains.

Sample ports
------------

A sample is accepted in each core cycle in which ``in_valid`` is high and the core is ready (STATUS.READY). The downconverter sends three samples in four cycles on average, in any pattern that keeps the input buffer from running dry or full (see the framer in the plan). ``out_valid`` is high for 96 consecutive cycles a block, in which ``out_data`` carries outputs 16 to 111 of the block, and low for the 32 cycles between. In steady state a block leaves every 128 cycles.

Output position p of block b is input sample 96b - 32 + p of the run, counted from the first sample accepted after the run started, so the first block of a run starts with 16 outputs for samples -16 to -1, which see only the zero overlap and the negative taps of the response. A run starts at a core reset, at the end of a clock switch and after an underrun or overrun. Blocks that are still in the pipeline when a new run's first block starts are dropped and give no output, and so are the block in which an underrun or overrun happened and the block before it. A block that has begun to leave always leaves whole, with all 96 outputs.

Every pilot tone must have phase zero at sample 0 of a run that starts with a core reset or a clock switch (pilot k is A e\ :sup:`j2 pi k s/128` at sample s). After an underrun or overrun the block keeps counting samples, so the pilots need not restart.

``in_valid`` must be low from before a core reset or a clock switch until STATUS.READY is 1 again. The four bands of the digitizer must then start on the same sample, which the downconverter ensures by waiting until every instance reports ready before it raises ``in_valid`` in all four together. The first valid sample after that is sample 0.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack``. ``reg_ack`` is high for exactly one reg_clk cycle, the cycle after the request is sampled, and carries ``reg_rdata`` for a read. In the cycle after ``reg_ack`` the host drops ``reg_req`` or presents its next request, so a transfer takes at least two cycles and a new one can start in the third. A write takes effect in the register file in the cycle of its acknowledge. Addresses that are not in the map read as 0 and ignore writes. Bits outside a register's fields read as 0 and ignore writes.

.. list-table:: Register map (word addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - R
     - 0x0B1C0128
     - identification
   * - 0x001
     - CONTROL
     - RW
     - 0
     - 0: CLOCK_SELECT (0 clk_a, 1 clk_b), 1: FIT_ENABLE
   * - 0x002
     - COMMAND
     - W
     - 0
     - 0: SWAP, 1: CLEAR_STATUS; each bit written as 1 issues the command, reads 0
   * - 0x003
     - STATUS
     - R
     - see below
     - see below
   * - 0x004
     - INTEGRATION
     - RW
     - 0
     - 3:0 L, an integration period is 2\ :sup:`L` blocks
   * - 0x005
     - PILOT_LEVEL
     - RW
     - 0
     - 15:0 the magnitude that a perfect channel gives the fitter's CORDIC
   * - 0x006
     - RESTART_SAMPLE
     - R
     - 0
     - 15:0 low bits of the sample number of the first sample of the new run after an underrun or overrun; samples accepted before the broken block's slot ends are counted and dropped. After a core reset it reads 0 from the next snapshot on.
   * - 0x008
     - COEF_INDEX
     - RW
     - 0
     - 6:0 bin that the next COEF_DATA write goes to
   * - 0x009
     - COEF_DATA
     - W
     -
     - 31:16 I, 15:0 Q of a coefficient in Q2.14; COEF_INDEX then counts up by 1 (mod 128); reads 0
   * - 0x010 to 0x017
     - CHANNEL_BIN0 to 7
     - RW
     - 0
     - 6:0 bin index of lock-in channel 0 to 7
   * - 0x020 + 4c
     - RESULT_I_LOW c
     - R
     - 0
     - bits 31:0 of channel c's I integral
   * - 0x021 + 4c
     - RESULT_I_HIGH c
     - R
     - 0
     - bits 39:32 of the I integral, sign-extended to 32 bits
   * - 0x022 + 4c
     - RESULT_Q_LOW c
     - R
     - 0
     - bits 31:0 of the Q integral
   * - 0x023 + 4c
     - RESULT_Q_HIGH c
     - R
     - 0
     - bits 39:32 of the Q integral, sign-extended

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - UNDERRUN
     - sticky, the framer read a sample before it was written
   * - 1
     - OVERRUN
     - sticky, a sample would have overwritten one still to be read
   * - 2
     - SWAP_REJECTED
     - sticky, a SWAP command came while the fitter was enabled or busy
   * - 3
     - COEF_DROPPED
     - sticky, a COEF_DATA write came while the previous one was still pending, or while the fitter was enabled or busy
   * - 4
     - BANK0_VALID
     - bank 0 holds a whole set of coefficients
   * - 5
     - BANK1_VALID
     - bank 1 holds a whole set of coefficients
   * - 6
     - ACTIVE_BANK
     - the bank that the multiply reads
   * - 7
     - FIT_BUSY
     - a fit is in progress
   * - 8
     - READY
     - the core is out of reset, runs on the selected clock and holds its configuration copy
   * - 9
     - CLOCK_ACTIVE
     - the source that drives the core (0 clk_a, 1 clk_b), valid while SWITCHING is 0
   * - 10
     - SWITCHING
     - a clock switch is in progress
   * - 11
     - CONFIG_PENDING
     - a transfer over the configuration handshake (configuration, command or coefficient write) is in progress or waiting
   * - 12
     - COEF_PENDING
     - a COEF_DATA write has not yet reached the core
   * - 31:16
     - SNAPSHOT_COUNT
     - counts snapshots of the lock-in results received since the register reset, wrapping

Status bits 0 to 10 cross from the core through synchronizers, so they lag the core by about three reg_clk cycles. The sticky bits 0 to 2 are set in the core and cleared there by CLEAR_STATUS. COEF_DROPPED lives on the register side and CLEAR_STATUS clears it at once.

Configuration
-------------

CONTROL.FIT_ENABLE, INTEGRATION, PILOT_LEVEL and CHANNEL_BIN0 to 7 form the configuration. A write to any of them marks the configuration changed. When no transfer is in progress the register side copies the whole configuration into a holding register, holds it stable and sends it to the core with a toggle handshake. The core takes the copy within about three core cycles and applies it at the next block boundary, where the lock-in also starts a new integration period. Commands (SWAP, CLEAR_STATUS) and coefficient writes travel with the same handshake and act when the core takes them. A transfer that carries no changed configuration leaves the integration period running. A transfer takes about 4 reg_clk cycles and 6 core cycles.

A write to CONTROL.CLOCK_SELECT goes to the clock mux directly (see Clock switch), not through the handshake.

Lock-in results
---------------

At the end of each integration period the core copies all eight channels' integrals into a snapshot register and sends it to the register side, which updates all RESULT registers and SNAPSHOT_COUNT in the same reg_clk cycle. A framer restart after an underrun or overrun also sends a snapshot, with the new RESTART_SAMPLE and the results of the last period, so that the host sees the restart while no period ends. A core reset while a snapshot is on its way lets that snapshot arrive whole, or drops it uncounted. A snapshot that ends while the previous one is still on its way is dropped, so at the shortest periods (L = 0 or 1, with a block of 116 ns) every other snapshot can be lost. The results are integrals over 2\ :sup:`L` blocks of the derotated bin (17-bit components), so the mean over a block is the result shifted right by L.

Coefficients
------------

The fitter writes the idle bank when FIT_ENABLE is 1. With FIT_ENABLE 0 the host can load the idle bank itself: it writes COEF_INDEX once, then COEF_DATA for each bin, waiting after each for STATUS.COEF_PENDING to read 0 (about 5 reg_clk cycles), then issues SWAP. Before it writes COEF_DATA again, the host waits until STATUS.ACTIVE_BANK has changed, because a coefficient write into a bank whose swap is still waiting withdraws that swap, so that a half-written bank is never made active. A host-written word fills both halves of the bank word with the same value. SWAP marks the idle bank valid and makes it active at the next block boundary. With no slot grid running, from a reset, switch or restart until a run's first block, it takes effect at the first block of the next run. Every write into the idle bank clears its valid flag until the next SWAP or the end of the fit. Until a valid bank is active the multiply uses unity (16384, 0), so the output is twice the input.

A fit clears the idle bank's valid flag in the cycle after it starts, since its writes leave that bank without a whole set until the fit ends, and marks the bank valid again when it ends. STATUS shows the flag low by the first or second read that shows FIT_BUSY high, as the two bits cross separately. One case differs: if the idle bank still waits for its swap when the fit starts, the start clears nothing, and the fit's first write clears the flag of the bank that it writes, which withdraws that swap if it has not yet been made.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_core_n`` alone
     - 20 ns
     - framer, transforms, multiply, lock-in, fitter (a fit in progress stops), both bank valid flags, the active-bank select (bank 0), the core's configuration copy and its sticky status bits
     - the clock source, the register file and the register port, which keeps working; bank contents
   * - ``rst_reg_n`` alone
     - 32 ns
     - every register to its reset value, and COEF_DROPPED, SNAPSHOT_COUNT, RESTART_SAMPLE and the RESULT registers to 0; CLOCK_SELECT keeps its value; ``reg_ack`` stays low during it
     - the clock source and the core, which keeps running; after the release the core receives the reset configuration (FIT_ENABLE 0, L = 0, PILOT_LEVEL 0, all bins 0) at its next block boundary
   * - both together
     - 40 ns, with clk_a, clk_b and reg_clk running
     - everything above, and the clock select and the mux, which settles on clk_a
     -

If the two resets overlap at all, both stay asserted together for at least 40 ns, with clk_a, clk_b and reg_clk running. A reset is asserted asynchronously and released on its own domain's clock. The minimum lengths cover the synchronizers and one clock edge through every pipeline register at the slowest source (clk_b), and, with both resets, the mux's own synchronizers. No port accepts a transfer while the logic behind it is in reset: during a core reset ``in_valid`` is ignored, and ``out_valid`` is low from the first core clock edge after ``rst_core_n`` falls, and during a register reset ``reg_req`` is ignored and ``reg_ack`` is low. After the core reset ends, the core asks the register side for a full configuration copy, and ``in_valid`` is ignored until the copy has arrived and STATUS.READY is 1 (a few reg_clk cycles). The register domain leaves its reset on the second rising edge of reg_clk after ``rst_reg_n`` rises. A request that is already raised then is sampled in the next cycle and acknowledged as usual, and so is one raised in that first cycle.

Clock switch
------------

Writing CLOCK_SELECT starts a switch when the value differs from the source in use. The mux stops the old source on its own low phase and starts the new one only after that, so no core clock phase is shorter than 455 ps, and the switch ends within 8 clk_b cycles of the write's acknowledge. The core holds its state through the gap in its clock, and the framer starts a new run at the end of the switch, so ``in_valid`` must be low during the switch until READY is 1 again. A write of the other value during a switch is followed in order: the switch under way completes and a second switch then starts. A core reset during a switch does not stop it, and the core reset is released only once the new source runs. Outside a switch and a reset of both domains, the source that is not selected may stop.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write while the core is taking or applying a configuration copy
     - the core applies the copy in flight; the new value goes with the next transfer, which starts when the current one ends
   * - SWAP while the fitter is enabled or busy
     - ignored, SWAP_REJECTED is set
   * - COEF_DATA while the fitter is enabled or busy, or while a previous write is pending
     - ignored, COEF_DROPPED is set
   * - fit ends while a host SWAP is pending at the same block boundary
     - cannot happen, because a host SWAP is rejected while the fitter is enabled
   * - CLOCK_SELECT written during a switch
     - switches complete in order, ending on the last value written
   * - two lock-in channels on one bin
     - both integrate the same values and report equal results
   * - read of RESULT registers while a snapshot arrives
     - each read returns one snapshot's word, but words read across the update can come from two snapshots; the host reads SNAPSHOT_COUNT before and after and reads again if it changed
   * - integration period ends during a fit
     - the snapshot goes to the host; the fitter ignores it
   * - configuration update during a fit
     - the fit goes on with the integrals, L, PILOT_LEVEL and channel bins it started with
   * - core reset during a configuration transfer
     - the transfer completes on the register side, and the core then takes a full copy
   * - register reset during a configuration transfer
     - the core may take a mixed copy, and the register side then sends the reset configuration, which the core takes at once
