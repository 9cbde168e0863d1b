Metal-only ECO of release 1.0: the grid's M4 pads
=================================================

The scripts, make targets and sign-off level named in this record are those of release 1.1 (commit 1ebae1b). On
main the same step is part of the flow's final stage (design plan, M4 pads of the grid stacks).

Release 1.0 passes the sign-off command, but the kit's DRC deck run over its whole die found 42 M4.S.3 and 14 M4.S.4
markers that our own power grid causes (runs/drc_die.rst, section Closing layout). We fixed them with a metal-only ECO
on the 1.0 database, which is the level ``citron_bic_eco1`` (signoff/citron_bic_eco1.toml, ``make eco``). The first
attempt cleared both rules on the whole die, added no marker to any other rule, and left every slack where it was.

Cause at the shapes
-------------------

Each M1 to M5 stack of the grid stands where an M5 strap crosses an M1 rail of its own net. VIA34_1_2_58_52 and
VIA45_1_2_58_58 give it one M4 pad of 104 x 24 nm, centred on the rail and so halfway between two M4 tracks. The
router keeps its wires off the pad by the technology LEF's rules, and on the next track up or down it may end a wire
anywhere. The deck's M4.S.3 grows every M4 shape by 48 nm up and down and then wants 40 nm between tips that face
each other, so a router tip on the next track that ends short of the pad's end by less than 40 nm is a marker.
M4.S.4 is the same pair seen as a notch of the merged shapes. The LEF has no such rule.

One of the 26 stacks, the VDD stack at (99.852, 44.010), as the 1.0 GDS holds it:

.. list-table::
   :header-rows: 1

   * - shape
     - x (um)
     - y (um)
   * - stack's M4 pad
     - 99.800 to 99.904
     - 43.998 to 44.022
   * - router M4 of net ``_027709_``, ending in a VIA34 down to M3
     - 96.937 to 99.785
     - 44.064 to 44.088

The tips are 15 nm apart, and the deck reports the pad's edge at x = 99.800 and the router's at 99.785. All 26
stacks are on VDD. In 16 the router's tip is west of the pad, 15 or 23 nm short of it, and in 10 it is east of it,
21 or 29 nm away.

The fix
-------

