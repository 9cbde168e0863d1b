Whole-die DRC with the kit's deck
=================================

Citron-BIC is one flat ASAP7 block of 174.42 x 136.08 um with about 87,000 placed cells and seven SRAM macros that
have no layout. Sign-off runs the platform's KLayout deck for ASAP7 on a sample of windows. Here we ran the same deck,
unchanged, over every square micron of two final layouts, and compared the rules that broke with those that a stock
block of the platform breaks. scripts/check_drc_die.py does the run and the comparison.

The deck and how it was run
---------------------------

The deck is the asap7 platform's KLayout DRC runset in FLOW_HOME. It switches itself to deep (hierarchical) mode and
asks for 8 threads. Its grid section is off, so it reports 258 rules. A first attempt ran it on the whole GDS in one
KLayout job, held to two cores. After 38 minutes it had reached the latch-up rule ACTIVE.LUP.1, which grows every
MOS active by 30 um, and had spent over 17 minutes in one ``not_interacting`` step there. We stopped it.

The script therefore cuts the die into tiles of 25 um (7 x 6 on this die), each with 2 um of the layout around it
and flattened, and runs the deck on each tile as the platform's ``drc`` target does
(``klayout -b -rd in_gds=... -rd report_file=... -r <deck>``). Two tiles run at a time, each pinned to one core,
since the deck's own thread count cannot be set from outside. A marker counts in the tile that holds its centre, so
a marker in the overlap counts once, and cut shapes at a tile's outer edge fall outside its core. The script merges
the markers into one report, reads that report back, prints each rule with its count and exits 1 on any rule outside
its stock list. It also exits 1 when the deck or the GDS is missing, when KLayout fails or runs past its time-out,
and when a report is missing, cannot be parsed, has a marker of an unknown category or lacks any of the deck's 258
rules. ``--resume`` keeps the tiles that an earlier run of the same GDS finished.

Counts are per placed marker. The platform's ``drc`` target on a hierarchical layout counts a marker inside a cell
once for all placements of that cell, so its numbers are smaller for the same layout.

Stock baseline
--------------

We built the platform's gcd with the stock flow (``make -C $FLOW_HOME DESIGN_CONFIG=.../asap7/gcd/config.mk
WORK_HOME=<build>/gcd NUM_CORES=2``, 2 minutes 18 seconds, nothing written under FLOW_HOME), then ran the platform's
``drc`` target on its 6_final.gds under ``taskset -c 0,1`` (33 seconds) and the script on the same GDS (22 seconds,
one tile). gcd is 8.57 x 8.57 um with 694 instances, fill and taps included, all from the R library. Both runs found the same seven rules, which
form the script's stock list.

.. list-table::
   :header-rows: 1

   * - rule
     - platform ``drc`` target
     - check_drc_die
     - where
   * - GATE.S.1
     - 22
     - 22
     - gate pitch where BUFx3 abuts FILLERxp5
   * - LIG.S.4-5
     - 2
     - 35
     - inside DFFHQx4
   * - M1.S.2
     - 9
     - 9
     - router VIA12 pads at pins of AND3x1 and OR3x1
   * - V1.S.4
     - 3
     - 36
     - inside DFFHQx4, and a router VIA12 on OA22x2
   * - V2.M3.AUX.2
     - 1
     - 56
     - inside the grid's via array VIA23_1_3_36_36
   * - V4.M5.AUX.2
     - 2
     - 112
     - inside the grid's via array VIA45_1_2_58_58
   * - V5.M6.AUX.2
     - 2
     - 16
     - inside the grid's via array via5_6_120_288_1_2_58_322

The deck reports M1.S.2 under a blank name, and a few rules run their name into their description. The script
takes the rule from the description in those cases.

Current main with the V1 end caps
---------------------------------

