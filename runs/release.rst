Releases
========

Release 2.1
-----------

Release 2.1 is commit bda39d3 (tag ``release-2.1``): release 2.0 with the three faults of runs/port_faults.rst
mended (commit 42544ca), the tie cells padded against GATE.S.1, the flow's routed reports and ECO reading the
parasitics before the SDC, and ``make ci`` running the 1,200 MHz level's bench and early sign-off. Its release run is
``make signoff`` from a fresh clone of 6f751f3 with an empty build folder (flow on 14 threads, 01:32 UTC, still in its project checks at 06:15,
final GDS at 03:38, citron_bic signed off at 04:21 and citron_bic_1200 at 04:51). A CI rehearsal beside the flow
(02:57 to 03:25) showed that the sign-off could not build the second bench against the netlists of its mutation
check, because ``leaving_block`` ticked on ``dut.core_clk``. Commit bda39d3 takes that run's clock switches out, and
the clone was moved to it at 03:39, before the sign-off stage began. The commits from 6f751f3 to bda39d3 change only
benches and records (an RTL comment was changed and put back, so rtl/ is the same), so no stage was rebuilt. ``make handoff`` and ``make check-handoff`` ran on the same build folder at bda39d3 (03:38 to
04:49), and ``signoff run --release`` of both levels at bda39d3 with folders of their own.

.. code-block:: text

   grid_pads_find: 16144 stack pads, 29 with a tip closer than 40 nm, 28 given a one-cut pad, 1 a longer two-cut pad, 0 without either
   make signoff, citron_bic        SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff, citron_bic_1200   SIGNOFF PASS citron_bic_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release       SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run ... --release       SIGNOFF PASS citron_bic_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout: 80,191 cells from synthesis (2.0: 80,232), 94,535 placed (94,655), 11.3% of them SLVT (9.7%), start utilization 54.6%
of the same core. The placement closed at -22.2 ps in fast at 833 ps with ideal clocks (2.0: -3.6 ps), the worst
paths in the twiddle multipliers as before, none through the mended control logic. The tree's repair left +0.1 ps
(2.0: -0.03 ps), global routing -8.6 ps after its repair (-13.3 ps), and the routed layout had +10.4 ps at 833 ps.
The ECO round of fast had nothing to repair; that of shift repaired hold (-4.8 ps, -30.2 ps in all, with ``scan_en``
left free) with 15 cells and routed again. The final layout has +8.6 ps at 833 ps and +82.3 ps at 909 ps in fast, worst in the lock-in derotator's
carry-save tree, with the twiddle multipliers within 3.1 ps of it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 312.2 / 315.1 ps, balance 2.9 ps, skew 47.0 ps over 10,210 flops and 12 SRAM clock pins; 27 clock gates, 4,665 of 11,218 flops behind one (41.6%), 4 of 12 SRAM clock pins gated; longest gate subtree 117.5 ps (``u_fitter.u_datapath_gate``, 1,095 sinks)
   * - ``make check-cells``
     - passes: core 170.10 x 131.76 um, the first synthesis's outline; start utilization 54.6% (at most 55%); core aspect 1.291; SLVT 11.3% (10,670 of 94,535 placed cells)
   * - ``make check-scan-hold``
     - passes: 11,196 of 11,196 scan inputs timed, worst +9.3 ps at ``u_lockin.result_i[60]/SI``
   * - ``make sim-clock-switch``
     - fails, as listed: 453 ps high at the mux output, 445 ps low at the leaf ``u_lockin.integrator[4].integral_q[32]``, 448 ps low at the gated SRAM clock pin, against 455 ps; not worse than 1.3's 452, 445 and 447 ps at any point; longest switch 6,533 ps, 5.75 clk_b cycles
   * - ``make sim-clock-switch-1200``
     - fails, as listed: 415 ps high at the mux output, 407 ps low at the leaf, 410 ps low at the SRAM clock pin, against 417 ps (2.0: 415, 406 and 412 ps); longest switch 6,246 ps, 5.49 clk_b cycles. The run inside ``make signoff``, which starts it after the 1,100 MHz run, and a run of its own beside it from 05:38 were both stopped at 06:15 before their end; the figure comes from ``make sim-clock-switch-1200`` run alone on the same build folder, from a fresh clone of bda39d3, on 2026-12-27 from 08:06 to 09:00
   * - ``make sim-scan``
     - passes (run beside ``make signoff`` on the same netlist, in a netlist folder of its own): 16 of 16 chains, 11,196 scan flops (728 to 731 on the core tree, 490 and 500 on the register tree), each at its traced length and polarity
   * - ``make sim-xstate``
     - passes (run beside ``make signoff`` in the same way): no control output unknown after reset, ID 0x0B1C0128
   * - ``make check-drc-die``
     - passes (run beside ``make signoff`` on the same GDS, 42 tiles on 8 cores in 2,157 s): V1.S.3, M4.S.3 and M4.S.4 at 0, no rule beyond 1.1's, and GATE.S.1 at 0 with the tie cells padded; 104,889 markers against 1.1's 100,714, with LIG.LISD.S.7 (4,476) and V0.S.1 (1,164) grown as in 2.0
   * - ``make handoff``, ``make check-handoff``
     - pass (03:38 to 04:49, on a machine shared with the sign-off and a CI rehearsal): 22 views, fast and slow of both grades at SS, TT and FF; the LEF against the GDS and the pin order (20 checks), 768 Liberty figures within 0.87 ps of the block (2 ps allowed), and OpenSTA alone on the netlist, SPEF and SDC equal to the flow's report in every mode and grade (fast +82.3 and +8.6 ps, slow +289.6 ps setup, +8.4 ps hold). Slow, which failed in 2.0 by 4.6 ps, now agrees, since the flow's report reads the parasitics before the SDC