eco/m4_pads_find.py reads M4 and V4 of the 1.0 GDS, takes every M4 box of 104 x 24 nm over two V4 cuts as a stack
pad (16,144, the macros' M4 to M5 vias included), and flags a pad where another M4 shape lies less than 48 nm above or
below it with a tip less than 40 nm from the pad's end. It reads the GDS, not the database, because the router's
patches are on the GDS and not in the database's wire paths. One pad at (153.852, 98.550) looked like a fault from
the paths alone, but a patch there carries the router's wire 1 nm over the pad's end, and the deck reports nothing.
The search flags 26 pads, the same 26 that hold the deck's 56 markers.

For each flagged pad the script keeps the V3 and V4 cut on the side away from the tip, and draws the shortest pad
that meets three conditions. It must enclose the kept V4 cut by 11 nm (V4.M4.EN.1), it must be at least 84 nm long,
because the LEF asks for 0.002 um2 of M4 and a pad is 24 nm high, and every other M4 shape within 96 nm above or below
must be 40 nm or more from its ends or overlap it by 44 nm or more, unless the edge that faced it stays where it was.
Two pads came out of the 26.

.. list-table::
   :header-rows: 1

   * - tip
     - stacks
     - cuts kept
     - new M4 pad, from the stack's centre
     - tip clearance
   * - west, 15 or 23 nm
     - 16
     - east
     - -27 to +57 nm (5 nm past the old east end)
     - 40 or 48 nm
   * - east, 21 or 29 nm
     - 10
     - west
     - -52 to +33 nm
     - 40 or 48 nm

eco/m4_pads_apply.py then opens the 1.0 database, makes the two pairs of vias with one V3 and one V4 cut and the new
M4 pad, keeping the M3 and M5 pads of the old vias, and puts them in place of the old ones at the 26 stacks.
eco/finish.tcl checks both supply grids again and writes the database, DEF and netlist, and make streams the GDS as
it does for 1.0. No cell and no signal wire changed, so no net was routed again. The new pad at (99.852, 44.010) runs
from 99.825 to 99.909 um, 40 nm from the router's tip.

.. figure:: eco1_stack_before.png

   The stack at (99.852, 44.010) on the 1.0 GDS: M4 blue, M3 grey, V4 green (over V3), the router's VIA34 red.

.. figure:: eco1_stack_after.png

   The same stack on the ECO's GDS, with the east cut and the shorter pad.

eco/stack_picture.py drew them from the GDS of release 1.0 and the ECO's GDS of the release run of 1.1.

Trial on windows
----------------

Before the whole die, we ran the deck on 26 windows of 4 um (with 1 um of context), one centred on each stack, on
the 1.0 GDS and on the ECO's, with ``scripts/check_drc_die.py --points``. Markers are counted per window, so a marker
in two windows counts twice. Every rule that had a marker:

.. list-table::
   :header-rows: 1

   * - rule
     - 1.0
     - ECO
   * - M4.S.3
     - 42
     - 0
   * - M4.S.4
     - 12
     - 0
   * - V4.M5.AUX.2
     - 780
     - 754
   * - ACTIVE.LUP.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2
     - 38, 4, 193, 211, 10, 38, 2, 41, 390, 77, 332
     - the same

V4.M5.AUX.2 marks every grid V4 cut, since none is as wide as the M5 strap it lands on, so it fell by the 26 cuts
taken out. ACTIVE.LUP.1 is an artefact of windows this small (runs/drc_die.rst, Not checked).

Whole die
---------

``make check-drc-eco`` cut the ECO's GDS into the same 7 x 6 tiles of 25 um as runs/drc_die.rst and compared each
rule's markers with eco/drc_release_1_0.csv, the counts of the 1.0 GDS (1,786 s on six cores beside a flow run)::

   M4.S.3                         42        0
   M4.S.4                         14        0
   V4.M5.AUX.2                 32288    32262
   check_drc_die: 100714 markers against 100796 before, report build/eco1/drc/die.lyrdb
   PASS check_drc_die: no rule gained a marker, and M4.S.3, M4.S.4 at zero

.. list-table::
   :header-rows: 1

   * - rule
     - 1.0
     - ECO
   * - M4.S.3
     - 42
     - 0
   * - M4.S.4
     - 14
     - 0
   * - V4.M5.AUX.2
     - 32,288
     - 32,262
   * - M1.S.6, M4.S.5, M5.S.5, V6.M7.AUX.2
     - 332, 702, 22, 22,400
     - the same
   * - GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M1.S.4-5, V0.S.1, V1.S.4, V2.M3.AUX.2, V5.M6.AUX.2
     - 9, 1,608, 10,990, 14, 11,678, 1, 423, 2,276, 14,038, 3,959
     - the same

The other 241 rules of the deck have no marker on either layout. The counts of 1.0 come from the same script run on
the release GDS of 1.0 (1,400 s on eight cores), and they equal those of the closing layout's report rule for rule.

M1.S.6, M4.S.5 and M5.S.5 pair router wires and via pads with each other, and V6.M7.AUX.2 marks the grid's M6 to M7
arrays. Shortening a stack's M4 pad does not reach those shapes, and their counts did not change, neither in the
windows round the 26 stacks nor on the whole die, so the ECO cleared none of them.

Sign-off of the ECO
-------------------

The release run of 1.1 (runs/release.rst) ran the sign-off on the 1.0 layout and on the ECO's, one after the other
in the same ``make signoff``::

   SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS citron_bic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's run adds the frozen check and its goals (cells added, removed and moved 0, at most 0). Of the figures
that both runs report, only two differ: the sign-off's DRC windows hold 20,454 markers in 13 stock rules against
20,465 in 15 (the two M4 rules gone), and the bench's simulation time. The drop is 2.2374% on VDD and 2.4271% on VSS
on both layouts, since the 26 stacks lost 52 of about 28,000 V3 and V4 cuts on VDD, none within 50 um of the worst
point.

The first configuration listed the ECO's layers under ``[frozen] layers``. The check holds the layers listed there
unchanged, so it failed on the ECO itself::

   FAIL  frozen       8 of 11 items passed, 257 s
           fail layer/V3: 1 changes: VDD (VIA34_1_1_pad_L_m52_33 new at 2.652 63.45)
           fail layer/M4: 1 changes: VDD (VIA34_1_1_pad_L_m52_33 new at 2.652 63.45)
           fail layer/V4: 1 changes: VDD (VIA45_1_1_pad_L_m52_33 new at 2.652 63.45)

The list now names every layer that the ECO leaves alone (M1, V1, M2, V2, V5, M6, V6 and M7), and the check passes
with 16 items: those eight layers and the eight kept properties (ports, netlist, clock tree, placement, base layers,
pins, pin order and outline). ``nets_rerouted`` is 1, the VDD net whose special wiring carries the fix.

Slacks before and after, in ps, from the sign-off's report of each layout:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - fast
     - +10.2
     - +253.4
     - +340.1
     - +20.8
     - +13.8
     - +9.0
   * - slow
     - +230.4
     - +413.3
     - +470.8
     - +20.8
     - +13.8
     - +9.0
   * - shift
     - +396.1
     - +534.3
     - +610.9
     - +1.9
     - +5.2
     - +3.3

Every figure is the same on both layouts to the sign-off's 0.001 ps, as are the flow's own reports of each mode
(fast +10.2 / +9.0, slow +230.4 / +9.0, shift +393.2 / +4.7 ps) and the netlists, which are equal byte for byte.
The parasitics of the signal nets cannot differ, since no signal wire moved. Slew, capacitance and fanout passed on
the ECO's extracted parasitics (electrical, 19 of 19), and the project's checks ran on the ECO's database in the same
run (runs/release.rst).

Bad inputs of the comparison
----------------------------

The comparison was run with ``--report-only`` on the whole-die report of the 1.0 GDS, so that only its inputs
changed. Each bad input fails it:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the 1.0 GDS against its own counts
     - ``FAIL check_drc_die: M4.S.3 has 42, M4.S.4 has 14``
   * - a counts file where M1.S.6 has one marker fewer
     - ``FAIL check_drc_die: M1.S.6 gained 1, M4.S.3 has 42, M4.S.4 has 14``
   * - a counts file without the rule V9.AUX.1
     - ``FAIL check_drc_die: 1 rules of the deck absent from ..., first V9.AUX.1``
   * - no counts file
     - ``FAIL check_drc_die: no counts at ...``
   * - a rule for ``--zero`` that the deck does not have
     - ``FAIL check_drc_die: rule M4.S.9 is not in the deck's report``

The first line was also seen in the full run that wrote the counts, on the tiles of the 1.0 GDS.

Not checked
-----------

The comparison rests on counts per rule. A marker that moved from one place to another within a rule would not show,
though the ECO changed only the 26 pads. The deck's grid section, density and antenna rules were not run, as for
1.0, and the SRAMs have no layout. The next full build would take the same step into its final stage (design plan,
Metal-only ECO of release 1.0); that build has not been run.