The layout is the clean build of main with grid_v1_end_caps. Its pdngen vias now carry 6 nm of M2 past their end
cuts. The run took 72 minutes 43 seconds on two cores (68 seconds of it to cut the tiles, 140 minutes of CPU time).
It ends in ``FAIL check_drc_die`` with ten rules beyond gcd's::

    V6.M7.AUX.2                 22400  NOT STOCK
    check_drc_die: 100669 markers in 16 of 258 rules, report build/drc/main.lyrdb
    FAIL check_drc_die: rules beyond a stock block's: GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.6, M4.S.3,
    M4.S.4, M4.S.5, M5.S.5, V0.S.1, V6.M7.AUX.2

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - stock
     - shapes and cause
   * - GATE.ACTIVE.S.4
     - 9
     - no
     - inside AO211x2 (L, R and SL), one per placement
   * - LIG.LISD.S.7
     - 1,608
     - no
     - inside TIEHIx1 and TIELOx1, four per placement of the 402 tie cells
   * - LIG.S.4-5
     - 10,981
     - yes
     -
   * - LIG.SDT.S.8
     - 14
     - no
     - inside DFFASRHQNx1, one per placement
   * - M1.S.2
     - 11,747
     - yes
     -
   * - M1.S.6
     - 352
     - no
     - router VIA12 on pin B of AOI21x1 and OAI21x1 (one on AO31x2), whose M1 pad comes within 20 nm corner to
       corner of the cell's Y shape
   * - M4.S.3
     - 45
     - no
     - tip to tip on adjacent tracks, between the M4 pad of the grid's M1 to M5 stack (VIA45_1_2_58_58) and router
       VIA34 pads
   * - M4.S.4
     - 13
     - no
     - the same pairs, where the two tips form a notch
   * - M4.S.5
     - 594
     - no
     - router M4 wires and VIA34 or VIA45 pads on adjacent tracks with less than 44 nm of parallel run
   * - M5.S.5
     - 14
     - no
     - the same on M5 between router wires and VIA45 or VIA56 pads, all beside the SRAMs (y 106 to 125 um)
   * - V0.S.1
     - 423
     - no
     - inside TIEHIx1 and TIELOx1 (402), DFFASRHQNx1 (14) and ICGx1 (7), one per placement
   * - V1.S.4
     - 2,284
     - yes
     -
   * - V2.M3.AUX.2
     - 14,038
     - yes
     -
   * - V4.M5.AUX.2
     - 32,288
     - yes
     -
   * - V5.M6.AUX.2
     - 3,859
     - yes
     -
   * - V6.M7.AUX.2
     - 22,400
     - no
     - the grid's M6 to M7 arrays (via6_7_544_288_4_7_78_78), 28 cuts of 32 nm under a 544 nm M7 strap, in all 800
       arrays

V1.S.3 is gone. V1.S.4, at 2,284, is close to the 2,279 that the V1.S.3 record counted on its trial copy with the
end caps.

First-pass layout before the end caps
-------------------------------------

The layout is that of the clean ``make signoff`` in the first-pass record (commit c0eeaef, before the SRAM grid
and the V1 end caps). Its run was stopped once after 14 tiles and resumed with ``--resume``. The 28 remaining tiles
took 2,818 seconds, and the whole run about 84 minutes, a little over the other because we paused one tile job at a
time while tracing markers. It fails with eleven rules beyond gcd's, the ten above and V1.S.3::

    V1.S.3                        298  NOT STOCK
    check_drc_die: 97806 markers in 17 of 258 rules, report build/drc/first_pass.lyrdb

.. list-table::
   :header-rows: 1

   * - rule
     - first pass
     - main with end caps
     - stock
   * - GATE.ACTIVE.S.4
     - 9
     - 9
     - no
   * - LIG.LISD.S.7
     - 1,608
     - 1,608
     - no
   * - LIG.S.4-5
     - 10,981
     - 10,981
     - yes
   * - LIG.SDT.S.8
     - 14
     - 14
     - no
   * - M1.S.2
     - 11,744
     - 11,747
     - yes
   * - M1.S.6
     - 351
     - 352
     - no
   * - M4.S.3
     - 36
     - 45
     - no
   * - M4.S.4
     - 8
     - 13
     - no
   * - M4.S.5
     - 686
     - 594
     - no
   * - M5.S.5
     - 12
     - 14
     - no
   * - V0.S.1
     - 423
     - 423
     - no
   * - V1.S.3
     - 298
     - 0
     - no
   * - V1.S.4
     - 2,307
     - 2,284
     - yes
   * - V2.M3.AUX.2
     - 14,038
     - 14,038
     - yes
   * - V4.M5.AUX.2
     - 29,484
     - 32,288
     - yes
   * - V5.M6.AUX.2
     - 3,407
     - 3,859
     - yes
   * - V6.M7.AUX.2
     - 22,400
     - 22,400
     - no

