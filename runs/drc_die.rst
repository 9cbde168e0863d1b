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
