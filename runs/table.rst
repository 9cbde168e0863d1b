Runs
====

Every run of the design that left a record or a log is listed below, in time order, failed and stopped runs too. A run is named by its record (title, then section) or by its log. Logs under build/ are those of the project's build folder, and "clean clone" is the build folder of the clean ``make signoff``. Dates are UTC and come from the modification times of the logs, so a run that was only recorded has none. A dash means that the figure is not known from the record or the logs.

Setup is the worst slack at SS in fast, slow and shift, in that order. TNS is the fast mode's at SS. Hold is the worst slack at FF over the modes reported. Overflow is the global route's. The DRC column says which count it gives: the detailed router's violations, the markers of sign-off's routing check, or the markers of sign-off's drc check in the windows that the deck sampled. Area is OpenROAD's design area (standard cells, taps and macros) with the utilization of the core, unless the cell says that it is sign-off's cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 12 6 6 5 10 10

   * - run (record or log)
     - date
     - commit
     - stage reached
     - setup, fast / slow / shift
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - *Bench and mutation check on the whole RTL*, Bench
     - -
     - b68eac0 and working tree, fixed in e0bcb5d
     - RTL bench: 4 of 8 runs failed, then 8 of 8 passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Bench and mutation check on the whole RTL*, Mutation check
     - -
     - -
     - mutation check: error (unmutated lockin run failed); 25 of 30 with the register block kept out
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Setup repair at placement*
     - -
     - -
     - placement with stand-in transforms (76,000 cells); the first repair stopped after 13 min with no progress line, the second ran
     - -231.8 ps before, -112.5 ps after (fast only)
     - -92.2 ns before, -27.8 ns after
     - -
     - -
     - -
     - -
   * - *Constraints of the three modes*, False path inside one clock
     - -
     - -
     - floorplan, early sign-off: SIGNOFF PARTIAL with a note on exceptions, none after the fix
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Constraints of the three modes*, Reset pins in shift and scan_en without a tree
     - -
     - -
     - first detailed placement, shift report
     - shift -3,256.1 ps (resets) and -57,006.8 ps (scan_en) before; +731.7 ps, then +715.3 ps after
     - -
     - -
     - -
     - -
     - -
   * - *CI flow: scan pins in the functional modes*
     - -
     - -
     - ``make ci-flow`` to global placement, 16 min 25 s; early sign-off failed sdc (28 of 32), SIGNOFF PARTIAL after the fix
     - -
     - -
     - -
     - -
     - -
     - -
   * - *First synthesis: cells per unit*
     - -
     - -
     - ``make units`` and ``make synth``: 79,041 cells by unit, 79,168 flat
     - -
     - -
     - -
     - -
     - -
     - 12,020 um2 from synthesis with the macros
   * - *Placement of the whole design*; build/signoff/citron_bic.early (its early sign-off)
     - early sign-off 2026-12-24 22:46 to 22:48
     - -
     - detailed placement, 82,262 placed cells; early sign-off SIGNOFF PARTIAL
     - -74.8 / +145.4 / +715.3 ps
     - -14.26 ns
     - -9.5 ps (not repaired)
     - -
     - -
     - 13,351 um2, 60%
   * - *Bench and mutation check on the whole RTL*, The register block read
     - -
     - af10ec2
     - mutation check: 26 of 30, 19 of 20 in control logic
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Coverage of the RTL by the bench*, before
     - -
     - 05ec2e4
     - coverage: lines 88.6%, branches 81.9% (limit 90%)
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Coverage of the RTL by the bench*, after; *Bench and mutation check on the whole RTL*, Mutation check with the register block read
     - -
     - 2f8296a and working tree
     - coverage: lines 94.8%, branches 91.8%; mutants 29 of 30, 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - build/rtl_timing/exp/d600, d700, r1_700, r1_909 (four synthesis-only runs in the folder of *Fast-mode setup*)
     - 2026-12-24 23:26 to 23:33
     - -
     - synthesis: 78,841 cells (d600, d700), 78,912 cells (r1_700, r1_909); the logs do not say which row of that record's netlist timing each run gave
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Fast-mode setup*, run B; build/rtl_timing/flow/logs
     - 2026-12-24 23:38 to 23:56
     - -
     - detailed placement, 78,642 cells from synthesis
     - -3.5 / +216.7 / +707.9 ps
     - -10.7 ps
     - -9.8 ps (not repaired)
     - -
     - -
     - 13,093 um2, 58%
   * - *Clock tree and its repair*, recorded run; build/backend/flow/logs/4_cts.log, 4_repair_shift.log
     - 2026-12-24 23:52 to 23:58
     - -
     - clock tree and repair on the placement of the whole design
     - -5.8 / +214.4 / +388.8 ps
     - -53.2 ps
     - +10.3 ps
     - -
     - -
     - 14,198 um2, 63%
   * - *Fast-mode setup*, run A; build/rtl_timing/flow_rtl/logs
     - 2026-12-25 00:04 to 00:25
     - -
     - detailed placement, 78,642 cells from synthesis
     - -60.1 / +160.1 / +695.2 ps
     - -8.11 ns
     - -8.9 ps (not repaired)
     - -
     - -
     - 13,351 um2, 60%
   * - *Fast-mode setup*, run C; build/rtl_timing/flow3/logs
     - 2026-12-25 00:29 to 00:46
     - RTL committed as c81eddc
     - detailed placement, 78,456 cells from synthesis
     - -3.7 / +216.5 / +655.2 ps
     - -32.3 ps
     - -9.9 ps (not repaired)
     - -
     - -
     - 13,123 um2, 59%
   * - *Routing, ECO and the final layout*, Detailed route (first route); build/backend/flow/logs/5_route_first.log
     - ended 2026-12-25 00:47
     - -
     - detailed route finished, then the stage script failed (``invalid command name "uts"``) and the database was not written
     - fast -3.4 ps after the global-route repair
     - -3.9 ps
     - -
     - 0
     - 0 router violations
     - 14,207 um2, 63%
   * - *Routing, ECO and the final layout*, Detailed route (second route); build/backend/flow/logs/5_route_detail.log
     - ended 2026-12-25 01:27
     - -
     - detailed route from the saved global route
     - -
     - -
     - -
     - 0
     - 0 router violations
     - 14,207 um2, 63%
   * - *Routing, ECO and the final layout*, Final figures (GDS streamed with the wrong technology file); build/backend/scratch/logs/wrong_gds.log
     - 2026-12-25 01:35
     - -
     - GDS: ``flow/gds_vias.py`` failed it (330,878 via cuts against 853,664 vias on the signal nets)
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Routing, ECO and the final layout*, Sign-off (``--only timing,layout``); build/backend/signoff_layout.log
     - ended 2026-12-25 01:53
     - -
     - sign-off: SIGNOFF FAIL on electrical, clocks, routing and ir
     - +9.5 ps (fast)
     - -
     - +3.8 ps
     - -
     - 24,016 markers of sign-off's routing check (Min_Area 15,900, Corner_Spacing 8,112, others 4)
     - sign-off's cell area 12,442 um2, core 22,427 um2
   * - *Routing, ECO and the final layout*, ECO (repair branch tried by hand); build/backend/scratch/logs/eco_test.log
     - stopped 2026-12-25 02:03
     - -
     - ECO repair with 5 hold buffers: stopped in the detailed route (1.4 million markers by 60% of the design)
     - +9.5 ps (fast) before the repair
     - -
     - +6.8 ps before the repair
     - -
     - -
     - -
   * - *Routing, ECO and the final layout*, Final figures; build/backend/flow/logs/5_eco_*.log, 6_*.log
     - 2026-12-25 02:06 to 02:25
     - -
     - ECO rounds (nothing to repair), fill, final database and GDS
     - +9.5 / +229.7 / +411.6 ps
     - 0
     - +1.4 ps (shift)
     - 0
     - 0 router violations
     - 14,207 um2, 63%
   * - *Routing, ECO and the final layout*, Sign-off (``--only routing``); build/backend/signoff_routing.log
     - ended 2026-12-25 02:20
     - -
     - sign-off routing check: 6 of 6, SIGNOFF PARTIAL
     - -
     - -
     - -
     - -
     - 0 markers of sign-off's routing check
     - -
   * - *Clock tree and its repair*, second run, and the route of *Routing, ECO and the final layout*, Not checked here; build/backend/flow2/logs
     - 2026-12-25 01:41 to 02:57
     - -
     - clock tree with the tie-cell cloning and the mux-flop buffer, then global and detailed route; ECO, fill, GDS and sign-off not run
     - fast -6.9 ps after the tree, -0.6 ps after the global-route repair; shift +384.8 ps
     - -32.9 ps after the tree
     - +13.1 ps (shift), +13.5 ps (fast)
     - 0
     - 0 router violations
     - 14,224 um2, 63%
   * - *First full pass: tree, routing, GDS and the whole sign-off*, Stages; build/flow/logs
     - placement ended 2026-12-25 01:21, final reports 03:16
     - RTL c81eddc, flow of c0eeaef with the tree stage before its last two changes
     - GDS
     - +17.3 / +237.5 / +418.4 ps
     - 0
     - +4.6 ps (shift), +5.7 ps (fast, slow)
     - 0
     - 0 router violations
     - 13,935 um2, 62%
   * - build/flow/logs/1_synth.log, 2_floorplan.log, 3_place_global.log (a second run in the same folder)
     - 2026-12-25 01:50 to 02:00
     - -
     - synthesis (78,456 cells) and floorplan again; the global placement log ends without its done line, and 3_place_global.odb was not rewritten
     - -
     - -
     - -
     - -
     - -
     - -
   * - *First full pass*, Sign-off, first whole run; build/signoff/citron_bic
     - -
     - as the first full pass
     - sign-off: SIGNOFF FAIL, 23 passed, failed crossings, electrical, clocks, ir, drc and record
     - as the first full pass (slack 72 of 72)
     - -
     - -
     - -
     - 85 V1.S.3 markers of sign-off's drc check
     - -
   * - *First full pass*, Sign-off, second whole run (``--record``); build/signoff/citron_bic/report.json and runs/signoff.csv
     - ended 2026-12-25 03:46
     - as the first full pass
     - sign-off: SIGNOFF FAIL, 24 passed, failed electrical, clocks, ir and drc
     - +17.3 / +237.5 / +416.4 ps
     - -
     - +4.6 ps (shift), +5.7 ps (fast, slow)
     - -
     - 85 V1.S.3 markers of sign-off's drc check (0 router violations)
     - sign-off's cell area 12,169.5 um2, utilization 62.2%
   * - *Netlist simulations and the scan-input hold check*; build/netsim
     - 2026-12-25 03:19 to 03:32
     - as the first full pass
     - netlist simulation: scan 16 of 16, reset and scan-input hold pass; clock switch failed (446 ps low pulse against 455 ps)
     - -
     - -
     - +5.7 ps worst scan-input hold (shift)
     - -
     - -
     - -
   * - *Static IR drop*, Trial; build/irtrial
     - 2026-12-25 03:25 to 03:37
     - -
     - supply grid rebuilt on copies of the placed and routed databases: VDD 5.87% to 1.98%, VSS 6.12% to 1.80% on the placed one
     - -
     - -
     - -
     - -
     - -
     - -
   * - *V1.S.3 markers*; build/v1drc
     - 2026-12-25 04:02 to 04:33
     - -
     - DRC of the V1 and M2 rules on the whole first-pass GDS: 291 V1.S.3 markers, 0 on the copy with 6 nm end-caps
     - -
     - -
     - -
     - -
     - 291 V1.S.3 markers on the whole die
     - -
   * - *First full pass*, Hand-off views; build/flow/logs/handoff.log
     - ended 2026-12-25 04:19
     - as the first full pass
     - ``make handoff``: 13 views
     - -
     - -
     - -
     - -
     - -
     - -
   * - *First full pass*, Clean make signoff; build/flow/logs, build/signoff/citron_bic and make_signoff.log of the clean clone
     - 2026-12-25 03:12 to 04:56
     - c0eeaef
     - GDS and the whole sign-off: SIGNOFF FAIL, 24 passed, failed crossings, electrical, ir, drc and record; check-clocks, check-cells and check-scan-hold passed, and the clock switch simulation log ends without a result
     - +16.4 / +236.6 / +408.5 ps (sign-off: +16.4 / +236.6 / +406.9 ps)
     - 0
     - +9.4 ps (shift), +9.5 ps (fast, slow); sign-off +9.2 ps
     - 0
     - 0 router violations; 82 V1.S.3 markers of sign-off's drc check
     - 13,952 um2, 62%; sign-off's cell area 12,186.5 um2, 87,378 placed cells
   * - make_signoff.log and build/flow/logs/1_synth.log of a second clean clone
     - 2026-12-25 04:56
     - -
     - synthesis, stopped about 18 s in (the log ends in yosys's SHARE pass, no netlist)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make units FLOW_BUILD=build/units``; build/units/logs/1_synth_units.log
     - 2026-12-25 05:33
     - 2616232 (RTL of c81eddc)
     - cells per unit: 78,334 (the design plan, Size)
     - -
     - -
     - -
     - -
     - -
     - -
   * - The same with a copy of flow/synth.tcl changed in one line: without Booth and Kogge-Stone (build/units_no_booth), without ``-D 700`` (build/units_no_delay), every module kept whole (build/units_modules)
     - 2026-12-25 05:36 to 05:39
     - 2616232 (RTL of c81eddc)
     - cells per unit: 76,480, 78,334 and 86,571
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Closure to SIGNOFF PASS*; make_signoff.log, build/flow/logs and build/signoff/citron_bic of the clean clone of 2616232
     - 2026-12-25 05:27 to 07:24
     - 2616232
     - GDS, the whole sign-off and the project's checks: SIGNOFF FAIL, 25 passed, electrical open (58 pins over, 371.9 ps), ir, drc and clocks failing only on stale pending rows; clock switch failed (445 ps at the mux output, 423 ps at a leaf), the other project checks passed
     - +16.5 / +236.7 / +400.3 ps
     - 0
     - +4.7 ps (shift at FF)
     - 0
     - 0 router violations; sign-off drc: 0 beyond 14 stock rules in 51 windows
     - 13,952 um2, 62%; sign-off's cell area 12,186.7 um2, 87,380 placed cells
   * - *Clock switch pulse width*, attempts 1 and 2; build/flow and build/flow2 of a separate checkout
     - 2026-12-25 05:40 to 07:00
     - working tree of 2616232 with the NAND root, then the BUFx12f tree
     - clock tree stage, netlist simulations at SS and FF
     - after repair +0.2 ps (attempt 1), -0.7 ps (attempt 2), fast at SS, placement estimates
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME
     - 2026-12-25 07:27 to 07:47
     - c1ad91e
     - CI passed in 19 min 23 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Closure to SIGNOFF PASS*; make_signoff.log, build/flow/logs and build/signoff/citron_bic of the clean clone that made the closing build
     - 2026-12-25 07:05 to 08:49
     - c1ad91e
     - GDS, the whole sign-off and the project's checks: **SIGNOFF PASS**, 28 passed; clock switch failed (see the record), the other project checks passed
     - +10.2 / +230.4 / +396.1 ps
     - 0
     - +1.9 ps (shift at SS); +9.0 / +9.0 / +3.3 ps at FF
     - 0
     - 0 router violations; sign-off drc: 0 beyond 15 stock rules in 51 windows
     - 13,954 um2, 62%; sign-off's cell area 12,188.2 um2, 87,056 placed cells
   * - *Hand-off views of the closing layout*: restart of the closing build from a fresh clone of d7de907 (``make -n final``, then ``make handoff`` and ``make check-handoff``)
     - 2026-12-25 08:31 to 08:54
     - d7de907
     - every flow stage skipped: ``make -n final`` ran only the stamp checks and ``make -q final`` exited 0, since no stage's inputs differ from c1ad91e; ``make handoff`` ran the hand-off alone, and ``make check-handoff`` passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, niced beside the release run
     - 2026-12-25 09:13 to 09:38
     - 6ef494b
     - CI passed in 24 min 55 s (19 min 23 s on a machine without other runs)
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.0; make_signoff.log, build/flow/logs, build/signoff/citron_bic and build/signoff/release of the clean clone that made the release build
     - 2026-12-25 08:40 to 10:59
     - 20f8bdb
     - GDS, the whole sign-off (SIGNOFF PASS, 28 passed), ``signoff run --release`` (SIGNOFF PASS, 29 passed) and the project's checks: clock switch failed at 453 / 447 ps, the others passed; every figure equal to the closing run's
     - +10.2 / +230.4 / +396.1 ps
     - 0
     - +1.9 ps (shift at SS); +9.0 / +9.0 / +3.3 ps at FF
     - 0
     - 0 router violations; sign-off drc: 0 beyond 15 stock rules in 51 windows
     - 13,954 um2, 62%; sign-off's cell area 12,188.2 um2, 87,056 placed cells
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, Trial on windows; build/eco1 of the project's build folder on the release build of 1.0
     - 2026-12-25 13:57 to 14:03
     - working tree of 205dd6c
     - ECO on the 1.0 database, GDS, the deck on 26 windows of 4 um round the changed stacks, 1.0 and ECO side by side
     - -
     - -
     - -
     - -
     - windows: M4.S.3 42 to 0, M4.S.4 12 to 0, V4.M5.AUX.2 780 to 754, the other 11 rules equal
     - -
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, Sign-off of the ECO; build/signoff/eco1_dev
     - 2026-12-25 14:08 to 14:27
     - working tree of 205dd6c
     - whole sign-off of the ECO: SIGNOFF FAIL, 28 passed, failed frozen (the ECO's layers listed as kept) and record (no rows yet)
     - +10.2 / +230.4 / +396.1 ps
     - 0
     - +1.9 ps (shift at SS); +9.0 / +9.0 / +3.3 ps at FF
     - -
     - sign-off drc: 0 beyond 13 stock rules in 51 windows (20,454 markers)
     - sign-off's cell area 12,188.2 um2; cells added, removed and moved 0
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, Sign-off of the ECO; build/signoff/eco1_frozen
     - 2026-12-25 14:17 to 14:23
     - working tree of 205dd6c
     - ``--only frozen`` with every layer but M3 to M5 and their vias kept: 16 of 16 items passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, Whole die; build/drc_release
     - 2026-12-25 14:24 to 14:48
     - 1ebae1b (working tree)
     - the deck over the whole die of the 1.0 GDS, 42 tiles on 8 cores: FAIL, M4.S.3 has 42, M4.S.4 has 14; counts equal to the closing layout's; written to eco/drc_release_1_0.csv
     - -
     - -
     - -
     - -
     - 100,796 markers in 17 rules
     - -
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, Whole die; build/eco1/drc
     - 2026-12-25 14:55 to 15:25
     - 1ebae1b
     - ``make check-drc-eco`` on the ECO's GDS, 42 tiles on 6 cores: PASS, no rule gained a marker, M4.S.3 and M4.S.4 at 0
     - -
     - -
     - -
     - -
     - 100,714 markers in 15 rules
     - -
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*, project checks and hand-off of the trial ECO build; build/eco1 of the project's build folder
     - 2026-12-25 14:08 to 14:50
     - working tree of 205dd6c
     - check-clocks, check-cells, check-scan-hold, sim-scan and sim-xstate passed, sim-clock-switch failed at 453 / 447 ps; make handoff and make check-handoff passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, niced beside the release run of 1.1
     - 2026-12-25 15:30 to 15:52
     - 1ebae1b
     - CI passed in 1,267 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.1; make_signoff.log, build/flow/logs, build/eco1/logs and build/signoff of the clean clone that made the release build of 1.1
     - 2026-12-25 14:55 to 17:29
     - 1ebae1b
     - GDS of 1.0, the ECO, the whole sign-off of both levels (SIGNOFF PASS, 28 and 29 passed), the project's checks on the ECO's database (clock switch failed at 453 / 447 ps, the others passed) and the whole-die DRC comparison (passed); then make handoff and make check-handoff beside the checks (passed), and signoff run --release on the ECO (SIGNOFF PASS, 30 passed, 17:31 to 17:45)
     - +10.2 / +230.4 / +396.1 ps
     - 0
     - +1.9 ps (shift at SS); +9.0 / +9.0 / +3.3 ps at FF
     - 0
     - 0 router violations; sign-off drc: 0 beyond 13 stock rules in 51 windows; whole die 100,714 markers, M4.S.3 and M4.S.4 at 0
     - 13,954 um2, 62%; sign-off's cell area 12,188.2 um2, 87,056 placed cells
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, on an idle machine
     - 2026-12-25 17:52 to 18:10
     - 076b50f
     - CI passed in 1,076 s, ``signoff validate signoff/citron_bic_eco1.toml`` included
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Clock gating tests of release 1.2*, Function checks; build/signoff/h_tests and build/signoff/h_tests_seed2
     - 2026-12-25 19:53 to 20:03
     - 19b1c0a
     - function checks of the gated RTL passed: bench 9 of 9 and gating bench 4 of 4, lines 94.9%, branches 91.8%, mutants 29 of 30 and 19 of 20 (second draw 27 of 30 and 17 of 20); gating unit benches 12 of 12 verdicts as required
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; counts of 1.1, in a build folder of its own
     - 2026-12-25 18:56 to 19:22
     - working tree of 972cce1
     - the deck over the whole die of 1.1's ECO GDS (release build of 1.1), 42 tiles on 6 cores: counts equal to that release run's, written to flow/drc_release_1_1.csv
     - -
     - -
     - -
     - -
     - 100,714 markers in 15 rules
     - -
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; a copy of 1.0's release build, first run
     - 2026-12-25 19:22 to 19:24
     - working tree of 972cce1
     - fill, filled GDS and the search (26 stacks) ran; the apply step stopped, its check wanting the two vias' M4 boxes equal
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; the same copy
     - 2026-12-25 19:27 to 19:34
     - 57de50e
     - apply (26 of 14,038 stacks), final database, DEF, netlist and GDS, reports of three modes; DEF and netlist equal to 1.1's
     - +10.2 / +230.4 / +393.2 ps
     - 0
     - +9.0 / +9.0 / +4.7 ps at FF
     - -
     - -
     - 13,954 um2, 62%
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; signoff run started by ``make -n signoff`` on the same copy
     - 2026-12-25 19:35 to 20:00
     - working tree of 57de50e
     - SIGNOFF PASS, 28 passed (the project's checks only printed)
     - +10.2 ps fast
     - 0
     - +1.9 ps
     - -
     - sign-off drc: 0 beyond 13 stock rules in 51 windows (20,454 markers)
     - sign-off's cell area 12,188 um2
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; ``make check-drc-die`` on the same copy
     - 2026-12-25 19:35 to 20:11
     - working tree of 57de50e
     - PASS on 6 cores: no rule beyond 1.1's, V1.S.3, M4.S.3 and M4.S.4 at 0
     - -
     - -
     - -
     - -
     - 100,714 markers in 15 rules, equal to 1.1 rule for rule
     - -
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step; the check on 1.0's release GDS, in a build folder of its own
     - 2026-12-25 20:11 to 20:37
     - working tree of 57de50e
     - the arguments of ``make check-drc-die`` on 6 cores: FAIL, M4.S.3 has 42, M4.S.4 has 14, both none on 1.1
     - -
     - -
     - -
     - -
     - 100,796 markers in 17 rules
     - -
   * - ``signoff run --only lock,design,bench`` on the gated RTL, build/signoff/rtl_bench
     - 2026-12-25 18:58 to 18:59
     - working tree of 89500c1
     - locked bench 9 of 9 runs and the lock passed (15 of 15 items); 128 cycles a block, latency 336
     - -
     - -
     - -
     - -
     - -
     - -
   * - tb/release/run.sh: the gated fitter and lock-in against 1.1's modules, build/release_twins
     - 2026-12-25 19:11 to 19:13
     - c269b4b
     - both pass, 476 signals over 120,000 cycles and 615 over 100,000 cycles; with ``--fault`` the lock-in twin fails in cycle 903
     - -
     - -
     - -
     - -
     - -
     - -
   * - build/flow/logs (project build): synthesis and placement of the gated RTL
     - 2026-12-25 19:06 to 19:19
     - 89500c1
     - placement; 75,803 cells from synthesis (1.1: 78,458), 27 ICGx1 RVT
     - -3.0 / +217.2 / +719.8 ps
     - -19.3 ps
     - -9.7 ps before the tree
     - -
     - -
     - 12,878 um2, 59% (outline from this synthesis)
   * - build/flow/logs (project build): tree and routing with the RTL's ICGx1
     - 2026-12-25 19:24 to 19:48
     - a4d06b9
     - tree: insertion 297.4 to 361.8 ps (clk_a), skew 64.4 ps, over the 350 ps limit; global route without overflow; detailed routing killed by the kernel for memory at 80%, beside two other routing runs
     - -0.7 ps fast at global route
     - -0.8 ps
     - +15.0 ps
     - 0
     - -
     - 13,808 um2, 63% after the tree
   * - *Clock tree with the clock gates of release 1.2*, runs 1 and 2 (build folder of their own)
     - 2026-12-25 19:10 to 20:25
     - 40bd05c, 3108d15
     - tree stage; ICGs swapped to ICGx2 SLVT in run 2: insertion 276.7 to 316.8 ps, skew 40.1 ps; routing of run 2 stopped after 66 min
     - +0.1 / +220.3 / +390.8 ps after the tree
     - -
     - +11.4 ps
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, niced beside the first release run of 1.2
     - 2026-12-25 20:44 to 21:02
     - 9eae5e7
     - CI passed in 1,095 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.2, first release run (clean clone, flow on 8 threads)
     - 2026-12-25 20:39 to 22:14
     - 7cc06cd
     - stopped in the final stage's pad search (3 of 30 stacks without a one-cut pad); die 173.83 x 133.92 um; the run script's make handoff then built a final database from the partial table, which is not used
     - +13.6 ps fast, routed, before the ECO rounds
     - 0
     - +8.0 ps fast; shift -9.0 ps, repaired by the shift round
     - 0
     - 0 router violations
     - -
   * - *Power of release 1.1 and the clock gating estimate*, Release 1.2: ``signoff run --only power`` on the first release run's final database, build/signoff/power_rc1
     - 2026-12-25 22:34 to 22:39
     - 487808d
     - power check passed; 86.00 mW (clock 10.09, flops 13.77, logic 16.66, macros 45.48, leakage 1.05); 39.2% of the core clock's sinks behind a gate
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, niced beside the second release run of 1.2
     - 2026-12-25 23:13 to 23:39
     - 6923938
     - CI passed in 1,551 s on a loaded machine; check_floorplan holds the core to 170.100 x 131.760 um
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.2, second release run (clean clone, flow on 14 threads), with the project's checks run beside it
     - 2026-12-25 22:31 to 00:06 (sign-off), checks to 00:17
     - 487808d
     - GDS with 18 grid stacks fixed in the final stage; SIGNOFF PASS, 28 passed; 86.01 mW; project checks pass but the clock switch (453 / 447 / 450 ps), whole-die DRC included (100,851 markers, none in V1.S.3, M4.S.3, M4.S.4); hand-off and --release not run when recorded
     - +14.7 / +234.9 / +393.6 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0 router violations; sign-off drc passed
     - placed cells 86,469; die 23,735 um2
   * - ``make handoff`` and ``make check-handoff`` in the second release run's build folder of 1.2 (doc/integration.rst)
     - 2026-12-26 00:38 to 01:03
     - 487808d
     - 14 hand-off views; every check passed: 384 Liberty figures within 1.02 ps, OpenSTA alone on netlist, SPEF and SDC: setup equal, hold +8.8 against +9.5 ps
     - +14.7 / +234.9 / - ps (OpenSTA alone)
     - -
     - +8.8 ps at FF (OpenSTA alone)
     - -
     - -
     - -
   * - *Power of release 1.1 and the clock gating estimate*, Release 1.2: power_nets.py, power_groups.py and gating_share.py on the second release run's database (logs lost with the machine)
     - 2026-12-26, after 01:03
     - 487808d
     - power by kind, unit and group; 3,927 of 10,021 core flops behind a gate, 38.6% of their edges gated off
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.2, third release run (clean clone, flow on 14 threads)
     - 2026-12-26 00:38 to after 01:48
     - 31d2a40
     - cut off in the final ECO round of shift when its machine was shut down; the stage logs written by then equal the second run's; no result kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.2, the release run (clean clone, flow on 14 threads), then ``make handoff``, ``make check-handoff`` and ``signoff run --release`` in the same folder
     - 2026-12-26 02:25 to 04:30 (make signoff), to 05:06 (--release)
     - 242adcd
     - GDS with 18 grid stacks fixed in the final stage; SIGNOFF PASS, 28 passed, --release 29 passed; 86.01 mW; project checks pass but the clock switch (453 / 447 / 450 ps); whole-die DRC passes (100,851 markers, none in V1.S.3, M4.S.3, M4.S.4); hand-off checks pass; runs/signoff.csv unchanged from the second run
     - +14.7 / +234.9 / +393.6 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0 router violations; sign-off drc passed
     - placed cells 86,469; die 23,735 um2
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, beside the release run's hand-off
     - 2026-12-26 04:33 to 04:51
     - 242adcd
     - CI passed in 1,053 s, apt packages installed on a new machine
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Power of release 1.1 and the clock gating estimate*, Release 1.2: the three power scripts on the release run's database and its --release sign-off folder
     - 2026-12-26 05:06
     - 242adcd
     - every figure that the record quotes equal to the second run's; 86.011 mW
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, on the records of release 1.2
     - 2026-12-26 05:07 to 05:24
     - 30016db
     - CI passed in 1,006 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Bench and mutation check on the whole RTL*, Answers to the survivors of 1.2: ``--only mutants``, first draw, on release 1.2's RTL
     - 2026-12-26 05:44 to 05:49
     - 54e2b7f
     - mutants 29 of 30 and 19 of 20 (survivors 0 and 100)
     - -
     - -
     - -
     - -
     - -
     - -
   * - same record: ``--only mutants --seed 2`` on release 1.2's RTL
     - 2026-12-26 05:44 to 05:49
     - 54e2b7f
     - mutants 27 of 30 and 17 of 20 (survivors 1, 4, 23, 95, 97, 102)
     - -
     - -
     - -
     - -
     - -
     - -
   * - same record: the second bench under Verilator on copies of the RTL outside the repository, one mutant written into each, and on the RTL (scratch builds)
     - 2026-12-26 05:52 to 06:08
     - 54e2b7f and working tree
     - each new run fails on its mutant and passes on the RTL; a first paced-fit run showed the framer's flush in an empty slot and was not kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - same record: ``--only lock,design,bench,mutants,coverage`` and ``--only mutants --seed 2`` with the three new runs, before the framer fix
     - 2026-12-26 05:57 to 06:01
     - working tree on 54e2b7f
     - passed; 30 of 30 and 19 of 20; second draw 30 of 30 and 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - same record: the same two runs with the framer fix, the pauses run's first pause after block 0 and the coefficient store's unit bench
     - 2026-12-26 06:08 to 06:13
     - 3f7f269 (its working tree)
     - passed: bench 15 items, lines 94.9%, branches 91.8%; 30 of 30 and 19 of 20; second draw 30 of 30 and 17 of 20; unit benches pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 1.3: ``make signoff`` in a fresh clone with an empty build folder, flow on 14 threads (clean clone)
     - 2026-12-26 06:15 to 08:12
     - 3f7f269
     - final GDS; SIGNOFF PASS (28 checks); project checks pass but sim-clock-switch (452 / 445 / 447 ps, listed); check-drc-die passes (100,878 markers)
     - +13.0 / +233.2 / +408.6 ps
     - 0
     - +8.9 ps
     - 0
     - 0 router violations; sign-off drc passed
     - placed cells 88,765; die 23,735 um2
   * - same release run: ``make handoff``, ``make check-handoff``, ``signoff run --release``
     - 2026-12-26 08:12 to 08:45
     - 3f7f269
     - 14 views; check-handoff passed (384 Liberty figures within 0.84 ps, OpenSTA alone equal to the flow); ``--release`` SIGNOFF PASS, 29 checks (record 17 of 17)
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Power of release 1.1 and the clock gating estimate*, Release 1.3: the power scripts on the release run's database and the sign-off folder of its ``make signoff``
     - 2026-12-26 07:47
     - 3f7f269
     - 86.942 mW; gated groups within 0.03 mW of 1.2's; coverage unchanged
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make check-drc-stock`` on the release run's whole-die report
     - 2026-12-26 08:16
     - 3f7f269
     - fails on the same eight rules as 1.1 and 1.2, as listed
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Clock switch pulse width*, Release 1.3: tb/netlist/clock_pulse_sta.tcl on the final databases of the release runs of 1.2 and 1.3, and the trace of the worst leaf on each
     - 2026-12-26 08:48 to 09:02
     - 3f25a10 (scripts), databases of 242adcd and 3f7f269
     - mux output 452.9 / 453.0 ps high at SS; worst leaf 445.5 / 444.0 ps low; a third delay buffer on 1.3's path
     - -
     - -
     - -
     - -
     - -
     - -
   * - release run of 1.3: ``make handoff`` and ``make check-handoff`` again in the same clone and build folder, at the commit whose integration notes describe 1.3
     - 2026-12-26 08:47 to 09:06
     - 3f25a10
     - 14 views; check-handoff passed with the same figures (384 within 0.84 ps, OpenSTA alone equal to the flow)
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, beside the second hand-off
     - 2026-12-26 08:46 to 09:05
     - 3f25a10
     - CI passed in 1,124 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, on the records of release 1.3
     - 2026-12-26 09:09 to 09:28
     - 7079dff
     - CI passed in 1,105 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - *The 1,200 MHz speed grade*, Release 1.3 at 833 ps: flow/report.tcl with ``GRADE=1200 STAGE=route`` in each mode and scripts/grade_paths.tcl in fast, on the final database of 1.3's release run
     - 2026-12-26 10:11 to 10:36
     - 6c92685 (scripts), database of 3f7f269
     - 780 endpoints fail in fast, all in the arithmetic; slow, shift, ports, crossings, resets and SRAM paths pass
     - -60.7 / +233.2 / +337.1
     - -17,412.8
     - +8.9
     - -
     - -
     - -
   * - ``make units`` of 1.3's RTL at ABC targets of 700 and 624 ps (build folders of their own)
     - 2026-12-26 10:40 to 10:45
     - 3f7f269 with 4b1fad8's synthesis script
     - the same cells in every unit at both targets (FFT 19,383, inverse FFT 21,289)
     - -
     - -
     - -
     - -
     - -
     - -
   * - first 2.0 round: synthesis to the tree in build/flow, flow on 14 threads (logs of the first attempt, stopped in global placement to take the later RTL, are overwritten)
     - 2026-12-26 10:32 to 12:05
     - d8285ae
     - synthesis 84,547 cells (8,070 BUFx2); global placement -151.3 ps (lock-in integrator add); placement -11.3 ps, 89,474 cells; tree insertion 313.4 / 316.1 ps, skew 36.7 ps; after the tree's setup repair -4.6 ps on 4 endpoints; stopped in the tree's reports to take the next RTL
     - -11.3 / +282.6 / - (placement)
     - -551.4 (placement)
     - -8.7 (placement, before hold repair)
     - -
     - -
     - 13,751 um2, 61% (placement)
   * - ``signoff run --only power`` on the first 2.0 placement, in a folder of its own
     - 2026-12-26 11:55 to 11:59
     - 1fd946b
     - failed: the power check extracts the routing, and a placement has none, so 2.0's first power figure comes from its first routed layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff run --only lock,design,bench,mutants,coverage`` at 1,100 MHz and ``--only lock,design,bench`` of citron_bic_1200 on the first 2.0 RTL
     - 2026-12-26 10:32 to 10:39
     - d8285ae
     - bench 15 of 15 at both periods (latency 336); coverage 95.0% lines, 91.8% branches; mutants 96.7% and 95.0%, survivor 100 as in 1.3
     - -
     - -
     - -
     - -
     - -
     - -
   * - synthesis of the second 2.0 RTL in a folder of its own
     - 2026-12-26 12:18 to 12:22
     - 7be784e (working tree)
     - 80,239 cells, 5,095 BUFx2
     - -
     - -
     - -
     - -
     - -
     - -
   * - *Releases*, Release 2.0: ``make signoff`` in a fresh clone of ae6ecda with an empty build folder, flow on 14 threads (clean clone)
     - 2026-12-26 12:24 to 15:32
     - ae6ecda
     - placement -3.6 ps (ideal clocks, 85,951 cells with taps); tree insertion 331.3 / 332.8 ps in the flow's report, -0.03 ps after its repair; global route -13.3 ps after repair, routed +3.9 ps at 833 ps, ECO with nothing to repair; citron_bic SIGNOFF PASS (88.60 mW), citron_bic_1200 SIGNOFF FAIL on the second bench (coverage, mutants), every layout check of it passing; of the project's checks the clock switch at both grades and the whole-die DRC (GATE.S.1, 22 markers) fail
     - +3.9 / +284.4 / +343.5 at 833 ps (flow); +77.6 / +284.4 / +419.5 at 909 ps
     - 0.0
     - +9.0
     - 0
     - 0 router violations; whole die 104,702 markers
     - 12,799 um2 cell area (sign-off)
   * - release run of 2.0: ``make handoff`` and ``make check-handoff`` from a clone of d032dd7 on the same build folder
     - 2026-12-26 14:06 to 14:49
     - d032dd7
     - 22 views; LEF and GDS checks pass, 768 Liberty figures within 1.19 ps; OpenSTA alone equals the flow in fast at both grades and fails in slow (+289.0 against +284.4 ps)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff run --only bench,coverage`` of citron_bic_1200 with the second bench's fix, on the release run's layout
     - 2026-12-26 14:12 to 14:17
     - 0a56e06 (working tree)
     - bench 15 of 15, coverage 3 of 3
     - -
     - -
     - -
     - -
     - -
     - -
   * - release run of 2.0: ``signoff run --release`` of both levels from a clone of e1edc40 on the same build folder
     - 2026-12-26 14:21 to 14:42
     - e1edc40
     - SIGNOFF PASS citron_bic, 29 checks; SIGNOFF PASS citron_bic_1200, 29 checks (95.12 mW at 1,200 MHz)
     - +77.6 / +288.3 / +427.8 (909 ps); +3.9 / +288.3 / +351.8 (833 ps)
     - 0.0
     - +3.5 (shift at SS)
     - -
     - 20,629 markers of stock rules (sampled windows)
     - -
   * - scripts/grade_paths.tcl on the release run's final database at 833 ps, margin 150 ps
     - 2026-12-26 13:45 to 13:50
     - ae6ecda (database), 4b1fad8 (script)
     - 2,462 endpoints within 150 ps, none failing; SLVT 9.7%
     - +3.9 / - / -
     - 0.0
     - -
     - -
     - -
     - -
   * - power scripts on the release run's database and make signoff's sign-off folder of citron_bic
     - 2026-12-26 14:04 to 14:08
     - ae6ecda
     - by unit: transforms +1.38 mW against 1.3, 0.38 mW of logic unattributed
     - -
     - -
     - -
     - -
     - -
     - -
   * - tb/netlist/clock_pulse_trace.tcl on the release run's final database, worst leaf
     - 2026-12-26 14:47 to 14:50
     - ae6ecda
     - leaf 465.7 ps high / 444.3 ps low at SS, four delay buffers before the leaf buffer
     - -
     - -
     - -
     - -
     - -
     - -
   * - the flow's report order checked on the release run's database, mode slow at 909 ps (SDC then SPEF, and SPEF then SDC)
     - 2026-12-26 14:52 to 14:56
     - ae6ecda
     - +284.4 ps with the SDC read first (reference u_ifft.u_cmul_32.data_out[21]), +289.0 ps with the SPEF first (u_ifft.delay64_write_address[2])
     - - / +284.4 or +289.0 / -
     - -
     - -
     - -
     - -
     - -
   * - hand-off script on 1.3's release database in a folder of its own (first with fast_1200 views written over fast's, then with the fix)
     - 2026-12-26 12:49 to 13:35
     - 1fd946b, then d032dd7's working tree
     - 22 views named after their view after the fix
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, beside the release run
     - 2026-12-26 13:32 to 14:14
     - 29c04f7
     - CI passed in 2,515 s on the loaded machine
     - -
     - -
     - -
     - -
     - -
     - -
   * - tb/release/run.sh (the fitter and lock-in beside 1.1's modules)
     - 2026-12-26 13:32 to 13:52
     - 29c04f7
     - fitter passes (533 signals); lock-in fails on 16 signals inside the derotator's carry-save rows and final add, which 2.0 splits differently; the other 224 equal
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, on the records of release 2.0
     - 2026-12-26 15:11 to 16:02
     - 5607b37
     - CI passed in 2,912 s, beside the release run's whole-die DRC
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff run --only bench`` of citron_bic on the mended RTL
     - 2026-12-27 00:55 to 00:57
     - 42544ca (working tree)
     - bench 15 of 15, latency 336 cycles
     - -
     - -
     - -
     - -
     - -
     - -
   * - placement of the mended RTL in a folder of its own, flow on 8 threads
     - 2026-12-27 00:53 to 01:28
     - 48a3afd
     - synthesis 80,198 cells; placement -22.2 ps at 833 ps (ideal clocks), worst paths in the twiddle multipliers
     - -22.2 / +271.7 / +616.4 at 833 ps (placement)
     - -980.8
     - -9.7 (before repair)
     - -
     - -
     - -
   * - *Releases*, Release 2.1: ``make signoff`` in a fresh clone of 6f751f3 with an empty build folder, flow on 14 threads, moved to bda39d3 before the sign-off stage (clean clone)
     - 2026-12-27 01:32 to (running at 06:15)
     - 6f751f3, bda39d3
     - placement -22.2 ps (ideal clocks, the same figure at 8 threads); tree +0.1 ps after its repair; global route -8.6 ps after repair; routed +10.4 ps at 833 ps; ECO of shift repaired hold -4.8 ps with 15 cells; citron_bic SIGNOFF PASS (88.74 mW), citron_bic_1200 SIGNOFF PASS (95.28 mW); check-clocks, check-cells and check-scan-hold pass, the clock switch at 1,100 MHz fails (453 / 445 / 448 ps), the 1,200 MHz switch had not ended
     - +8.6 / +289.6 / +208.8 at 833 ps (flow); +82.3 / +289.6 / +284.8 at 909 ps
     - 0.0
     - +5.8 (shift at FF)
     - 0
     - 0 router violations; whole die 104,889 markers, no GATE.S.1 (run beside it)
     - 12,793 um2 cell area (sign-off)
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, on the mended RTL with the five new runs of the second bench
     - 2026-12-27 02:57 to 03:25
     - 4ef331d
     - failed: the mutation check could not build the second bench against its netlists (``dut.core_clk`` of ``leaving_block``); every earlier step passed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff run --only bench,mutants,coverage`` of citron_bic with ``leaving_block`` on clk_a alone
     - 2026-12-27 03:31 to 03:38
     - bda39d3 (working tree)
     - bench 15 of 15, coverage 95.1% / 91.9%, mutants 29 of 30 and 19 of 20 by the locked bench alone
     - -
     - -
     - -
     - -
     - -
     - -
   * - release run of 2.1: ``make handoff`` and ``make check-handoff`` in the clean clone at bda39d3, on its build folder
     - 2026-12-27 03:38 to 04:49
     - bda39d3
     - 22 views; LEF and GDS checks pass, 768 Liberty figures within 0.87 ps; OpenSTA alone equals the flow's report in every mode at both grades (fast +82.3 and +8.6 ps, slow +289.6 ps, hold +8.4 ps)
     - -
     - -
     - -
     - -
     - -
     - -
   * - rehearsal of ``.ci/run`` in a fresh clone with an empty HOME, beside the release run's sign-off and hand-off
     - 2026-12-27 03:38 to 04:51
     - bda39d3
     - CI passed in 4,370 s, on a machine loaded by the release run
     - -
     - -
     - -
     - -
     - -
     - -
   * - release run of 2.1: ``signoff run --release`` of both levels at bda39d3 on the clean clone's build folder, folders of their own
     - 2026-12-27 04:22 to 05:36
     - bda39d3
     - SIGNOFF PASS citron_bic, 29 checks; SIGNOFF PASS citron_bic_1200, 29 checks
     - +82.3 / +289.4 / +283.8 (909 ps); +8.6 / +289.4 / +207.8 (833 ps)
     - 0.0
     - +3.7 (shift at SS)
     - -
     - 21,574 markers of stock rules (sampled windows)
     - -
   * - release run of 2.1: sim-scan, sim-xstate and check-drc-die with the Makefile's commands beside ``make signoff``, on its netlist and GDS, into folders of their own
     - 2026-12-27 05:34 to 06:10
     - bda39d3
     - sim-scan 16 of 16 chains (11,196 flops), sim-xstate passes, check-drc-die passes (no GATE.S.1, V1.S.3, M4.S.3, M4.S.4 at 0)
     - -
     - -
     - -
     - -
     - whole die 104,889 markers
     - -
Scratch folders in which the check scripts were developed (build/checks, build/backend/scratch apart from the two runs above, build/netsim/bad) checked scripts rather than the design and are not listed.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - *First synthesis: cells per unit*
     - the floorplan is sized from the synthesized netlist, not from the plan's estimates
   * - *Constraints of the three modes*
     - shift keeps its hold checks between the trees; the resets are bounded from their pins; scan_en gets its buffer tree in placement
   * - *Setup repair at placement*
     - setup repair at placement works on the worst endpoint, 300 moves at most
   * - *CI flow: scan pins in the functional modes*
     - the scan pins take no port delay in fast and slow and are bounded by ``set_max_delay``
   * - *Placement of the whole design*
     - the macro channels keep their blockages through legalization
   * - *Fast-mode setup: arithmetic pipelining and the ABC delay target*
     - the final adds are split over two cycles, the butterfly selects are registered a cycle ahead, and ABC aims at 700 ps; the RTL is frozen on this
   * - *Coverage of the RTL by the bench*, *Bench and mutation check on the whole RTL*
     - the mutation check reads the register block; the spans run joins the bench
   * - *Clock tree and its repair*
     - no buffers on the clock pins, a root buffer at the OR3, the SRAM clock pins off the flop tree; tie cells cloned and the mux flops buffered
   * - *Routing, ECO and the final layout*
     - the ECO rounds read the extracted parasitics from a file, so the router's patches stay
   * - *First full pass: tree, routing, GDS and the whole sign-off*
     - the crossings are listed; electrical, clocks, ir and drc stay open
   * - *Netlist simulations and the scan-input hold check*
     - the clock switch's pulse width stays open
   * - *Static IR drop*
     - the macro grid's M5 straps go to a 1.8 um pitch
   * - *V1.S.3 markers*
     - the grid's M1 to M2 vias get 6 nm M2 end-caps
   * - *Metal-only ECO of release 1.0: the grid's M4 pads*
     - the 26 grid stacks beside a router tip get one V3 and one V4 cut under a shorter M4 pad, as a metal-only ECO on the 1.0 database; [frozen] lists the layers that the ECO leaves alone
   * - *Releases*, Release 1.1
     - release 1.1 is commit 1ebae1b, with the hand-off views from the ECO's database
   * - *Whole-die DRC with the kit's deck*, Final stage with the pad step
     - the pad fix is a step of the final stage and the ECO level is retired; make signoff's whole-die DRC fails on V1.S.3, M4.S.3, M4.S.4 and on any rule that 1.1 does not break
   * - *Releases*, Release 1.2
     - release 1.2 is commit 242adcd: 22 clock gating groups, 86.01 mW on the workload against 1.1's 98.93 mW, hand-off views from its release run's database
   * - *Bench and mutation check on the whole RTL*, Answers to the survivors of 1.2
     - the framer flushes only in a live slot (an empty slot after a run's first block dropped that block); three new runs of the second bench and the coefficient store's unit bench in make ci answer the survivors of 1.2's draws
   * - *Releases*, Release 1.3
     - release 1.3 is commit 3f7f269, 1.2 with the framer fix on a new layout: 86.94 mW, fast setup +13.0 ps, hand-off views from its release run's database
   * - *The 1,200 MHz speed grade*
     - the grade is one parameter of the constraints and the flow closes at 833 ps; the arithmetic is fixed without a register (copied select registers, 4:2 trees, prefix adders kept through ABC)
   * - *Releases*, Release 2.0
     - release 2.0 is commit e1edc40, both grades on one layout: 88.60 mW at 1,100 MHz, +3.9 ps at 833 ps, SIGNOFF PASS of both levels with the release bars
   * - *Faults at the ports after release 2.0*
     - the framer marks the broken block and the block before it dropped by number, a leaving block leaves whole, a core reset keeps a snapshot on its way, and only a changed configuration restarts the lock-in period
   * - *Releases*, Release 2.1
     - release 2.1 is commit bda39d3, both grades on one new layout with the tie cells padded: SIGNOFF PASS of both levels in one ``make signoff``