Every V1.S.3 marker pairs an end cut of the grid's via1_2_120_18_1_3_36_36 with another V1, as the V1.S.3 record
found on the earlier layout. 213 are router VIA12 cuts and 85 are the V1 drawn inside SDFHx1 and SDFHx2. The other
rules have the same causes on both layouts, given below. Both layouts hold the same special cells, so the cell
rules match exactly. The stock V4 and V5 counts rose on main with its closer M5 straps over the SRAMs.

Causes
------

We traced each marker to the shapes it touches in the GDS. Four groups came out.

The kit's own cells. GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8 and V0.S.1 lie wholly inside AO211x2, TIEHIx1,
TIELOx1, DFFASRHQNx1 and ICGx1. Each of these cells, taken alone from the kit's GDS and run through the script, gives
exactly the same markers (the R versions too), and the counts match the placements exactly. gcd simply uses none of
these cells. The flow cannot mend them. The 402 tie cells give most of the markers.

The router against the deck's rules. M1.S.6, M4.S.5 and M5.S.5 come from routed wires and via pads that meet the
technology LEF but not the deck. The LEF asks 18 nm of M1 corner spacing where the deck asks 20 nm, and it has no
minimum parallel run on M4 or M5 at all. AOI21x1 and OAI21x1 alone are clean, so M1.S.6 needs the router's pad. This
is the class of gcd's M1.S.2 at a larger scale, and gcd's small route has few M4 and M5 stubs.

The grid's M4 pads. M4.S.3 and M4.S.4 pair the 104 nm M4 pad of the M1 to M5 stack with a router VIA34 pad that ends
on the next track within 40 nm. This is our grid's doing, as V1.S.3 was.

The M7 straps. V6.M7.AUX.2 asks a cut to be as wide as the M7 it lands on, which no array under a wide strap can be.
It is the check that gcd's grid breaks on V4 and V5, on a layer pair that the stock grid does not use.

Proposed fixes
--------------

.. list-table::
   :header-rows: 1

   * - rules
     - proposal
   * - GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, V0.S.1
     - take these as the kit's class on the evidence of the cell-alone runs, or keep AO211x2 and DFFASRHQNx1 out
       with dont_use (the tie cells and ICGx1 cannot go)
   * - V6.M7.AUX.2
     - take it as the stock class of V4.M5.AUX.2 and V5.M6.AUX.2, since only the layer pair differs
   * - M1.S.6, M4.S.5, M5.S.5
     - run the deck on a stock block with more routing before judging them, since gcd has too little M4 and M5
   * - M4.S.3, M4.S.4
     - keep the router's M4 ends one track clear of the stack's M4 pads, for example with a blockage of the pad
       plus 40 nm along the track, and judge it on a copy first as with the V1 end caps

None of these was tried. The script's stock list stays that of gcd until one is decided.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - two V1 cuts 27 nm apart and 3 nm to the side, the grid cut with 5 nm of M2 past it
     - ``FAIL ... rules beyond a stock block's: V1.S.3`` (1 marker)
   * - the same with 6 nm of M2
     - PASS, no marker
   * - the first-pass layout
     - ``FAIL ... rules beyond a stock block's: ... V1.S.3, V6.M7.AUX.2`` (298 V1.S.3)
   * - a report that is missing, cut short, or lacking V9.AUX.1
     - ``FAIL ... no report``, ``unreadable report``, ``1 rules of the deck absent``
   * - a deck job killed mid-run
     - ``FAIL ... klayout exited with -9``

The two small GDS files were drawn with KLayout's Python module for this run and are not kept.

Not checked
-----------

