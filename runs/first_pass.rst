First full pass: tree, routing, GDS and the whole sign-off
==========================================================

Run: the RTL of commit c81eddc (the frozen RTL), built in build/flow with 6 threads: ``make place`` (synthesis,
floorplan, global placement with the scan chains, repair and detailed placement), ``make cts``, ``make route`` and
``make final`` (the ECO rounds in fast and shift, fill, the final database, netlist and GDS). Then ``signoff run
signoff/citron_bic.toml -j 8``, whole, and the project's checks (``make check-cells check-clocks check-scan-hold
sim-xstate sim-scan sim-clock-switch``) on that database.

The clock-tree stage ran with flow/cts.tcl as it stood before its last two changes (the tie-cell cloning and a
buffer between each clock pin and the clock mux's control flops), which came from the sign-off of an earlier layout
(runs/route.rst) while this run was under way. The later stages are those of commit c0eeaef. This database therefore
still shows the two faults that those changes mend, and the changed stage has not yet been through a whole run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 78,456 cells, 12,101 um2 with the macros
   * - placement (ideal clocks)
     - fast -3.7 ps (TNS -32 ps, 35 endpoints), slow +216.5 ps, shift +655.2 ps, hold -9.9 ps
   * - clock tree and repair
     - fast +0.1 ps, slow +220.3 ps, shift +384.0 ps; hold +12.9, +13.2 and +15.0 ps
   * - global route
     - no overflow (17.3% of M2 to M7 used), fast -55.4 ps before its repair and -1.9 ps after
   * - detailed route
     - 0 router violations, 38 min 36 s, 19.7 GB at most
   * - final (extracted parasitics)
     - fast +17.3 ps, slow +237.5 ps, shift +418.4 ps; hold +5.7, +5.7 and +4.6 ps; the ECO rounds found nothing
   * - area
     - 13,935 um2 of cells and macros, 62% of the core; 86,986 placed cells, 5.3% of them SLVT

Sign-off
--------

The first whole run ended in ``SIGNOFF FAIL``, 23 checks passed. Among them slack (72 of 72 items), bench, gatesim on both
netlists, equiv, rtl, coverage, mutants, lvs, routing, grid, macros, power (98.9 mW), sdc, constrained and exceptions.
It failed these:

- crossings: no crossing was listed in the configuration. The synchronizers, the held configuration and snapshot
  words and the reset synchronizers are now listed, and ``--only crossings`` passes on this database (8 of 8).
- electrical: 37 pins over the 320 ps slew limit, up to 5.5 ns at ``u_clock_mux.u_reset_a.stage_1/D``. Synthesis
  maps every constant to one of two tie cells, which the resizer leaves alone. flow/cts.tcl now clones them to their
  loads (``repair_tie_fanout``) before the tree.
- clocks: ``clk_a, clk_b: drives 7 registers with no tree between`` in every mode, and a clock slew of 79.8 ps at TT
  (limit 60 ps) at ``u_clock_mux.u_reset_a.stage_1/CLK``, one of those seven. flow/cts.tcl now gives them a BUFx4 of
  their own on each source.
- ir: ``drop/VDD: 5.8761 % (at most 3), 41.1 mV at u_ifft.u_delay32.u_macro`` and ``drop/VSS: 6.117 %``. The grid
  of flow/pdn.tcl is not changed yet.
- drc: ``rule/V1.S.3: 85 of 'Min. corner-to-corner spacing between two V1 instances'`` in the 51 windows that the
  deck sampled, near (78, 20) um and elsewhere. Stock blocks do not show this rule; the cause is not found.
- record: there was no runs/signoff.csv yet.

A second whole run (``--record``, which wrote runs/signoff.csv) with the crossings listed ended in ``SIGNOFF FAIL``
with 24 checks passed and electrical, clocks, ir and drc failed as above. Its figures: setup slack +17.3 ps, hold
slack +4.6 ps, 98.9 mW, 78,449 cells from synthesis as sign-off counts them, wire length 337,000 um. Those four
failures stand in signoff/pending.

Project checks
--------------

check-cells, check-clocks, check-scan-hold, sim-xstate and sim-scan passed, with the figures of the README's target
table. The clock switch is recorded in runs/netlist_sims.rst.

Hand-off views
--------------

``make handoff`` on the same database wrote its 13 views to build/flow/handoff in 14 minutes with 2 threads: the
GDS, the abstract LEF, the netlist, one SPEF, the SDC of fast and slow, Liberty models of fast and slow at SS, TT and
FF, and the pin order. doc/integration.rst describes them. They come from a layout that is not signed off.

Clean make signoff
------------------

``make signoff`` of commit c0eeaef (the tree stage with its two fixes, before the crossing list, the SRAM grid and
the V1 end-caps) ran from a clean clone with 6 threads beside this pass. Its sign-off run ended in ``SIGNOFF FAIL``
with 24 checks passed. clocks passed 21 of 21, so the buffer for the clock mux's control flops mends the tree and
clock-slew items. electrical still failed, but with 61 pins over at SS up to 377 ps (``_084211_/A``) instead of 5.5
ns, so the cloned tie cells mend the worst of it and something else is left. ir (5.88%, 6.12%) and drc (82 V1.S.3)
failed as before, crossings failed because that commit had no crossing list, and record because it had no
runs/signoff.csv. Its own checks were still running when this record was written.
