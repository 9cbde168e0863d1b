Clock tree and its repair
=========================

Run: ``flow/cts.tcl`` and ``flow/repair.tcl`` (mode shift) on the placed design of runs/place.rst (3_place.odb,
82,262 placed cells), 8 threads, in a build folder of their own. The reports are ``flow/report.tcl`` with
``STAGE=cts`` in each mode. This run made the layout of runs/route.rst. Two changes came after it, prompted by the
sign-off of that layout, and a second run of the stage (4 threads) took them in; they are described at the end.

Tree
----

The core tree starts at the OR3 of ``bic_clock_mux``. Its root cells (both ICGs, the AND of scan_clk, the OR3, the
register tree's AO22 and inverter, all SLVT) were already beside the south clock pins after placement, 11.2 um from
them at most, so the stage only fixes them (FIRM) before the tree. Should placement leave one more than 15 um away,
the stage moves the six onto the bottom row under the pins and legalizes them first.

The tree is built with BUFx12 and BUFx8 SLVT buffers, BUFx12 at the root, clock wires estimated on M5
(``set_wire_rc -clock -layer M5``). The tree builder gives the core tree 9,012 flops under six buffer levels, plus
the three clock gates behind it (``u_fitter.capture_clk`` with 716 flops, ``u_regs.received_clock`` and
``u_regs.active_clock``), each balanced against the rest. The register tree starts at the AO22 and holds 993 flops
(``u_regs.result_clock`` and ``u_regs.holding_clock`` behind their gates).

Three changes on top of the tree builder:

- The builder buffers clk_a and clk_b up to their ICGs and balances the seven mux control flops on each source
  against the whole core tree (21 delay buffers on clk_a). Those buffers are taken out again (``remove_buffers`` with
  their names), so each source pin drives its ICG directly. On the worst path those buffers had cost 45 ps.
- The OR3x1 drove the 14 fF wire to the two root buffers itself (68 ps, 148 ps of slew, and 49 ps in the next
  buffer). A BUFx12 beside the OR3 now takes that load. Together with the first change this took the median flop
  from 376 to 302 ps.
- The SRAM clock pins (12 on the seven macros) are taken off the net before the tree and come back on a BUFx12 of
  their own beside each macro, fed from the net two levels above the nearest leaf buffer. Hung on a leaf directly,
  the 25 fF of each pin slowed its leaf by 80 ps (SRAMs at 402 to 458 ps against 362 to 411 ps at the flops); one level
  up they still came 25 ps after the flops.

Insertion delay
---------------

Measured at SS with the late derate from each source pin to every flop and SRAM clock pin
(``report_insertion`` in flow/setup.tcl; each sink's figures in reports/4_cts_insertion.txt). clk_a is timed with
clk_b's gate closed, and the other way round. The CTS dummy loads are left out.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - final tree
   * - clk_a to the core sinks
     - 343.7 to 458.3 ps
     - 287.7 to 310.2 ps
   * - clk_a to the SRAM clock pins
     - 402.3 to 458.3 ps
     - 289.0 to 302.3 ps
   * - skew, core tree
     - 114.6 ps
     - 22.5 ps
   * - clk_b minus clk_a, mean and largest at a sink
     - 2.0 and 2.0 ps
     - -0.9 and 0.9 ps
   * - reg_clk to the register tree
     - 271.2 to 288.6 ps
     - 271.2 to 288.6 ps

The targets are met: at most 350 ps of insertion, clk_a and clk_b within 25 ps, skew at most 80 ps. The final
figures are from the fast report on 4_cts.odb, after repair.

Repair
------

The stage reads fast.sdc again with ``::clock_tree_built`` set, so the clocks are propagated and the port budgets
follow the tree. It then runs ``repair_design``, setup repair (all violating endpoints, 600 iterations at most) and
hold repair with a 15 ps margin, both corners loaded. Hold repair in fast already covers the scan paths, because the
SDFH's SI check stays timed with scan_en held at 0. A second session (``flow/repair.tcl``) then reads shift.sdc with
scan_en free and repairs what only shift times: the reset removal checks from the tester's resets and the paths
between the two trees, which both carry scan_clk there.

.. list-table::
   :header-rows: 1

   * - mode, check
     - after the tree
     - after repair in fast
     - after repair in shift
   * - fast, setup at SS
     - -101.7 ps, TNS -23.79 ns (620 endpoints)
     - -6.9 ps, TNS -32.9 ps
     - -5.8 ps, TNS -53.2 ps
   * - fast, hold at FF
     - -20.5 ps, TNS -8.60 ns (4,272 endpoints)
     - +11.1 ps
     - +10.3 ps
   * - slow, setup at SS
     -
     - +213.3 ps
     - +214.4 ps
   * - shift, setup at SS (scan_en free)
     -
     - +457.9 ps
     - +388.8 ps
   * - shift, hold at FF (scan_en free)
     -
     - -34.1 ps, TNS -2.31 ns (276 endpoints)
     - +13.7 ps

Setup repair in fast resized 4,025 cells (3,850 of them threshold swaps), added 11 buffers and removed 6; hold
repair added 5,582 buffers in fast (3.0% of area) and 520 in shift. Cell area went from 13,351 um2 after placement to
14,198 um2 (63% of the core). The worst shift misses before its repair were the removal checks of
``u_reset_core`` (-34.1 ps) and ``u_reset_reg`` (-14.1 ps), SI pins in the derotator (-29.4 ps) and D pins of
``u_regs.host_*`` (-21.4 ps).

The setup miss after the tree (-101.7 ps against -74.8 ps with ideal clocks) is put down to the 24 ps spread of the
tree; the paths were not compared one by one. Repair on every violating endpoint took 5 minutes and closed all but 24 endpoints, most of
it by swapping cells to SLVT; the placement stage had stopped its repair at 300 moves on the worst endpoint.

Runtime: 10 minutes for ``flow/cts.tcl`` (tree 1.5, repair 7), 3.5 minutes for the shift repair.

Changes after the recorded run
------------------------------

Sign-off's clock check failed the recorded layout in every mode: "clk_a, clk_b: drives 7 registers with no tree
between", since taking the buffers off the sources had left the mux control flops on the pin net itself. The stage
now puts those flops (and the builder's dummy load) on one BUFx4 SLVT of their own on each source, while the ICG stays
on the pin net.

Sign-off's electrical check failed the recorded layout on 38 pins over the 320 ps slew limit (up to 8.5 ns): every
constant pin of the design (406) hung on one of the two tie cells of synthesis. The stage now begins with
``repair_tie_fanout`` for TIEHI and TIELO, which put 241 and 161 tie cells beside their pins.

The second run gave the same repair figures within a few cells (setup -6.9 ps and hold +13.5 ps in fast, 5,569 hold
buffers, then 522 in shift for +13.1 ps) and a shorter tree, since the ICGs no longer share the pin net with the mux
flops:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded run
     - second run
   * - clk_a to the core sinks
     - 287.7 to 310.2 ps
     - 276.7 to 299.3 ps
   * - clk_a to the SRAM clock pins
     - 289.0 to 302.3 ps
     - 278.1 to 291.4 ps
   * - skew, core tree
     - 22.5 ps
     - 22.5 ps
   * - clk_b minus clk_a, largest at a sink
     - 0.9 ps
     - 0.5 ps

Not checked here
----------------

- The tree is judged on placement parasitics with M5 clock wires; the routed figures are in runs/route.rst.
- Clock slew at the pins is not measured by the flow. Sign-off's clocks check on the routed layout failed only its
  tree items (runs/route.rst): clock-pin slew at TT was 31.4 ps at worst (limit 60 ps), and the port registers lay
  within 5.2 ps of the mean arrival on clk_a (limit 45.5 ps) and 22.3 ps on scan_clk in shift.
- The SLVT share after the threshold swaps is counted in runs/route.rst.