The stock list rests on gcd alone, a tiny block with one library and no macros, so the check fails on rules that a
larger stock block may well break. Sign-off's own stock list is wider. In 51 windows of the first-pass layout it
judged 20,506 markers in 14 rules as stock and failed only on V1.S.3. ACTIVE.LUP.1 sees 2 um of context in a tile
instead of 30 um. As the deck codes it, it flags only an active with no tap anywhere in its grown region, so it found
nothing on the die, though it gave two markers on each lone cell of the cell runs. The tiled counts were held against
the platform's own ``drc`` target only on gcd, where the rules agree. On the die the untiled run never finished.
The deck reports LIG.S.2 under the name LISD.S.2, so a LISD.S.2 marker may be either rule. The deck's grid section,
density, antenna and the SRAMs' inside (they have no layout) were not checked, and neither was LVS. The proposals
above were not tried on any layout.

Closing layout
--------------

``make check-drc-die`` was run once more on the GDS of the closing run of c1ad91e (the layout of release 1.0), in 95
minutes on two cores beside other runs. It has no V1.S.3 marker. It fails on the same ten rules as the layout of
2616232 and on one more, M1.S.4-5 with a single marker, which we did not trace. Every rule it found is one that the
sign-off counts as broken by stock blocks too::

    check_drc_die: 100796 markers in 17 of 258 rules, report <DRC folder of the closing layout>/die.lyrdb
    FAIL check_drc_die: rules beyond a stock block's: GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.4-5, M1.S.6,
    M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V6.M7.AUX.2

The counts of the rules beside the table above: M4.S.3 42, M4.S.4 14, M4.S.5 702, M5.S.5 22, M1.S.6 332, V1.S.4
2,276, V5.M6.AUX.2 3,959, and the rest as on the layout of 2616232.

Final stage with the pad step
-----------------------------

The pad fix of release 1.1 is now a step of the final stage (design plan, M4 pads of the grid stacks), and
``make check-drc-die`` judges the whole die against the rules that release 1.1 breaks. We ran both once on the
routed database of release 1.0. The flow folder of 1.0's release build was copied whole into the build folder, so
5_eco.odb and every stage before it are those that 1.1 was built from. ``make -n final`` listed the final stage
alone, and each step then ran in a make call of its own with FLOW_THREADS=6:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - flow/finish.tcl
     - 6_filled.odb and .def, 13,954 um2 at 62%, no supply pin left open
     - 24 s
   * - GDS of the filled layout
     - 6_filled.gds, gds_vias PASS
     - 18 s
   * - flow/grid_pads_find.py
     - 16,144 stack pads, 26 with a tip closer than 40 nm, 26 given a one-cut pad, 0 without one
     - 20 s
   * - flow/grid_pads_apply.py
     - 26 of 14,038 grid stacks changed, 2 via variants
     - 5 s
   * - flow/final.tcl
     - 6_final.odb, .def and .v, both grids connected (PSM-0040)
     - 37 s
   * - GDS of the final layout
     - 6_final.gds, gds_vias PASS with 26 V3 and 26 V4 cuts fewer than the filled GDS
     - 17 s
   * - reports of fast, slow and shift
     - setup at SS / hold at FF: fast +10.2 / +9.0, slow +230.4 / +9.0, shift +393.2 / +4.7 ps
     - 114, 99 and 103 s

The first run of the apply step stopped with ``grid_pads_apply: VIA34_1_2_58_52 and VIA45_1_2_58_58 do not share
one pad``. The script now takes the shapes of the new vias from pdngen's vias in the database, and its check wanted
the two M4 boxes to be equal. They are not: VIA34_1_2_58_52 has 92 nm of M4 and VIA45_1_2_58_58 104 nm, at one
height. The check now asks for the one height only, and the step ran as above.

The step changed the same 26 stacks as the ECO of 1.1. Its table of pads equals the ECO's, the final DEF equals the
ECO's DEF from 1.1's release run apart from its header, the netlist is equal byte for byte, the filled DEF equals
1.0's final DEF, and the three reports give the slacks of 1.1's reports line for line.

The counts of 1.1 in flow/drc_release_1_1.csv were written by the script from the ECO's GDS of 1.1's release build
in 1,524 s on six cores (71 s to cut the tiles)::

   scripts/check_drc_die.py --out <folder> --name die --threads 6 --counts flow/drc_release_1_1.csv \
       --label "the GDS of release 1.1 (commit 1ebae1b, make eco), build/eco1/6_final.gds of its release run" \
       <release build of 1.1>/eco1/6_final.gds

