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

Answers to the survivors of 1.2
-------------------------------

Runs: ``signoff run signoff/citron_bic.toml --only mutants -j 4`` and the same with ``--seed 2``, each with its own ``--out``, on commit 54e2b7f (the RTL of release 1.2). The first draw caught 29 of 30 and 19 of 20, the second 27 of 30 and 17 of 20, with the survivors of the record *Clock gating tests of release 1.2*:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - draw, number
     - mutant
     - answer
   * - 1, 0 and 2, 4
     - ``accept`` stuck at 0, and the core reset stuck at 1, in ``fit_start <= ~reset & accept``: ``fit_start`` never rises
     - gating bench run fit_clears_idle: the idle bank's valid flag must read 0 by the second STATUS read that shows a third fit busy, with both banks valid before it. The interface specification (Coefficients) now says when a fit clears the flag.
   * - 2, 1
     - bit 0 of ``a ^ b`` stuck at 1 in the derotator's imaginary carry-save tree (``component[1].first_level[1].adder[1]``): one unit of 2\ :sup:`-14` more in every imaginary sum
     - gating bench run rounding. The phases of a run from sample 0 are multiples of 32, where the twiddles are 0 and 1 and no sum lies near the rounding point. A noise period (seed 185 of tests/gating/gen_gating.py) puts the unrounded imaginary sum of bin 9 and the real sum of bin 124 exactly one unit below the rounding point in every block of a run that starts at sample 417.
   * - 2, 23
     - ``x_valid`` stuck at 1 in ``phase_push = x_first & x_valid``: an empty slot pushes a block phase
     - gating bench run pauses: the input stops at block ends for three slots and more, so the grid runs on with empty slots, and the lock-in results of bin 5, whose derotation differs from block to block, are checked after them.
   * - 2, 95
     - ``swap_waits`` stuck at 0 in ``fit_start & ~swap_waits``: a fit that starts while its predecessor's bank waits for its swap clears that bank's flag
     - not reachable from the ports in a run (below); the coefficient store's unit bench drives the case and is now part of ``make ci``.
   * - 1, 100
     - the core-reset value of the core's FIT_ENABLE copy inverted
     - equivalent at the ports (testbench plan, Mutation check), as before.
   * - 2, 97 and 102
     - the power-on reset synchronizer's first stage never reset; ``~restart`` stuck at 1 in the framer's ``take``
     - no test: the first shows only in SWITCHING in the first reg_clk cycle after a power-on reset, which the interface specification leaves open, the second only when ``in_valid`` is high during a clock switch, which it forbids (testbench plan, Mutation check, with the reasoning). Found by reasoning, not by a run.