``make signoff`` was still running its project checks when this record was written: it had given SIGNOFF PASS of
both levels and passed check-clocks, check-cells and check-scan-hold, and its sim-clock-switch failed as listed. The
clock switch of the 1,200 MHz grade had not ended, and was run again alone on the same build folder (above). sim-scan, sim-xstate and check-drc-die were run beside it with the
Makefile's commands on the same netlist and GDS, into folders of their own, and passed. Release 2.1 is therefore not
signed off in full: the sign-off command passes both levels with the release bars on its layout, and of the project's
checks only the clock switch's pulse limit, row ``clock_switch_pulse`` of signoff/pending, is missed; the whole-die DRC
and the hand-off check, which failed in 2.0, pass.

The first hand-off was written at bda39d3, whose copy of the integration notes describes 2.0. ``make handoff`` and
``make check-handoff`` were therefore run again on the same build folder at commit ec09128, whose integration notes
describe 2.1 (2026-12-27, 09:11 to 10:01, in a fresh clone with the build folder linked in). The inputs of
synthesis to the final layout at ec09128 differ from bda39d3's only by one comment in rtl/bic_regs.v, and ``make synth`` at 89818da, whose RTL is ec09128's, in a
folder of its own gave a netlist byte for byte equal to the release run's (``cmp``), so both runs were given
``make -o build/flow/1_synth.v``, which keeps make from synthesizing again and rebuilding the layout from it. The
views were written again from the same final database, the notes in the hand-off are equal to doc/integration.rst of
ec09128, and check-handoff passes with the same figures: 768 Liberty figures within 0.87 ps, and OpenSTA alone on the
netlist, SPEF and SDC gives fast +82.3 and +8.6 ps, slow +289.6 ps setup and +8.4 ps hold in every mode and grade,
equal to the flow's report.

Release 2.0
-----------

Release 2.0 is commit e1edc40 (tag ``release-2.0``): one RTL, one layout and one sign-off database for both speed
grades, ``citron_bic`` at 1,100 MHz and ``citron_bic_1200`` at 1,200 MHz (design plan, Speed grade; runs/speed_grade.rst).
Its release run began as ``make signoff`` from a fresh clone of commit ae6ecda with an empty build folder (flow on 14
threads, 12:24 to 15:32 UTC, final GDS at 13:37, citron_bic signed off at 14:03 and citron_bic_1200 at 14:20). The later commits change no flow input, so no stage was rebuilt after it, and they ran
on the same build folder from clones of their own: ``make handoff`` and ``make check-handoff`` at d032dd7, whose
hand-off script names the 1,200 MHz views after their view (14:06 to 14:49), and ``signoff run --release`` of both
levels at e1edc40 (14:21 to 14:42).