They equal the counts of that release run's own whole-die check rule for rule. ``make check-drc-die DRC_THREADS=6``
then passed on the new final GDS in 2,108 s. The run was slowed by the sign-off command, which a dry run started
beside it (see below). The rows of the three zero rules are printed since a later change of the script, whose
``--report-only`` judged the same report again::

   M4.S.3                          0        0
   M4.S.4                          0        0
   V1.S.3                          0        0
   check_drc_die: the other 240 rules have no marker on either layout
   check_drc_die: 100714 markers against 100714 on the earlier layout, report build/flow/drc/die.lyrdb
   PASS check_drc_die: no rule beyond the earlier layout's, and V1.S.3, M4.S.3, M4.S.4 at zero

The same script, with the arguments of ``make check-drc-die``, ran on the GDS of release 1.0 in its release build
(read in place) in 1,525 s on six cores, and failed as it must::

   M4.S.3                          0       42  NEW RULE NOT ZERO
   M4.S.4                          0       14  NEW RULE NOT ZERO
   V4.M5.AUX.2                 32262    32288  more
   check_drc_die: 100796 markers against 100714 on the earlier layout, report build/drc10/die.lyrdb
   FAIL check_drc_die: M4.S.3 has 42, the earlier layout none, M4.S.3 has 42, M4.S.4 has 14, the earlier layout
   none, M4.S.4 has 14

A rule of the zero list is now named once in the FAIL line. Judged again with ``--report-only``, the same report
gives ``FAIL check_drc_die: M4.S.3 has 42, M4.S.4 has 14``, and with V1.S.3 alone as the zero list
``FAIL check_drc_die: M4.S.3 has 42, the earlier layout none, M4.S.4 has 14, the earlier layout none``.

Every rule with a marker on any of the three layouts:

.. list-table::
   :header-rows: 1

   * - rule
     - 1.0
     - 1.1 (ECO)
     - final stage
   * - M4.S.3
     - 42
     - 0
     - 0
   * - M4.S.4
     - 14
     - 0
     - 0
   * - V4.M5.AUX.2
     - 32,288
     - 32,262
     - 32,262
   * - GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M1.S.4-5, M1.S.6, M4.S.5, M5.S.5, V0.S.1,
       V1.S.4, V2.M3.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2
     - 9, 1,608, 10,990, 14, 11,678, 1, 332, 702, 22, 423, 2,276, 14,038, 3,959, 22,400
     - the same
     - the same

V1.S.3 and the other 240 rules have no marker on any of them. Bad inputs of the comparison, each judged with
``--report-only`` on the report of the final stage's GDS:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - 1.1's counts with M1.S.6 at 0
     - ``FAIL check_drc_die: M1.S.6 has 332, the earlier layout none``
   * - 1.1's counts with M4.S.5 at 700
     - PASS, M4.S.5 listed as ``more``
   * - 1.1's counts without V9.AUX.1, or no counts file
     - ``FAIL ... 1 rules of the deck absent from ..., first V9.AUX.1``, ``FAIL ... no counts at ...``
   * - M4.S.33 in the zero list
     - ``FAIL check_drc_die: rule M4.S.33 is not in the deck's report``

``make check-drc-stock`` on the same report fails on the nine rules beyond gcd's, as the closing layout did.

``make -n signoff`` was meant to list the sign-off's commands, but it ran them. The recipe line that starts the
sign-off command also named ``$(MAKE)`` for the project's checks, and make runs such a line even under -n. So
``signoff run signoff/citron_bic.toml -j 8 -D flow=build/flow --record`` ran on the new final layout, beside the
whole-die run on six cores (19:35 to 20:00), while the checks' own make calls only printed. It passed with the
figures of 1.1 (setup +10.2 ps, hold +1.9 ps, 20,454 markers in 13 stock rules in the 51 windows) and left
runs/signoff.csv unchanged::

   SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The loop now calls make through ``CHECK_MAKE``, and ``make -n signoff`` prints the sign-off and the loop over
