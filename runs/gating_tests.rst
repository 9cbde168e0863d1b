Clock gating tests of release 1.2
=================================

Release 1.2 gates 22 clocks for power (design plan, Clock gating). We tested the gated RTL of commit 8edf1cf with a second top-level bench that takes review cases 17 to 20 at the ports, with four unit benches under Icarus, and with the sign-off's function checks, in which the new bench runs as an ``[[extra_bench]]``. The benches are described in the testbench plan (tb/README.rst, sections Clock gating bench, Unit benches of the clock gating and Faults). The runs below were made before the branch was rebased onto commit e0dac61, whose changes since 8edf1cf touch the clock tree stage, its checks and the netlist benches but no file of rtl/, tb/unit, tests/ or the sign-off configuration, and the commits are named as they stand after the rebase.

Function checks
---------------

Run: ``signoff run signoff/citron_bic.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/h_tests`` on commit 19b1c0a (8edf1cf with the benches), 19:53 to 19:58 UTC. All five checks passed, as they had on commit 852a367 before the host word of fits_back_to_back was added::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 299 s
            note: survivor 0 (all): rtl/bic_fitter.v:99: u_fitter.accept stuck at 0 in '~reset & accept', in the logic of u_fitter.fit_start
            note: survivor 100 (control): rtl/bic_regs.v:481: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_regs.fit_enable

The locked bench passed all nine runs on the gated RTL, with the same figures as release 1.1. The two survivors are the two of release 1.1, for the reasons given in the testbench plan (section Mutation check) and in the record *Bench and mutation check on the whole RTL*, section Mutation check with the clock gating. Of the 30 mutants of the draw, four sit in the new gating logic (the output data gate's enable, the enables of integrator 6 and derotator stage 6, and bank 1's enable, which is also its ``ce_in``), and the main bench catches all four.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (README)
     - gated RTL
     - limit
   * - bench runs passing
     - 9 of 9
     - 9 of 9, and 4 of 4 of the gating bench
     - all
   * - cycles per block, latency
     - 128, 336
     - 128, 336
     - 128, 350
   * - lines covered
     - 94.8%
     - 94.9% (1,384 of 1,459)
     - 90%
   * - branches covered
     - 91.8%
     - 91.8% (874 of 952)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 14

The gating bench adds no line or branch that the main bench misses, and catches no mutant of this draw that the main bench lets through. Its worth is in the cases below, which the main bench does not reach.