.. code-block:: text

   grid_pads_find: 16144 stack pads, 25 with a tip closer than 40 nm, 25 given a one-cut pad, 0 a longer two-cut pad, 0 without either
   make signoff, citron_bic        SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff, citron_bic_1200   SIGNOFF FAIL citron_bic_1200 (not signed off): 26 passed; failed: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release       SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run ... --release       SIGNOFF PASS citron_bic_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1,200 MHz level failed in ``make signoff`` on its bench, not on the layout. The second bench's ``channels_apart``
run reads the lock-in results at L = 0, where a snapshot can come every block, and it read all four RESULT words
between two SNAPSHOT_COUNT reads. At 833 ps a block lasts 107 ns, less than those six register transfers, so all 16
tries saw the count move and the run failed in the coverage and mutation checks, which run the second bench. At 909 ps
the same read fits often enough. Commit 0a56e06 makes that read take only the two low words that the check compares,
and ``signoff run --only bench,coverage`` of citron_bic_1200 then passed on the same layout before the release runs.
runs/signoff.csv holds the figures that ``make signoff`` wrote for both levels (commit e1edc40); the 1,200 MHz level's
are figures of the layout and its bench workload, which the fix does not touch. ``signoff run --release --record`` is
refused (CI and releases compare figures with the record), so the release runs read that record.

The layout: 80,232 cells from synthesis (1.3: 75,614), 94,655 placed (88,765), 9.7% of them SLVT (7.7%), start
utilization 54.6% of the same core. The placement closed at -3.6 ps in fast at 833 ps with ideal clocks, the tree's
repair left -0.03 ps on one endpoint, and the routed layout has +3.9 ps at 833 ps and +77.6 ps at 909 ps, so the ECO
rounds had nothing to repair.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 317.7 / 320.6 ps, balance 2.9 ps, skew 38.2 ps over 10,174 flops and 12 SRAM clock pins; 27 clock gates, 4,664 of 11,181 flops behind one (41.7%), 4 of 12 SRAM clock pins gated; longest gate subtree 125.3 ps (``u_fitter.u_datapath_gate``, 1,095 sinks)
   * - ``make check-cells``
     - passes: core 170.10 x 131.76 um, the first synthesis's outline; start utilization 54.6% (at most 55%); core aspect 1.291; SLVT 9.7% (9,197 of 94,655 placed cells)
   * - ``make check-scan-hold``
     - passes: 11,161 of 11,161 scan inputs timed, worst +9.0 ps at ``u_lockin.integrator[0].integral_i[29]/SI``
   * - ``make sim-clock-switch``
     - fails, as listed: 453 ps high at the mux output, 444 ps low at the leaf ``u_lockin.integrator[4].integral_i[11]``, 450 ps low at the gated SRAM clock pin, against 455 ps; longest switch 6,509 ps, 5.72 clk_b cycles (record *Clock switch pulse width*, section Release 2.0)
   * - ``make sim-clock-switch-1200``
     - fails, as listed: 415, 406 and 412 ps at the same points, against 417 ps; longest switch 6,200 ps, 5.45 clk_b cycles
   * - ``make sim-scan``
     - passes: 16 of 16 chains, 11,161 scan flops (726 to 728 on the core tree, 490 and 499 on the register tree), each at its traced length and polarity
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128
   * - ``make check-drc-die``
     - fails: 42 tiles on 15 cores in 975 s; V1.S.3, M4.S.3 and M4.S.4 at 0, but GATE.S.1, a rule that 1.1's die does not break, has 22 markers, all at two FILLERxp5 cells in the bottom row (x = 167.292 and 167.508 um, y = 2.16 um), each between two TIELOx1 cells. The layout has 1,116 tie cells (1.3's DEF names 402 tie cells and nets together), crowded into the south-east corner, and 32 places where a half-site filler stands between two TIELOx1; only the two in the bottom row give markers. LIG.LISD.S.7 (4,464 against 1,608) and V0.S.1 (1,159 against 423) grew as well, and 104,702 markers stand against 1.1's 100,714. It stays in signoff/pending.
   * - ``make handoff``, ``make check-handoff``
     - the hand-off writes 22 views, fast and slow of both grades at SS, TT and FF (14:06 to 14:28); check-handoff passes the LEF against the GDS and the pin order, and 768 Liberty figures within 1.19 ps of the block (2 ps allowed), and OpenSTA alone on the netlist, SPEF and SDC equals the flow's report in fast at both grades (+77.6 and +3.9 ps setup, +9.0 ps hold), but it fails in slow at both grades, +289.0 ps from the views against +284.4 ps in the flow's report. The flow's report reads the SDC before the routed parasitics, so its port budgets take their reference register (``u_ifft.u_cmul_32.data_out[21]``) from unannotated clock arrivals, 4.6 ps later than the one the views take with the parasitics loaded (``u_ifft.delay64_write_address[2]``); the same session with the SPEF read first gives +289.0 ps, and the sign-off gives +288.3 ps. In 1.3 the worst slow path was inside the core, so the difference did not show. It stays in signoff/pending.

