Hand-off views of the closing layout
====================================

The views were built from the closing layout of runs/closure.rst (the clean ``make signoff`` of c1ad91e) in a fresh
clone of commit d7de907 with that run's build folder. d7de907 changes only the hand-off, the documents and the
records, so every stage stamp matched. ``make -n final`` printed the stamp checks and nothing else, and
``make -q final`` exited 0. ``make handoff`` then ran alone (10 min 34 s on 2 threads) and wrote 14 views, and
``make check-handoff`` checked them (11 min 50 s):

.. code-block:: text

   HANDOFF done: 14 views in <closing build>/flow/handoff
   PASS size: LEF 174.420 x 136.080 um, GDS die (0,0;174.42,136.08)
   PASS pins: 179 signal pins on their edge's layer, alike in LEF and GDS
   PASS order: every edge in the listed order, every group within its span
   PASS supplies: 32 straps of VDD and VSS on M7, alike in LEF and GDS
   check_handoff: every check passed
   compare_views: 384 figures, largest difference from the block without derates 1.08 ps (tolerance 2.00 ps)
   compare_views: not in the views: the earliest output up to 63.2 ps before the view's clock-to-output, and the derates, up to 37.3 ps on a figure that the views hold
   PASS ss setup: 10.2 ps from the views, 10.2 ps in the flow's report (1.0 ps allowed)
   PASS ff hold: 9.0 ps from the views, 9.0 ps in the flow's report (1.0 ps allowed)
   PASS ss setup: 230.4 ps from the views, 230.4 ps in the flow's report (1.0 ps allowed)
   PASS ff hold: 9.0 ps from the views, 9.0 ps in the flow's report (1.0 ps allowed)

The last two pairs are fast and slow. What the views leave out, and how chip integration should allow for it, is in
the integration notes (Hand-off views). No chip-level timer or router read the views, and the handoff netlist was not
simulated.