check-clocks, check-cells, check-scan-hold, sim-clock-switch, sim-scan, sim-xstate and check-drc-die without running
them. The line was the same at 1.1, where a dry run would have started both levels.

tests/stage_stamps.sh now fakes the outputs up to ``make final`` and checks that an edit of the pad step or of the
fill reruns exactly the steps after it. It passes. Given the Makefile with 6_final as a grouped target again, it
fails, since make 4.4 under -n stops the dry run at a grouped target::

   FAIL pad step edit: make -n final runs grid_pads_apply final, expected grid_pads_apply final gds_vias report

The log check of the final stage, ``check_flow_log.py final``, passes on the new logs and fails on those of 1.0's
release build, which lack 6_gds_vias_filled.log, 6_final.log and 6_gds_vias_final.log.

Not checked in this run: the project's checks (check-clocks, check-cells, check-scan-hold and the netlist
simulations), ``make handoff`` and ``make check-handoff`` on the new final database. Its netlist and DEF equal those
of 1.1's ECO, on which 1.1's release run ran them. A clean ``make signoff`` of main and the flow step of ``make ci``
were not run. The comparison with 1.1 lets a rule that 1.1 breaks gain markers, and prints the count as ``more``,
because a new routing moves the router's own markers. The search still takes the pad's 104 x 24 nm and the V4
offset from constants, while the apply step reads the via shapes from the database and stops when the new pad
misses a kept cut. ``DRC_THREADS`` defaults to every core, so a shared machine must set it.

Tie cells and half-site fillers
-------------------------------

Release 2.0's die breaks GATE.S.1 22 times, all at two FILLERxp5 cells in the bottom row (x = 167.292 and
167.508 um, y = 2.16 um), each between two TIELOx1. Its tree stage made 1,116 tie cells, most of them in the
south-east corner by the pins, where 1.1 had 402. The deck codes the rule as::

   gate.space(100.nm, projection).polygons.not(fin).without_bbox_width(34.nm).sized(0,10.nm)

It takes every pair of gates closer than 100 nm, drops the 34 nm spaces of the 54 nm pitch and flags what is left.
Every kit cell has its outer gates 17 nm inside its boundary, so the gates on either side of a one-site filler are
88 nm apart, and only the filler's own gate keeps that pair out. KLayout drops the pair only when the gate between
covers the whole length that the two share. Gates overhang their row by 3.5 to 5.5 nm, so the gates of a site
column merge across rows, and their ends show only in a row with no row beyond it. On our die these are the bottom
row (N) and the top row (FS, the 488th), and in both the cells' bottom edge is open. An N row with nothing above it
or an FS row with nothing below it, as beside a cut, leaves the cells' top edge open instead.

The filler's gate runs from -5 to 275 nm in the cell. Where the gates on both sides of it reach past it at the open
end, the pair stays, and the whole 88 nm space between them is flagged in 11 pieces between the filler's ten fins.
Each such filler therefore gives 11 markers. The outer gates of the cells that the flow may use come in four
lengths, alike in the L, R and SL libraries:

.. list-table::
   :header-rows: 1

   * - outer gate
     - cells
   * - -5.5 to 273.5 or 275 nm
     - TIELOx1, AO22x1, AO22x2, AOI22x1, OA211x2 and OAI22x1 on both sides, AO221x1, AO221x2, XOR2x2 and XNOR2x2 on
       the left, XOR2x1 and XNOR2x1 on the right
   * - -5 to 275.5 nm
     - TIEHIx1, the BUF cells but BUFx8 and BUFx10, the INV cells but INVx2, AO21, AO211x2, AO222x2, AO31x2,
       AO32, AO33x2, AOI21x1, AOI211x1, OA21x2, OA22x2, OA222x2, OA31x2, OAI21x1 and SDFLx4, and a few cells on
       one side
   * - -5 to 275 nm
     - the fillers, TAPCELL, NAND2x1, AND2x2 and most other logic cells
   * - -3.5 to 273.5 nm
     - most flops and latches, BUFx8, FAx1 and some complex gates

