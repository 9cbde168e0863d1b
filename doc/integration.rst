Citron-BIC integration notes
============================

The digitizer carries four copies of Citron-BIC, one per band, between the band downconverters and the band combiner. This note lists what the chip around the block must provide and what it gets. The ports and registers are specified in the interface specification, and the structure and clocking in the design plan.

Placement and pins
------------------

The block is one flat hard macro with its supply pins on M7 and no routing above M7. The chip's M8 straps should cross the M7 straps, since the static IR drop was judged with the feeds at those crossings. Samples enter on the west edge and leave on the east edge, so the four copies sit in a column between the downconverters on the west and the combiner on the east. The register port, clocks, resets and scan pins are on the south edge, with the clock pins in the middle of it. The pin order is the committed file constraints/pin_order.cfg.

Clocks
------

clk_a and clk_b come straight from PLL A and PLL B and must reach the four copies balanced, because the port budgets count from the mean clock arrival inside the block and the combiner aligns the bands with one fixed delay. The block's insertion delay from each clock pin to its registers is at most 350 ps at SS, and clk_a and clk_b are within 25 ps of each other, so the neighbours on the same PLL outputs can be balanced to it. reg_clk and scan_clk need no balancing against the core clocks.

The insertion delay of a source is the latest arrival of the rising edge at SS, with propagated clocks and extracted parasitics, over every flop clock pin and SRAM clock pin that the source reaches through ``bic_clock_mux`` (the mux's own flops on the raw source are not counted). It is timed with the SDC as written, which puts a BUFx4 driving cell on the clock pin and a 5% late derate on the tree, so it errs on the high side. The balance of clk_a and clk_b is the difference of their largest insertion delays, and the difference of the means is printed beside it. Skew is the largest minus the smallest of the same arrivals. scripts/check_clock_tree.tcl measures all three.

Resets and start-up
-------------------

At power-on both resets must be asserted together for at least 40 ns with all three functional clocks running. The core clock then runs on clk_a. The block reports STATUS.READY once its core holds the configuration.

The four bands must start on the same sample. The downconverters hold ``in_valid`` low in all four bands from before a core reset or a clock switch until every copy reads STATUS.READY as 1, and then raise it in all four in the same cycle. The first valid sample is sample 0 of the new run in every band. The pilot generator must also restart so that every pilot has phase zero at that sample, because the lock-in takes sample 0 as its phase reference.

Configuration
-------------

After reset the host writes the eight pilot bins in ascending order of signed bin, PILOT_LEVEL, INTEGRATION and then FIT_ENABLE. A clock switch to clk_b is a single write of CONTROL.CLOCK_SELECT, followed by the same start-up sequence of the sample ports.

Test
----

scan_mode and scan_en are 0 in functional use. In test, scan_mode = 1 routes scan_clk to both clock trees and bypasses the reset synchronizers, and the 16 chains shift at up to 100 MHz on scan_in and scan_out. The chains invert, since the kit's scan flop has only an inverted output.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into handoff/ under the flow's build folder (build/flow by default), all for the top cell ``citron_bic``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - modes
     - corners
   * - citron_bic.gds
     - layout, a copy of the final GDS
     -
     -
   * - citron_bic.lef
     - abstract with the pins on M4 and M5, the M7 supply pins, and every used layer up to M7 blocked
     -
     -
   * - citron_bic.v
     - final netlist, without taps, fill and decap
     -
     -
   * - citron_bic.spef
     - parasitics of the routed wires, extracted with the kit's RCX rules
     -
     - SS, TT, FF
   * - citron_bic_fast.sdc, citron_bic_slow.sdc
     - constraints of the functional modes
     - fast, slow
     -
   * - citron_bic_MODE_CORNER.lib
     - Liberty timing model, for example citron_bic_fast_ss.lib
     - fast, slow
     - ss, tt, ff
   * - pin_order.cfg
     - pin order of the floorplan
     -
     -

The corners are those of the kit's Liberty: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C. The kit's extraction rules hold one process corner, so the one SPEF serves all three. Scan shift has no view, since it is timed only on the flat block.

The SDC files are written by the timer after it has read the mode's constraints on the final layout, so they are plain SDC with every object resolved, and they need neither our Tcl procedures nor the sign-off command's port-budget script. The input and output delays name the register nearest the mean clock arrival as their reference pin.

Each Liberty model is written in a timing session of its own corner and mode, since a session with several corners gives the fast model the slow corner's clock-to-output. The models are written without the SDC's driving cells, because the timer counts a driving cell into every arc from its pin (about 18 ps at SS on the clock pins) and the chip times its own drivers into our pins. The input arcs are therefore characterized with ideal transitions at the pins. The clock arcs carry the propagated tree (min_clock_tree_path and max_clock_tree_path), so the chip can balance its clock to the block's insertion delay at each corner. Their max_clock_tree_path at SS is about 30 ps below the insertion delay of the Clocks section, which also counts the pin's driving cell and the late derate.

Some figures rest on estimates. The SRAM macros have typical views only, which are used at every corner and derated by 10%, so every arc of the models and every path of the chip's flat timing that starts or ends at an SRAM is an estimate. The TT models use the kit's TT Liberty for the standard cells and the same typical SRAM views. The kit has no layout of the SRAM macros, so their cells in the GDS are empty.
