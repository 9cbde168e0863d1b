Routing, ECO and the final layout
=================================

Run: ``flow/route.tcl``, ``flow/eco.tcl`` (mode fast, then shift), ``flow/finish.tcl`` and the GDS stream-out on the
clock tree of runs/cts.rst, 8 threads, in a build folder of their own. Timing is ``flow/report.tcl`` with
``STAGE=route``: propagated clocks, parasitics extracted by the kit's rules (rcx_patterns.rules) and read back for
each corner.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of every layer held back. The global route had no
overflow and left most of the upper layers free::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              636830        264155           41.48%             0 /  0 /  0
    M3              761304        254889           33.48%             0 /  0 /  0
    M4              585985         49204            8.40%             0 /  0 /  0
    M5              580693         19815            3.41%             0 /  0 /  0
    Total          3341625        590782           17.68%             0 /  0 /  0

On the global route's parasitics mode fast stood at -33.2 ps (TNS -4.11 ns, 315 endpoints), against -6.9 ps on
placement parasitics after the tree. The stage repairs there in fast (setup on every violating endpoint, then hold
with the 15 ps margin) and routes the changed nets again incrementally. Repair resized 2,027 cells (1,925 threshold
swaps), removed 17 buffers and added 101 hold buffers, which left -3.4 ps (TNS -3.9 ps) and hold at +12.3 ps.

Detailed route
--------------

