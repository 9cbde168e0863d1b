V1.S.3 markers
==============

Sign-off's drc check failed on rule V1.S.3 on the layout of runs/first_pass.rst, with 85 markers in the 51 windows it
sampled. Running only the deck's V1 and M2 rules over the whole 6_final.gds, we found 291. Every one is the same
pair. One cut is an end cut of the V1 array that pdngen puts where an M1 rail crosses an M5 strap
(``via1_2_120_18_1_3_36_36``). The other is a V1 on the next M2 track, 27 nm away and 3 nm to the side, so 27.17 nm
corner to corner::

    V1.S.3 edge-pair: (78.3,48.29125;78.3,48.294)/(78.297,48.32375;78.297,48.321)
    197 at the right end of a VDD array, 94 at the left end of a VSS array
    198 router VIA12 on signal pins, 10 on clock leaf nets (no NDR net), 83 drawn inside SDFHx1/x2 (SE pin)

The deck counts an M2 end-cap only when it is longer than 5 nm. Our grid connects M1 straight to M5, so the M2 pad of
each stack ends exactly 5 nm past its outer cuts. A small test GDS showed that caps of 5 nm on both vias trip V1.S.3,
and that 6 nm on either does not (the pair then falls under V1.S.4, 27 nm, which 27.17 nm passes). The platform's own
grid puts M2 rails over the M1 rails, which is likely why stock blocks show none of these. The router cannot see the
rule, since the technology LEF gives V1 only 18 nm spacing.

Proposed fix
------------

Give pdngen's M1 to M2 via 6 nm of M2 along the rail (its top enclosure), right after pdngen in flow/pdn.tcl and again
in flow/finish.tcl, where it would also mend a routed layout without routing it again. Pads of that shape added to a
copy of the present layout removed all 291 markers. V1.S.4 stayed at 2,279 (a rule that stock blocks also break), no
M2 marker appeared, and the router's own check on a 40 um square gave the same 136 violations with and without the
change.

The change is now in the flow (grid_v1_end_caps in flow/setup.tcl, called after pdngen and again before fill), and the floorplan stage runs with it, but no layout has been built and judged with it yet. Not checked: the full deck through sign-off, a detailed route with the change, LVS,
IR drop and timing. The 136 violations that the router's check reports on the unchanged layout, whose route log says
0, were not looked into. M2 rails like the platform's were tried only as a rough sketch. They would also remove
V1.S.3, but they take the track that holds 42,437 of our 294,328 signal M2 segments.