The combination run placed each case on the site grid between FILLER cells, in five row contexts, and ran
GATE.S.1 alone (the deck cut to its set-up, its layer section and that line, on one thread) on the flattened
layout, as check_drc_die does. Every line holds for the L, R and SL versions of the named cells and for each of
them in N and FN, except where noted. The cell bottom is open in the first two columns and the cell top in the next
two.

.. list-table::
   :header-rows: 1

   * - cells in the row
     - bottom row, N
     - top row, FS
     - N, none above
     - FS, none below
     - inside
   * - TIELOx1 | xp5 | TIELOx1, AO22x1 or OAI22x1
     - 11
     - 11
     - 0
     - 0
     - 0
   * - TIELOx1 | xp5 | XOR2x2 (N, FN)
     - 11, 0
     - 11, 0
     - 0
     - 0
     - 0
   * - TIELOx1 | xp5 | TIEHIx1, BUFx2, INVx1, DFFHQNx1, NAND2x1 or TAPCELL
     - 0
     - 0
     - 0
     - 0
     - 0
   * - TIEHIx1 | xp5 | TIEHIx1, BUFx2 or INVx1
     - 0
     - 0
     - 11
     - 11
     - 0
   * - TIEHIx1 | xp5 | DFFHQNx1, NAND2x1, AO22x1, XOR2x2, OAI22x1 or TAPCELL
     - 0
     - 0
     - 0
     - 0
     - 0
   * - BUFx2 | xp5 | BUFx2 (R)
     - 0
     - 0
     - 11
     - 11
     - 0
   * - AO22x1 | xp5 | XOR2x2 (R)
     - 11
     - 11
     - 0
     - 0
     - 0
   * - TIELOx1 | FILLER | TIELOx1, TIEHIx1 | FILLER | TIEHIx1, FILLER | xp5 | TIELOx1 or TIEHIx1,
       TIELOx1 | FILLER | xp5 | TIELOx1, TIELOx1 abutting TIELOx1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - TIELOx1 | empty site | TIELOx1
     - 1
     - 1
     - 1
     - 1
     - 1

A FILLER never breaks the rule, since its two gates are alike and the gates beside it are 142 nm apart. The kit
sweep ran TIELOx1 | xp5 | X for each of the kit's 636 cells, N and FN, with the cell bottoms open and with the cell
tops open (2,544 cases, 863 s). It flagged exactly the cells whose facing outer gate starts at -5.5 nm, and in
addition AO332x1 and OA332x1 in every case. Their outer gate is shorter than the gate next to it, so they break
the rule against any neighbour wherever a row end is open. The stock gcd's 22 markers, where BUFx3 abuts
FILLERxp5, are a multiple of 11, and BUFx3 has gates of the 275.5 nm kind. gcd was not built again to see its rows.

The fix
~~~~~~~

From the tree stage on, TIEHIx1 and TIELOx1 get two sites of placement padding on each side (``pad_tie_cells``,
set before every legalization of cts.tcl, repair.tcl, route.tcl and eco.tcl). A gap beside a tie cell is then at
least two sites. Fill puts its FILLER cells first, from the west, so a half-site filler only ever stands between a
FILLER and the next cell, which the table shows to be clean. One site of padding is not enough: it keeps two tie
cells two sites apart but still leaves one-site gaps to other cells, and a TIELOx1 then breaks with an AO22x1 or
XOR2x2 beside it, or a TIEHIx1 with a buffer or inverter where the cell tops are open. The padding is not kept in
the database, so every stage that legalizes sets it again. The four sites cost about 65 um2 for 1,116 tie cells.

OpenROAD's detailed placement has no switch for one-site gaps beside given masters. In this build
``-disallow_one_site_gaps`` is deprecated and ignored (``[WARNING DPL-0003] -disallow_one_site_gaps is
deprecated``, and run plain_disallow gave the markers of plain_none). The placer bans one-site gaps only when no
one-site master is loaded, and the kit's FILLERxp5 is one. Apart from padding, the legalizer honours a cell edge
spacing rule: an edge type on the masters and an EXACT spacing of one site between two such edges, as a tech LEF's
LEF58_CELLEDGESPACINGTABLE gives it, or made through odb (dbMasterEdgeType and dbCellEdgeSpacing). Run mixed_edge
typed both edges of every cell with a -5.5 nm outer gate, which cleared every marker, those between other cells
too. optimize_mirroring ignores the rule, and with only the long edges typed it left two violations
(``[WARNING DPL-0009] LEF58_CELLEDGESPACINGTABLE check failed (2).``). This rule is not in the flow.

