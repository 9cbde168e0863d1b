Runs
====

.. list-table::
   :header-rows: 1

   * - record
     - stage
     - change
     - before
     - after
   * - synth_units.rst
     - synthesis
     - first synthesis of all units, cells per unit
     - plan: 47,600 cells
     - 79,041 cells by unit, 79,168 flat (1.66 times the plan)
   * - constraints.rst
     - constraints
     - shift hold exceptions only where clocks differ; resets bounded from their pins; scan_en freed for
       electrical repair
     - exceptions note (false path inside one clock); shift setup -3,256 ps (reset) and -57,007 ps (scan_en)
     - no note; shift setup +715 ps
   * - repair_timing.rst
     - placement
     - setup repair on the worst endpoint, 300 moves
     - first pass unfinished after 15 min
     - placement stage about 5 to 10 min; -231.8 to -112.5 ps (with stand-in transforms)
   * - ci_flow.rst
     - CI
     - scan pins without port delays in fast and slow, bounded by set_max_delay
     - early sign-off sdc 28 of 32
     - sdc 32 of 32, SIGNOFF PARTIAL
   * - place.rst
     - placement
     - whole design placed, 16 chains
     - fast -197.5 ps, slow +22.7 ps after global placement
     - fast -74.8 ps (target -45), slow +145.4 ps (target -57), shift +715.3 ps, hold -9.5 ps at FF
   * - rtl_timing.rst
     - placement
     - final adds split over two cycles, butterfly selects a cycle ahead, ABC given a 700 ps logic target
     - fast -74.8 ps (476 endpoints), 79,168 cells
     - fast -3.7 ps (35 endpoints, TNS -32 ps), slow +216.5 ps, 78,456 cells
   * - coverage.rst, bench_mutants.rst
     - bench
     - register block read by the mutation check; spans run and new phases and switch cases
     - branches 81.9%, mutants 25 of 30 (register block kept out)
     - lines 94.8%, branches 91.8%, mutants 29 of 30 and 19 of 20
   * - cts.rst
     - clock tree
     - clock-pin buffers taken out, a root buffer at the OR3, one buffer a SRAM off the flop tree
     - insertion up to 458 ps, skew 115 ps
     - insertion 310 ps, skew 22.5 ps, clk_a to clk_b 0.9 ps (earlier RTL)
   * - route.rst
     - routing, GDS
     - ECO rounds read the extracted parasitics from a file, so the router's patches stay
     - 15,083 Min_Area and 7,366 Corner_Spacing markers in sign-off's routing check
     - routing 6 of 6; fast +9.5 ps, hold +1.4 ps; 0 overflow, 0 router violations (earlier RTL)
   * - first_pass.rst
     - whole sign-off
     - frozen RTL to GDS, whole ``signoff run`` and the project's checks
     - no routed database of the frozen RTL
     - fast +17.3 ps, hold +4.6 ps, overflow 0, router violations 0, DRC 85 (V1.S.3), 13,935 um2; SIGNOFF FAIL on
       electrical, clocks, ir, drc
   * - netlist_sims.rst
     - netlist simulation
     - clock switch with the clock network's SDF, scan shift, four-state reset, scan-input hold
     - RTL clock-switch bench only
     - scan 16 of 16, reset and hold pass; clock switch 446 ps low at the mux output against 455 ps
   * - ir_drop.rst
     - power grid
     - macro grid's M5 straps at 1.8 um instead of 5.4 um (trial on the placed database)
     - 5.87% VDD, 6.12% VSS
     - 1.98% VDD, 1.80% VSS in the trial; not yet through the flow
   * - drc.rst
     - DRC
     - cause of the V1.S.3 markers; 6 nm M2 end-caps on the grid's M1 to M2 vias tried on a copy of the layout
     - 291 V1.S.3 markers on the whole die (85 in sign-off's sample)
     - 0 on the copy; in the flow since, not yet through a whole run