``make signoff`` took 3 h 8 min on a machine shared with the hand-off, the release runs and a CI rehearsal, and ended
with ``make signoff: failed:  signoff-1200 sim-clock-switch sim-clock-switch-1200 check-drc-die``. Release 2.0 is
therefore not signed off in full: the sign-off command passes both levels with the release bars on its layout, but the
clock switch's pulse limit is missed at both grades, the whole-die DRC finds a rule that 1.1's die does not break, and
the hand-off check fails in mode slow, all three in signoff/pending with their figures.

The hand-off was written at d032dd7, before the integration notes described 2.0, so its copy of the notes is 1.3's.
The notes of 2.0 are doc/integration.rst as committed after the release commit; ``make handoff`` was not run again with them.

Release 1.3
-----------

Release 1.3 is commit 3f7f269. It is release 1.2 with one line of the framer changed: the flush at a slot's start
also needs a live slot, since an empty slot right after a run's first block flushed that block out of the transforms
(record *Bench and mutation check on the whole RTL*, section Answers to the survivors of 1.2). Its release run is
``make signoff`` from a fresh clone of 3f7f269 with an empty build folder (flow on 14 threads, 06:15 to 08:12 UTC),
followed in the same clone and build folder, at the same commit, by ``make handoff``, ``make check-handoff`` and
``signoff run signoff/citron_bic.toml --release`` (08:12 to 08:45). It is the only release run of 1.3.

.. code-block:: text

   grid_pads_find: 16144 stack pads, 28 with a tip closer than 40 nm, 28 given a one-cut pad, 0 a longer two-cut pad, 0 without either
   make signoff                SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release   SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside release 1.2's verdicts (section Release 1.2), which were the same (28 and 29 checks), 1.3 has the same one