The tie test
~~~~~~~~~~~~

The tie test sources the branch's flow setup and reads the kit's views as the flow does, on a core of 29.97 x
4.32 um (16 rows) with taps and end caps as in the floorplan stage. 240 loads, each with one constant pin from a
single TIELOx1 or TIEHIx1 as synthesis leaves them, are crowded on the east side of the four bottom and four top
rows. ``repair_tie_fanout`` then adds a tie cell per pin as the tree stage does, and 16 cells (ties, AO22x1, XOR2x2,
BUFx2, INVx1 and DFFHQNx1) are put one site apart at the west end of the bottom and the top row. Then come
``detailed_placement``, ``optimize_mirroring``, ``check_placement`` and ``filler_placement`` with the flow's filler
list. The DEF is streamed to GDS by the platform's def2stream as make does, and GATE.S.1 is run on the flattened
layout. The hierarchical GDS of plain_none and plain_flow gave the same counts.

.. list-table::
   :header-rows: 1

   * - run
     - loads
     - padding
     - one-site gaps beside tie cells
     - GATE.S.1 at tie cells
     - GATE.S.1 elsewhere
   * - plain_none
     - AND2x2, BUFx2, DFFHQNx1, INVx1, NAND2x1
     - none
     - 65
     - 110 (10 fillers)
     - 0
   * - plain_flow
     - the same
     - pad_tie_cells
     - 0
     - 0
     - 0
   * - mixed_none
     - the same and AO22x1, OAI22x1, XOR2x2
     - none
     - 65
     - 121 (11 fillers)
     - 22 (2)
   * - mixed_pad1
     - the same
     - one site each side
     - 78
     - 99 (9)
     - 11 (1)
   * - mixed_flow
     - the same
     - pad_tie_cells
     - 0
     - 0
     - 22 (2)

In mixed_pad1, two of the nine were new places, an AO22x1 one site from a TIELOx1. The 22 markers left in
mixed_flow are XOR2x2 | xp5 | OAI22x1 in the bottom row and XOR2x2 | xp5 | AO22x1 in the top row, both also in
mixed_none. ``check_placement`` passed in every run but the edge-rule trial with only the long edges typed. In
plain_flow against plain_none, the largest displacement rose from 1.6 to 1.8 um and the wire length after mirroring
(HPWL) from 166.7 to 248.0 um. A separate OpenROAD run read mixed_flow's placed database, put five BUFx2 one
site east of tie cells and legalized::

   PERSIST legalized without pad_tie_cells: 1 1 1 1 1
   PERSIST legalized with pad_tie_cells: 2 {row moved} {row moved} 2 2

The tie test and the cell runs are scripts of the build folder and are not kept.

Not checked: the flow from the tree stage on with the padding, its timing and ``make check-drc-die`` on a new die.
The padding does not cover pairs of other cells with long outer gates in the top and bottom rows (mixed_flow), nor
AO332x1 and OA332x1 there, nor buffers, inverters and other 275.5 nm cells in rows beside the SRAM cuts whose cell
tops are open. Neither 1.1's die nor 2.0's has a marker of these kinds. The rows beside the SRAM cuts were not
looked at.

Release 2.1
-----------

The release run of 2.1 has the tie cells padded by two sites on each side from the tree stage on (section Tie cells
and half-site fillers). The script ran on its final GDS beside ``make signoff``, with the Makefile's arguments and an
output folder of its own (42 tiles on 8 cores, 2,157 s), and passed. GATE.S.1 has no marker (2.0: 22):

.. code-block:: text

   check_drc_die: 104889 markers against 100714 on the earlier layout, report build/drc_side/die.lyrdb
   PASS check_drc_die: no rule beyond the earlier layout's, and V1.S.3, M4.S.3, M4.S.4 at zero

LIG.LISD.S.7 (4,476) and V0.S.1 (1,164) stay about where 2.0 had them (4,464 and 1,159), above 1.1's 1,608 and 423.