The detailed route took five passes and ended clean::

    [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 19017.
    [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 1567.
    [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 743.
    [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 26.
    [INFO DRT-0195] Start 4th guides tiles iteration.   Number of violations = 0.
    Router violations: 0

It laid 343,733 um of wire (M2 135,545, M3 152,754, M4 42,847, M5 10,999, M6 795, M7 790) with 853,664 vias, in
34 minutes 43 seconds on 8 threads, peaking at 19.5 GB; pin access took another 4 minutes. The kit has no antenna
rules and no diode cell, so ``repair_antennas`` has nothing to do (GRT-0246) and ``check_antennas`` finds 0 nets.

The route in this record is the second one. The first, from the same global route, also ended with 0 violations
after five passes (32 minutes 42 seconds), but its database was never written: the stage script was edited while it
ran, and OpenROAD reads its script as it goes, so the line after the router failed. The detailed route was then
run again from the saved global route (5_grt.odb) with the same commands. The edit took out an explicit
``pin_access`` ahead of the global route, which had cost 4 minutes and is done again by the router.

ECO
---

``flow/eco.tcl`` reads the routed database in one mode with the parasitics of that mode's report and stops there when
setup at SS and hold at FF both pass. Otherwise it repairs under incremental global routing: setup and hold (5 ps
hold margin), legalization with the unchanged cells locked, then every signal wire is destroyed, the changed nets
are routed globally and the detailed router draws the design again along the guides. The make flow runs it in fast
and then in shift (scan_en free), and finishing reads its output.

The round reads the parasitics that the mode's report extracted in a session of its own (``SPEF``), because
``extract_parasitics`` drops the router's patches from the database it runs on. The first version extracted in the
ECO session itself and wrote that database on, and sign-off then found 15,083 Min_Area and 7,366 Corner_Spacing
markers on M2 and M3 among others; see below.

On this database both rounds found nothing to do (fast +9.5 ps setup and +6.8 ps hold, shift +1.4 ps hold) and
passed the database on unchanged, 3 minutes each. The repair branch was tried once, by hand, on the routed database
with a 10 ps hold target: it added 5 hold buffers and destroyed the wires of the 10 nets they touched, but the
router's first pass had run into 1.4 million markers by 60% of the design, and the run was stopped. The cause was
not found (that session had also extracted the parasitics itself). The branch therefore destroys every signal wire,
which costs a full detailed route (about 40 minutes). That version has not been run, since no round has had
anything to repair since.

Final figures
-------------

Timing of 6_final.odb from ``make final`` (flow/report.tcl, ``STAGE=route``), setup at SS and hold at FF, with the
SDC's uncertainty and derates:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - fast (909 ps)
     - +9.5 ps, TNS 0
     - +6.8 ps
   * - slow (1,136 ps)
     - +229.7 ps, TNS 0
     - +6.8 ps
   * - shift (scan_en free)
     - +411.6 ps, TNS 0
     - +1.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement parasitics)
     - routed
   * - clk_a insertion, core tree
     - 287.7 to 310.2 ps
     - 263.0 to 294.2 ps
   * - clk_a insertion at the SRAMs
     - 289.0 to 302.3 ps
     - 263.0 to 279.2 ps
   * - skew, core tree
     - 22.5 ps
     - 31.1 ps
   * - clk_b minus clk_a, largest at a sink
     - 0.9 ps
     - 1.5 ps
   * - reg_clk insertion
     - 271.2 to 288.6 ps
     - 248.8 to 264.4 ps
   * - global route overflow
     - 0
     -
   * - router violations
     -
     - 0
   * - cell area, utilization
     - 14,198 um2, 63%
     - 14,207 um2, 63%
   * - SLVT cells
     -
     - 9,330 of 91,134 (10.2%)

The routed tree is faster than its estimate, since the M5 estimate is pessimistic for the short leaf nets, and the
SRAM clocks now come at the early end of the spread. The GDS has 1,184,542 via cuts on V1 to V7 for 853,664 vias on
the signal nets of the DEF. Streamed with a technology file made for another folder, the same DEF gave a GDS with
330,878 (the supply grid's and the cells' own) and only warnings from KLayout, and ``flow/gds_vias.py`` failed it.

Runtime on 8 threads: global route and its repair 10 minutes (loading and pin access included), detailed route
39 minutes with pin access, each ECO round 3 minutes, fill and the final files 1 minute, GDS 20 seconds, each
routed report 2.5 minutes.

Layout
------

runs/route.png (``make image-route``, flow/layout_image.py from 6_final.def): macros grey along the north edge, scan
flops blue, clock buffers red, other buffers and inverters green, other logic orange, taps and fill light grey.

The filler is FILLER and FILLERxp5 in all three threshold flavours, since the placer wants each gap filled with the
implant of its neighbours (DPL-0050 with one flavour only). No decap cells are placed: they carry M1 shapes, and
added after routing they can break spacing to the wires.

The GDS is streamed by the platform's def2stream.py with a technology file whose LEF paths count from the DEF's
folder, and the SRAM cells stay empty (GDS_ALLOW_EMPTY fake.*, the kit has no GDS for them). ``flow/gds_vias.py``
then counts the via cuts (V1 to V7) in the GDS against the vias on the DEF's signal nets and fails a GDS with fewer.

Sign-off
--------

``signoff run signoff/citron_bic.toml -D flow=<this build> --only timing,layout -j 8`` on 6_final.odb and
6_final.gds, as first made (the ECO rounds then extracted in their own session and wrote that database on), took 18 minutes and ended
``SIGNOFF FAIL``. Placement (4 items), grid (7), macros (19), parasitics (3), corners (14), slack (72), power (5),
constrained (26), exceptions (3) and sdc (32) passed. Antenna is not applicable on the kit. Its figures: setup slack
+9.5 ps, hold slack +3.8 ps, 100.3 mW, cell area 12,442 um2 on a core of 22,427 um2, 343,730 um of wire.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and state
   * - electrical
     - slew in every mode and corner: 38 pins over 320 ps, worst 8.49 ns at
       u_fitter.u_multiplier.unit[1].middle[0][32]/D
     - two tie cells for 406 constant pins; the clock tree stage now runs ``repair_tie_fanout``, not yet routed
   * - clocks
     - tree in fast, slow and shift: "clk_a, clk_b: drives 7 registers with no tree between"
     - the buffers taken off the sources; the mux flops now get a BUFx4 of their own, not yet routed
   * - routing
     - Min_Area (M2 15,083, M3 491, M4 258, M5 66, M6 2), Corner_Spacing (M2 429, M3 7,366, M4 306, M5 10, M6 1),
       Lef58EolKeepOut (3) and Metal_Spacing (1) on M3 at net15293 (62.07, 10.82 um)
     - the router's patches dropped by extraction in the ECO session; fixed, and the check passed afterwards
   * - ir
     - static drop 5.87% on VDD (41.1 mV) and 6.10% on VSS (42.7 mV) at u_ifft.u_delay32.u_macro, limit 3%
     - the supply grid of the floorplan, fed over its 16 M7 pin shapes; not addressed here

With the ECO rounds reading the reports' parasitics, the rounds and the final files were made again from the same
5_route.odb (both rounds again found nothing to do). The routing check alone (``--only routing``) then passed, 6 of
6 items. The other groups were not run again, since nothing else in the layout changed. Electrical, clocks and ir
still fail on this layout.

Not checked here
----------------

- Every constant pin of this database hangs on one of the two tie cells of synthesis (406 pins), and their routed
  nets reach slews of up to 8.5 ns against the 320 ps limit (38 pins in each mode's report). The clock tree stage now
  gives each constant pin a tie cell of its own (``repair_tie_fanout``) ahead of the tree, but the layout in this
  record was made before that change. A second run of the clock tree stage with it is in runs/cts.rst. Its route
  (``flow/route.tcl`` in one piece, 6 threads) had no overflow, reached -0.6 ps in fast after the global-route
  repair and ended with 0 router violations after seven passes (40 minutes 39 seconds), but its ECO rounds, fill,
  GDS and sign-off were not run for this record.
- Shift hold stands at +1.4 ps routed, with no margin left for sign-off's own extraction.
- No decap cells are placed.