level. The synthesis changed with the RTL, so the layout is new: 75,614 cells from synthesis (1.2: 75,796), 88,765
placed (86,469). Its placement started at -89 ps in fast (1.2: -36 ps), and the repair at placement swapped 1,708
cells to a faster threshold (1.2: 79); after the tree the worst fast slack was +0.1 ps (+0.3 ps), after routing +13.0
ps (+15.0 ps). runs/signoff.csv was written by this run with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 314.8 / 316.2 ps, balance 1.4 ps, skew 32.4 ps over 10,014 flops and 12 SRAM clock pins; 27 clock gates, 4,702 of 11,021 flops behind one (42.7%), 4 of 12 SRAM clock pins gated; longest gate subtree 124.5 ps (``u_fitter.u_capture_gate``, 716 sinks)
   * - ``make check-cells``
     - passes: core 170.10 x 131.76 um, the first synthesis's outline; start utilization 52.8%; core aspect 1.291; SLVT 7.7% (6,874 of 88,765 placed cells)
   * - ``make check-scan-hold``
     - passes: 11,001 of 11,001 scan inputs timed, worst +8.9 ps at ``u_lockin.integrator[3].integral_q[13]/SI``
   * - ``make sim-clock-switch``
     - fails, as listed: 452 ps high at the mux output, 445 ps low at the leaf flop ``u_lockin.period_end``, 447 ps low at the gated SRAM clock pin ``u_coef.u_bank0.u_macro/clk``, against 455 ps; 1 to 3 ps shorter than on 1.2's tree (453 / 447 / 450 ps); longest switch 6,429 ps, 5.65 clk_b cycles (8 allowed). The mux output is equal to 1.2's in STA (453.0 against 452.9 ps high), and the leaf is 1.5 ps shorter, 1.0 ps of it from a third delay buffer on its path (record *Clock switch pulse width*, section Release 1.3).
   * - ``make sim-scan``
     - passes: 16 of 16 chains, 11,001 scan flops (714 to 717 on the core tree, 490 and 499 on the register tree)
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128
   * - ``make check-drc-die``
     - passes: 42 tiles on 15 cores in 800 s; V1.S.3, M4.S.3 and M4.S.4 at 0; no rule beyond 1.1's; 100,878 markers against 100,714, with more in seven of 1.1's rules (M1.S.2 11,718 against 11,678, M1.S.6 358 against 332, M4.S.5 734 against 702, M5.S.5 38 against 22, V0.S.1 445 against 423, V1.S.4, V5.M6.AUX.2) and fewer in GATE.ACTIVE.S.4, LIG.S.4-5, M1.S.4-5 and V4.M5.AUX.2. ``make check-drc-stock`` on the same report fails on the same eight rules as before (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.6, M4.S.5, M5.S.5, V0.S.1, V6.M7.AUX.2).
   * - ``make handoff``, ``make check-handoff``
     - pass (08:12 to 08:31): 14 views; LEF against GDS and pin order (20 checks), 384 Liberty figures within 0.84 ps of the block (2 ps allowed), and OpenSTA alone on the netlist, SPEF and SDC against the flow's report: setup at SS +13.0 ps in fast and +233.2 ps in slow, hold at FF +8.9 ps in both, all equal to the flow's (1 ps allowed)

The release run's ``make handoff`` copied the integration notes of commit 3f7f269, which still described 1.2, into
the hand-off. ``make handoff`` and ``make check-handoff`` were therefore run again in the same clone and build folder at
commit 3f25a10, whose notes describe 1.3 and whose flow inputs equal 3f7f269's (08:47 to 09:06): no stage was rebuilt,
the views were written again from the same final database, and check-handoff gave the same figures.