Each new run was first seen to fail on a copy of the RTL outside the repository with the mutant written in, and to pass on the RTL, under Verilator with the bench's own build options (one run each, +verilator+seed+1):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - copy of the RTL
     - run
     - result
   * - ``fit_start <= ~reset & 1'b0``
     - fit_clears_idle
     - fails: "2 reads after the third fit started the idle bank 1 still reads valid (0x005b01b0)"; fits_back_to_back, pauses, rounding and channels_apart pass
   * - ``clear_idle = idle_write | (fit_start & 1'b0)``
     - fit_clears_idle
     - fails the same way
   * - ``phase_push = x_first & 1'b1``
     - pauses
     - fails: bin 5 reads 932 -3556, expected -2624 -4488 (2710 -3090 with the pauses of the first version of the run)
   * - one unit added at bit 0 of that adder's ``a ^ b``
     - rounding
     - fails: bin 9 reads Q 228, expected 224 (one unit in each of the four blocks of the period)
   * - ``clear_idle = idle_write | (fit_start & ~1'b0)`` (the second draw's 95)
     - python3 tb/unit/bic_coef_store_test.py
     - fails: 379 cycles apart from the model, the first at cycle 1447 (flags 101, expected 111). The top-level fit runs pass.

Why the waiting swap is not reached. A further top-level run was written for mutant 95: fits at L = 0 with the input sent one block at a time and an empty slot after each, so that a fit might end while its bank waits for the next block. Probes of the design's nets in that bench showed that the coefficient store swaps at every slot boundary, empty slots included, that a period ends 8 cycles after a boundary, and that a fit, 22,099 cycles from start to end, ends 91 cycles into a slot, so the boundary always comes first in a run; only a restart during a fit moves the grid. The run never reached the case (0 of 5 fits) and was not kept.

A fault in the framer. The first version of that run sent the first block alone and then paused, and its first output block differed from the model's (block 0 at output 16: 0xd8d1fc5b, expected 0x0000ffff). Probes showed a flush in each empty slot after the run's first block: ``first_block`` holds until the next block starts, and the flush at a slot's start did not ask for a live slot, so the transforms and the output stage dropped the first block in flight, and the lock-in's period and the phase queue restarted. Release 1.2 has this fault, and the framers of releases 1.0 and 1.1 have the same lines (read at commits 20f8bdb and 1ebae1b, not simulated). A host that pauses for a slot or more right after a run's first block loses that block's 96 outputs; steady three-in-four input is not affected, since every block then starts at the next boundary. The flush now also needs a live slot (commit 3f7f269). The pauses run sends the first block alone before its first pause, and fails on the framer of 1.2 (every block of the run differs from the model's from block 0 on, which is the first block dropped); the framer's unit bench has a case with a pause of two slots after the first block, in which its check that every flush comes with a valid ``x_first`` fails three times on the framer of 1.2 and passes on the fixed one.

Run after the changes: ``signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage -j 4`` on commit 3f7f269 (the working tree of that commit): lock, design, bench (the locked bench's nine runs and the second bench's seven) and coverage pass, lines 94.9% and branches 91.8%; the first draw catches 30 of 30 and 19 of 20 (survivor 100), the second, ``--only mutants --seed 2``, 30 of 30 and 17 of 20 (survivors 95, 97, 102). ``bash tb/unit/bic_control_units.sh`` and ``bash tb/unit/bic_gating_units.sh`` pass on the fixed framer.

Release 2.1
-----------

Release 2.1 changes the framer, the transforms' tags, the output stage, the lock-in and the register block (runs/port_faults.rst), so the draw was made again in each level's sign-off of the release run (runs/release.rst, section Release 2.1). In ``make signoff`` of both levels the benches caught 30 of 30 and 19 of 20, and the sign-off proved one more of each draw equivalent (mutant 5, a bit of the inverse FFT's last butterfly that its saturation never reads, and mutant 101, a bit of the divider's count that the fitter never reaches). The locked bench alone caught 29 of 30 and 18 of 20. Mutant 0, the fitter's ``accept`` held at 0 in ``fit_start``, is caught by the second bench's ``fit_clears_idle`` as in 2.0, and mutant 107, ``out_dropped`` of the FFT's tags inverted, by its ``pauses`` run: the inverted flag marks every valid block dropped at the lock-in, which then starts its period again at each one.

Mutant 99 survives both benches: it resets the core's ``fit_enable`` to 1 instead of 0 (rtl/bic_regs.v, the active configuration's reset). It is the mutant that 2.0 numbered 100 and 1.3 judged equivalent. ``fit_enable`` only gates the fitter's start at a period end, no period ends while the core is in reset, and the first configuration copy after the reset replaces the value before the core accepts a sample, so no port can see it.

The second draw was made again on commit 89818da, whose synthesized netlist is byte-for-byte that of 2.1 (a comment differs): ``signoff run signoff/citron_bic.toml --only mutants --seed 2 -j 8`` with its own ``--out``. The benches caught 30 of 30, and the sign-off proved one more equivalent (mutant 17, the divider's ``remaining != 4'd0`` held true), and 17 of 20. The locked bench alone caught 27 of 30 and 16 of 20 (90% and 80%, against the 85% and 70% that a release needs); the second bench caught the other four: mutant 3 (the fitter's start held in reset) in ``fit_clears_idle``, 20 (the idle bank's valid flag set instead of cleared) and control mutant 94 (the fitter's window held closed) in ``fits_back_to_back``, and 24 (an empty slot pushing a block phase) in ``pauses``. The control survivors are 95, 97 and 102, the same three as in 1.3's second draw, with the answers of the table in section Answers to the survivors of 1.2: 95 is reached only by the coefficient store's unit bench, 97 shows only in SWITCHING in the first reg_clk cycle after a power-on reset, and 102 only with ``in_valid`` high during a clock switch.

Release 2.0
-----------

Release 2.0 changes the arithmetic (4:2 trees, prefix adders, copied select registers), so the sign-off's draw of 30
mutants and 20 control mutants was made again on its RTL, in each level's sign-off of the release run (runs/release.rst,
section Release 2.0). In ``make signoff`` of citron_bic (909 ps) the benches caught 30 of 30 and 19 of 20. The locked
bench alone, which is what ``--release`` counts, caught 29 of 30: the survivor is mutant 0, the fitter's ``accept``
held at 0 in ``~reset & accept`` (rtl/bic_fitter.v, the logic of ``u_fitter.fit_start``), which the second bench
catches. The control survivor is mutant 100 (rtl/bic_regs.v, the reset value of FIT_ENABLE's core copy), equivalent as
in 1.3. ``signoff run --release`` gave the same counts at both grades (29 of 30 and 19 of 20 by the locked bench,
at least 85% and 70% needed). In ``make signoff`` of citron_bic_1200 the mutation check failed before any mutant, on
the second bench's read at L = 0 that the release record describes. The second draw (``--seed 2``) was not repeated.