A second draw (``signoff run signoff/citron_bic.toml --only mutants --seed 2 -j 4 --out build/signoff/h_tests_seed2``) first gave 26 of 30 and 17 of 20 on commit ecd6db8. Two of its mutants were caught by the gating bench alone, both in fits_back_to_back: ``in_window`` stuck at 0 in the fitter's sequencer, and the idle bank's valid flag set instead of cleared by a write, which survived until the host word was added. On commit 19b1c0a the draw gives 27 of 30 and 17 of 20. Its six survivors lie outside the gating (a low bit of a derotator adder row, ``~reset`` in ``fit_start``, ``x_valid`` in the phase queue's push, ``swap_waits`` in the clearing of the idle flag, the power-on reset synchronizer's first stage, and ``~restart`` in the framer's ``take``) and had no new test then; both bars are met. The record *Bench and mutation check on the whole RTL*, section Answers to the survivors of 1.2, gives the tests and reasons written for them later.

Gating bench
------------

The four runs passed on the release 1.1 RTL (commit 972cce1) before the gated RTL was there, and on the gated RTL, in under 0.5 s of simulation together. A run in fits_back_to_back gives::

    INFO 22860119 ps FIT_BUSY falls (fit 1) after about 22099 core cycles
    INFO 43332119 ps FIT_BUSY falls (fit 2) after about 22099 core cycles
    INFO 44556119 ps fits busy from 3049 to 25148 and from 25571 to 47670, swaps at 25201 and 47723

To see each run fail, we copied rtl/ to a scratch folder outside the repository, changed one enable there and built the bench on that copy (Verilator, as the sign-off builds it).

.. list-table::
   :header-rows: 1

   * - change in the copy
     - run
     - result, first failure
   * - snapshot gate enabled by ``snapshot`` alone
     - reset_snapshot
     - 21 errors, ``channel 0: RESULT word 0 reads 0x00004490 after the core reset and the restart``
   * - ``fit_done`` cleared only while ``busy``, as if it sat behind a gate opened by FIT_BUSY (review case 18)
     - fits_back_to_back
     - 4 errors, ACTIVE_BANK toggles five times, ``block 192 (set 2) differs at output 16``
   * - bank ``ce_in`` without ``fit_read``
     - fits_back_to_back
     - 189 errors, ``block 191 (set 0) differs at output 16``
   * - the idle bank's valid flag set instead of cleared by a write (a survivor of the second draw below)
     - fits_back_to_back
     - 1 error, ``after a host write into the idle bank STATUS is 0x005d0130``
   * - stages 2 to 6 of the derotator opened by ``load`` itself
     - channels_apart
     - 18 errors, ``channel 0 (bin 20, L 2) reads -2624 -4488, expected 5508 4640``
   * - ``out_data``'s gate opened by ``keep`` alone
     - output_gaps
     - 924 errors, ``out_data 0xf73cfa77 while out_valid is low``
   * - ``out_data``'s gate without the core reset
     - output_gaps
     - passes
   * - fitter data path gated on ``busy`` alone
     - fits_back_to_back, reset_snapshot
     - both pass

The last two changes pass. Verilator starts every flop at 0, so a missing reset term of ``out_data`` shows only from the unknown start of the netlist X-state simulation, and the data path's ``accept``, reset and tail terms keep its registers equal to 1.1 without changing any port in these runs. The fitter twin below sees the missing tail.

Unit benches
------------

Run: ``bash tb/unit/bic_gating_units.sh`` (four jobs) on commit 19b1c0a, 71 s. All 12 runs gave the verdict they must: the four benches pass, and each of their eight faults fails. From the gating bench (29,545 cycles, one whole fit and a reset in mid-fit)::

    GATE u_coef.u_bank0.u_gate: 22132 edges passed, 7413 held, 0 errors
    GATE u_framer.u_buffer.u_write_gate: 10741 edges passed, 18804 held, 0 errors
    GATE u_lockin.integrator[0].u_gate: 171 edges passed, 29374 held, 0 errors
    GATE u_lockin.u_snapshot_gate: 97 edges passed, 29448 held, 0 errors
    GATE u_lockin.u_derotator.u_stage_4_gate: 1223 edges passed, 28322 held, 0 errors
    GATE u_fitter.u_datapath_gate: 24622 edges passed, 4923 held, 0 errors
    GATE u_output.u_data_gate: 17092 edges passed, 12453 held, 0 errors
    IDLE bank 0: 7413 cycles idle and unaccessed, 0 clock edges at its macro
    IDLE bank 1: 5416 cycles idle and unaccessed, 0 clock edges at its macro

and from the others::

    INFO 4890 watched bins compared, 42 cut by a reset
    INFO 4 fits started, 2 completed, 63766 cycles compared, 0 with outputs and 0 with registers apart
    INFO 100 core clock edges, 27 gates counted, 0 of them not passing every edge

With the fitter's data path gate forced to ``busy | accept | reset`` (no tail), the fitter twin's registers differ in 60 cycles after the reset in the window pass while every output agrees. With ``accept`` left out instead, the twin passes on outputs and registers, so no test of ours tells that term apart.

We first watched the gates in the whole block under Icarus, with traffic through the register port. It ran 10,500 core cycles in 661 s on the release 1.1 RTL, too slow for a fit, so the gating bench runs the units that hold the gates side by side, and only the shift bench, which needs 100 cycles, runs the whole block.

Existing unit benches
---------------------

On the gated RTL, ``bash tb/unit/bic_control_units.sh`` failed for the framer and the output stage, which no longer compiled without ``bic_clock_gate`` and left the new ``scan_en`` ports open. The benches of the framer, output stage, lock-in and coefficient store now tie ``scan_en`` to 0, and the script and bic_coef_store_test.py compile the gate with the ICG model of tb/unit. The script then passes its four benches. bic_coef_store_test.py, bic_lockin_test.py and bic_fitter_test.py, which ``make ci`` does not run, pass on the gated RTL (0 mismatching cycles, 0 mismatches and 17 fits word for word).

Not checked
-----------

- Six survivors of the second mutant draw had no test when this record was written (above); four have one since (record *Bench and mutation check on the whole RTL*, section Answers to the survivors of 1.2).
- ``make ci`` was not run whole. Its unit scripts and the sign-off's function checks were run as above, and the flow stages it ends with are not ours.
- The layout case 21 (the insertion of the 12 SRAM clock pins and a gated pin in the clock switch simulation) and the netlist X-state simulation of the gated design are other runs.
- The twins compare against the gated RTL with every gate held open, not against the RTL of 1.1. tb/release/run.sh compares with 1.1's own modules (design plan, Clock gating).
