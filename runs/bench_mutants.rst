Bench and mutation check on the whole RTL
=========================================

Bench
-----

Run: ``signoff run signoff/citron_bic.toml --only design,bench`` on the first whole RTL (commit b68eac0 plus the working tree). Four of the eight runs failed::

    fail run/test=phases: BENCH FAIL 7419015 ps phases: block 2 comes after the last expected block of the run
    fail run/test=lockin: BENCH FAIL 8466183 ps lockin: out_valid low for only 30 cycles between blocks
    fail run/test=phases: BENCH FAIL 7988119 ps phases: restart after slow input: 0x006 reads 0x00000000, expected 0x00000030

Diagnosis. A scratch bench of the framer, the transforms and the output stage showed that the framer stopped cleanly after the underrun, but ``bic_output`` latched the valid tag at a slot's first position and never cleared it without a new first, so it went on giving blocks every 128 cycles with nothing behind them. Separately, RESTART_SAMPLE only travelled with a lock-in snapshot, which needs a period end, so after a restart with no blocks the host never saw it.

Fix. The output stage follows the slot's valid tag (and a flush drops the rest of the block). A framer restart now sends a snapshot of its own. After a register reset the first snapshot toggle seen only sets the acknowledge. The interface specification says both. After the fix all eight runs pass (commit e0bcb5d), with ``FIGURE cycles_per_block 128`` and ``FIGURE latency_cycles 336``.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - runs passing
     - 4 of 8
     - 8 of 8
   * - latency_cycles
     - 336
     - 336

Mutation check
--------------

Run: ``signoff run signoff/citron_bic.toml --only mutants``::

    error run: with no mutant on, run test=lockin of citron_bic_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL 2492119 ps lockin: pilots on bins: channel 1 (bin 76, L 2) reads 2000 -1440, expected 5364 3236

Diagnosis. Every channel read back channel 0's integrals. The lock-in's integrators were clocked through clock gates, and were changed to plain enables, with no change to the failure. The lock-in alone, read by the same Yosys script and written back, passes its unit bench under Icarus. With ``bic_regs`` kept as written (``[[mutants.keep]]``), the unmutated bench passes, so the difference lies in the register block, whose snapshot and configuration copies are captured on gated clocks. Not verified: which capture races, since the flattened netlist loses the register names.

Result with the register block kept: 25 of 30 mutants caught over all modules (83%, 85% needed), and the control-logic part passed. The survivors are listed in build/signoff/NAME/mutants/mutants.csv of the run and in signoff/pending; they need better tests, and the register block's captures need plain enables so that it can be mutated too.

The register block read
-----------------------

The cause of the failure above was not the gated captures. With all four captures of ``bic_regs`` turned into plain
enables in a scratch copy, the unmutated lockin run still failed in the same way. Every channel read the integral of
bin 0, because the CHANNEL_BIN writes, ``control_bins[7 * reg_addr[2:0] +: 7] <= reg_wdata[6:0]``, were lost in the
check's Yosys reading, while the RTL passed in the bench. The writes and the read-back now select the channel
explicitly, the captures keep their clock gates, and the ``[[mutants.keep]]`` entry is gone (commit af10ec2). The
unmutated bench then passed, and the check caught 26 of 30 mutants over all modules and 19 of 20 in control logic.

Mutation check with the register block read
-------------------------------------------

Run: ``signoff run signoff/citron_bic.toml --only mutants -j 3`` on commit 2f8296a plus the working tree, with the
spans run and the new parts of the phases and switch runs.

.. list-table::
   :header-rows: 1

   * - draw
     - before (commit 2f8296a, eight runs)
     - after
     - needed
   * - all modules
     - 26 of 30
     - 29 of 30 (96.7%)
     - 26
   * - control logic
     - 19 of 20
     - 19 of 20 (95%)
     - 14

The phase-queue mutant, the lowest bit of the fitter's multiplier and the base of the framer's overrun check are now
caught, by the spans run (lock-in results on bins that are not multiples of 4, and noise through fits with odd
reciprocals) and by the bursts after pauses in the phases run. Two mutants survive. With fit_start held at 0 the idle
bank's valid flag falls at the fitter's first write instead of at its start, which the interface specification does
not tell apart. The core-reset value of the core's FIT_ENABLE copy is equivalent, since no sample is taken before the
first copy is applied. The testbench plan gives the reasoning for both.

Mutation check with the clock gating
------------------------------------

Run: ``signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage -j 4`` on commit 19b1c0a, the gated RTL of release 1.2 with the gating bench as an extra bench (the record *Clock gating tests of release 1.2*). The check caught 29 of 30 mutants over all modules and 19 of 20 in control logic, one of each draw proved equivalent and replaced. The two survivors are the two above. ``fit_start`` held at 0 (here drawn as ``accept`` stuck at 0 in ``~reset & accept``) moves the fall of the idle bank's valid flag from the fit's start to its first write, which the interface specification does not tell apart, and the core-reset value of the core's FIT_ENABLE copy is equivalent at the ports. The gating changed neither: ``fit_start`` and the core's configuration copy stay on the ungated clock.

A second draw (``--seed 2``) on the same commit caught 27 of 30 and 17 of 20. The gating bench's fits_back_to_back caught two of them that the main bench misses, among them the idle bank's valid flag set instead of cleared by a write, for which that run now writes one host word into the idle bank. The record *Clock gating tests of release 1.2* lists the six survivors of that draw, which have no test yet.