``make signoff`` took 1 h 57 min (final GDS at 07:10, SIGNOFF PASS at 07:29, the project's checks to 08:12) and ended
with ``make signoff: failed:  sim-clock-switch`` and exit status 2 from make, as the README says it will while that
row is listed. The design is therefore not signed off in full, as for 1.0 to 1.2: the sign-off command passes, and
so does its release bar, but the clock switch's pulse limit, the project's own check (row ``clock_switch_pulse`` of
signoff/pending), fails at 445 ps against 455 ps.

Release 1.2
-----------

Release 1.2 is commit 242adcd (tag ``release-1.2``). It gates clocks for power (design plan, Clock gating). Its
release run is the fourth release run of 1.2: ``make signoff`` from a fresh clone of 242adcd with an empty build
folder (flow on 14 threads, 02:25 to 04:30 UTC), followed in the same clone and build folder, at the same commit, by
``make handoff``, ``make check-handoff`` and ``signoff run signoff/citron_bic.toml --release`` (04:33 to 05:06).

.. code-block:: text

   grid_pads_find: 16144 stack pads, 18 with a tip closer than 40 nm, 17 given a one-cut pad, 1 a longer two-cut pad, 0 without either
   make signoff                SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release   SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside release 1.1's verdicts (section Release 1.1), 1.2 has one level, ``citron_bic``, since the pad fix of 1.1's ECO
level is now a step of the final stage; 1.1's ``make signoff`` passed at both of its levels (28 and 29 checks) and
its ``--release`` at the ECO level (30 checks).

The flow inputs of 242adcd equal those of 487808d, the second release run below, and the release run reproduced it:
runs/signoff.csv, which the release run wrote again with ``--record``, is unchanged byte for byte, and every project
check gave the second run's figures again:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 305.4 / 309.1 ps, balance 3.7 ps, skew 37.0 ps over 10,014 flops and 12 SRAM clock pins; 27 clock gates, 4,702 of 11,021 flops behind one (42.7%), 4 of 12 SRAM clock pins gated; longest gate subtree 123.4 ps (``u_fitter.u_datapath_gate``, 1,097 sinks)
   * - ``make check-cells``
     - passes: core 170.10 x 131.76 um, the first synthesis's outline; start utilization 52.9%; core aspect 1.291
   * - ``make check-scan-hold``
     - passes: 11,001 of 11,001 scan inputs timed, worst +9.5 ps at ``u_lockin.integrator[2].integral_i[9]/SI``
   * - ``make sim-clock-switch``
     - fails, as listed: 453 ps high at the mux output, 447 ps low at the leaf flop, 450 ps low at the gated SRAM clock pin, against 455 ps; no point worse than 1.1's 453 / 447 ps; longest switch 6,508 ps, 5.72 clk_b cycles (8 allowed)
   * - ``make sim-scan``
     - passes: 16 of 16 chains, 11,001 scan flops (714 to 717 on the core tree, 490 and 499 on the register tree)
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128
   * - ``make check-drc-die``
     - passes: 42 tiles on 15 cores in 776 s; V1.S.3, M4.S.3 and M4.S.4 at 0; no rule beyond 1.1's; 100,851 markers against 100,714, with more in eight of 1.1's rules (GATE.ACTIVE.S.4 11 against 9, LIG.S.4-5, M1.S.2, M1.S.6 382 against 332, V0.S.1 445 against 423, V1.S.4, V4.M5.AUX.2, V5.M6.AUX.2) and fewer in M1.S.4-5, M4.S.5 and M5.S.5
   * - ``make handoff``, ``make check-handoff``
     - pass (04:33 to 04:52): 14 views; LEF against GDS and pin order (20 checks), 384 Liberty figures within 1.02 ps of the block (2 ps allowed), and OpenSTA alone on the netlist, SPEF and SDC against the flow's report: setup at SS +14.7 ps in fast and +234.9 ps in slow, equal; hold at FF +8.8 ps in both against the flow's +9.5 ps (1 ps allowed)

``make signoff`` took 2 h 5 min (final GDS at 03:32, SIGNOFF PASS at 03:50, the project's checks to 04:30) and ended
with ``make signoff: failed:  sim-clock-switch`` and exit status 2 from make, as the README says it will while that
row is listed. The design is therefore not signed off in full, as for 1.0 and 1.1: the sign-off command passes, and
so does its release bar, but the clock switch's pulse limit, the project's own check (row ``clock_switch_pulse`` of
signoff/pending), fails at 447 ps against 455 ps.

Earlier release runs of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four release runs of 1.2 were started, each a ``make signoff`` from a fresh clone with an empty build folder, to be
followed in the same folder by the hand-off and ``--release``.

The first, of commit 7cc06cd (flow on 8 threads, from 20:39 UTC), stopped at 22:14 in the final stage's pad search:

.. code-block:: text

   grid_pads_find: 15888 stack pads, 30 with a tip closer than 40 nm, 27 given a one-cut pad, 3 without one
   grid_pads_find: no pad clears the tips at (99.852, 106.650)
   grid_pads_find: no pad clears the tips at (116.052, 56.430)
   grid_pads_find: no pad clears the tips at (99.852, 7.290)
   make signoff exit 2

At each of the three stacks a routed tip on one neighbouring track ended 15 or 21 nm from the pad, and a shorter pad
would have faced a wire end on the other track or left a parallel run under 44 nm. Up to that point the run had met
its targets at the flow's own timing: routed fast setup +13.6 ps and hold +8.0 ps before the ECO rounds, one shift
hold endpoint at -9.0 ps that the shift round repaired with two buffers, no routing violation. It also showed that
the outline had moved: the floorplan derived the core from each synthesis at 54%, and the gated RTL, 2% smaller, got
a die of 173.83 x 133.92 um instead of 1.1's 174.42 x 136.08 um. The search had written its table before it
failed, so the ``make handoff`` that the run script called next built a final database from 27 of the 30 stacks.
Those views and the steps after them judged a layout that the flow had refused, and none of their figures is used
here apart from the power measurement of runs/power.rst, which does not depend on the pads or the outline.

Commits cdf9e52 and 487808d fix the three causes: a stack that no one-cut pad clears keeps both cuts under a longer
pad that runs 44 nm beside the facing wire (the three stacks above get 59, 65 and 59 nm of overhang), the floorplan
takes 1.1's core of 170.10 x 131.76 um, and the search writes no table when a stack is left. check_floorplan, which
now holds the core to that outline, fails on the first run's placed database (``FAIL outline of the first synthesis,
core 170.100 x 131.760 um``).

The second release run, of commit 487808d (flow on 14 threads, from 22:31 UTC), built the layout on 1.1's outline
(die 174.42 x 136.08 um, start utilization 52.9%), and the sign-off command passed it at 00:06:

.. code-block:: text

   grid_pads_find: 16144 stack pads, 18 with a tip closer than 40 nm, 17 given a one-cut pad, 1 a longer two-cut pad, 0 without either
   SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds the figures that run wrote with ``--record``. The project's checks ran beside the sign-off
command on the same final database, each as ``make signoff`` calls it (a second ``make`` in the run's folder, with
the whole-die DRC on 6 cores), since ``make signoff`` runs them only after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 305.4 / 309.1 ps, balance 3.7 ps, skew 37.0 ps over 10,014 flops and 12 SRAM clock pins; 27 clock gates, 4,702 of 11,021 flops behind one, 4 of 12 SRAM clock pins gated
   * - ``make check-cells``
     - passes: SLVT 5.5% (4,785 of 86,469 placed cells), core 170.10 x 131.76 um as set by the first synthesis, start utilization 52.9%
   * - ``make check-scan-hold``
     - passes: every scan input timed, worst +9.5 ps
   * - ``make sim-clock-switch``
     - fails, as listed: 453 ps high at the mux output, 447 ps low at the leaf ``u_framer.restart_sample[12]``, 450 ps low at the gated pin ``u_coef.u_bank0.u_macro/clk``, against 455 ps; no point worse than 1.1's 453 / 447 ps; longest switch 5.72 clk_b cycles
   * - ``make sim-scan``
     - passes: 16 of 16 chains
   * - ``make sim-xstate``
     - passes
   * - ``make check-drc-die``
     - passes: 42 tiles on 6 cores in 1,628 s, V1.S.3, M4.S.3 and M4.S.4 at 0, no rule beyond 1.1's; 100,851 markers against 100,714, with a few more in eight of 1.1's rules (for example M1.S.6 382 against 332, V0.S.1 445 against 423) and fewer in M4.S.5 (666 against 702)

The release run above gave these figures again. This run's hand-off views were built afterwards in its build
folder (``make handoff`` and ``make check-handoff``, both passing, 00:38 to 01:03 UTC), and doc/integration.rst and
runs/power.rst were first written from them; the release run's views and its power figures are the same (the
Liberty views' clock tree figures, the check figures above, and every figure that runs/power.rst quotes).

The third release run, of commit 31d2a40 (flow on 14 threads, from 00:38 UTC), was cut off in the final ECO round of
the shift mode when its machine was shut down. Every stage log that it had written by then was equal to the second
run's; none of its results was kept.

Release 1.1
-----------

Release 1.1 is commit 1ebae1b. It is release 1.0 with the metal-only ECO of runs/eco1.rst, and its RTL, constraints
and flow are those of 1.0. ``make signoff`` ran once from a fresh clone of that commit with an empty build folder (the
release build of 1.1, flow on 8 threads, 14:55 to 17:29 UTC). It built the 1.0 database, applied the ECO, ran the
sign-off on both levels and ran the project's checks on the ECO's database. ``make handoff`` and ``make
check-handoff`` built and checked the views from the ECO's database in the same folder, beside the project's checks
(16:49 to 17:07), and ``signoff run signoff/citron_bic_eco1.toml --release`` ran on the same layout at the end (17:31
to 17:45), its record check against the rows that the run had just written.

.. code-block:: text

   make signoff                  SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff                  SIGNOFF PASS citron_bic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run (eco1) --release  SIGNOFF PASS citron_bic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The flow inputs of 1ebae1b equal those of 20f8bdb, and the 1.0 layout of this run gave the figures of release 1.0
again: runs/signoff.csv, which both levels wrote with ``--record``, kept its rows for ``citron_bic`` unchanged and
gained equal ones for ``citron_bic_eco1``. Both netlists are equal byte for byte, and the stacks that the ECO changed
are the 26 of the trial.

The project's checks of the release run, on the ECO's database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 284.3 / 287.0 ps, balance 2.7 ps, skew 33.4 ps
   * - ``make check-cells``
     - passes: SLVT 5.5%, start utilization 54.0%, core aspect 1.291
   * - ``make check-scan-hold``
     - passes: 10,990 of 10,990 scan inputs timed, worst +4.7 ps
   * - ``make sim-clock-switch``
     - fails: 453 ps high at the mux output and 447 ps low at the leaf ``u_output.out_data[31]`` against 455 ps; longest switch 5.66 clk_b cycles (8 allowed); the figures of 1.0
   * - ``make sim-scan``
     - passes: 16 of 16 chains (714 to 716 flops on the core tree, 490 and 499 on the register tree)
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128
   * - ``make check-drc-eco``
     - passes: the whole die in 42 tiles on 15 cores (752 s), M4.S.3 42 to 0, M4.S.4 14 to 0, V4.M5.AUX.2 32,288 to 32,262, every other rule equal to 1.0
   * - ``make handoff``, ``make check-handoff``
     - pass: 14 views from the ECO's database; LEF against GDS and pin order (20 checks), 384 Liberty figures within 1.08 ps of the block, and OpenSTA alone on the netlist, SPEF and SDC equal to the flow's slacks (fast +10.2 / +9.0 ps, slow +230.4 / +9.0 ps); the Liberty views equal those of the trial ECO build

``make signoff`` took 2 h 34 min and ended with ``make signoff: failed:  sim-clock-switch`` and exit status 2 from make, as the README says it will while that row is listed. The design is therefore not signed off in full, as for 1.0: the sign-off command passes
at both levels, and so does its release bar, but the clock switch's pulse limit, the project's own check (row
``clock_switch_pulse`` of signoff/pending), fails at 453 ps against 455 ps.

Release 1.0
-----------

Release 1.0 is commit 20f8bdb (tag ``release-1.0``). ``make signoff`` ran once from a fresh clone of that commit with
an empty build folder (the release build, flow on 8 threads, 08:40 to 10:59 UTC), and
``signoff run signoff/citron_bic.toml --release`` ran on the same layout afterwards.

.. code-block:: text

   make signoff                SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release   SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow inputs of 20f8bdb equal those of c1ad91e, the closing run of runs/closure.rst, and the release run
reproduced it exactly. Of the 117 figures in the sign-off's report, all but the bench's simulation time are equal,
and runs/signoff.csv, which the release run wrote again, is unchanged. The README's table of targets therefore holds
for the release as it stands.

The project's checks of the release run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 284.3 / 287.0 ps, balance 2.7 ps, skew 33.4 ps
   * - ``make check-cells``
     - passes: SLVT 5.5%, start utilization 54.0%, core aspect 1.291
   * - ``make check-scan-hold``
     - passes: 10,990 of 10,990 scan inputs timed, worst +4.7 ps
   * - ``make sim-clock-switch``
     - fails: 453 ps high at the mux output and 447 ps low at the leaf ``u_output.out_data[31]`` against 455 ps; longest switch 5.66 clk_b cycles (8 allowed); the same figures as the closing run
   * - ``make sim-scan``
     - passes: 16 of 16 chains
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128

The design is therefore not signed off in full. The sign-off command passes, and so does its release bar, because
the clock switch's pulse limit is the project's own check (row ``clock_switch_pulse`` of signoff/pending). That
check fails at 453 ps against 455 ps, as described in runs/closure.rst.

The commits after 20f8bdb change only documents, run records and a comment of scripts/check_drc_die.py.
