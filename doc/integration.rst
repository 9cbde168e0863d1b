Citron-BIC integration notes
============================

Citron-BIC equalizes one band of the four-band digitizer. The chip carries four copies, one per band, between the band downconverters and the band combiner. Each copy is one flat ASAP7 hard macro of 174.42 x 136.08 um with seven SRAM macros inside. Its core runs on a glitch-free mux of clk_a (from PLL A) and clk_b (1136 ps, from PLL B), its register port on reg_clk (8 ns), and its scan chains on scan_clk (10 ns, shift only). This note says what the chip must provide and what it gets. The ports and the registers are specified in the interface specification (Citron-BIC interface), and the structure and the clocking in the design plan (Citron-BIC design plan).

The hand-off is the layout of release 2.1, which is sold in two speed grades from the one layout. In the 1,100 MHz grade (level ``citron_bic``) clk_a is 909 ps and each band is converted at 825 MS/s. In the 1,200 MHz grade (level ``citron_bic_1200``) clk_a is 833 ps in every mode, since PLL A then runs at 1.2 GHz in slow and shift too, and each band is converted at 900 MS/s. clk_b, reg_clk and scan_clk are the same in both. The hand-off carries the SDC and Liberty views of modes fast and slow for each grade (``citron_bic_fast``, ``citron_bic_slow``, ``citron_bic_fast_1200``, ``citron_bic_slow_1200``), and the chip uses the set of the grade it bins the part to.

Change in 2.1. Release 2.1 mends three faults of 2.0 that show at the ports. The block in which an underrun or overrun happens and the block before it now give no output and count in no lock-in period, as the interface specification says. In 2.0 they left the block when the input stayed off, with outputs from stale buffer words, and the lock-in could end a period, and start a fit, with them. A block that has begun to leave now always leaves with all 96 outputs, where in 2.0 a new run's first block could cut it, also across a clock switch made as described below. A core reset while a lock-in snapshot is on its way to the register side now lets it arrive whole or drops it uncounted, where 2.0 could count it with every RESULT word 0. Commands and coefficient writes no longer start the integration period again, so a host that clears status or loads a bank more often than a period ends still gets a snapshot every period. Latency, block rate, the port budgets and every other output and register behave as in 2.0.

Change in 2.0. Release 2.0 reworks the arithmetic of the transforms, the bin multiply, the lock-in and the fitter so that the one layout closes at 833 ps (design plan, Speed grade). No register was added on the data path, so the latency in core cycles, the block rate and every output, lock-in result and register value are those of 1.3, cycle for cycle: the equivalence bench drives 2.0 and 1.3 side by side and finds them equal at no offset at both periods. For the band combiner nothing changes in cycles. In time, the latency shrinks with the period in the 1,200 MHz grade (336 cycles are 305.4 ns at 909 ps and 279.9 ns at 833 ps), and the port budgets, 40% of the period at the input and 45% at the output, tighten to 333 and 375 ps.

Release 1.3 fixed a fault of the earlier hand-offs. In releases 1.0 to 1.2, an input pause of a slot (128 core cycles) or more right after a run's first block drops that block: its 96 outputs never leave the block, and the lock-in starts its period again. A chip built on one of those hand-offs must send each run's first 98 samples at least as fast as three in every four cycles, without a pause, so that the second block starts at the slot boundary after the first.

Every figure below comes from the release run of 2.1, the clean ``make signoff`` described in the record "Releases", section Release 2.1, or from the views that ``make handoff`` built of its layout in the same build folder, unless the text names another run. Figures that rest on the SRAM macros' timing or power are estimates, because the kit gives those macros typical views only.

Placement and pins
------------------

The macro has its supply pins on M7 and no routing above M7. Samples enter on the west edge and leave on the east edge, so the four copies sit in a column between the downconverters on the west and the combiner on the east. The register port, the clocks, the resets and the scan pins are on the south edge, with the clock pins in the middle of it. The pin order is the committed file constraints/pin_order.cfg, which the hand-off carries as pin_order.cfg.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, west to east on the south edge and south to north on the sides (share of the edge)
   * - west
     - M4
     - ``in_valid``, ``in_data[0:27]`` (15 to 55%)
   * - east
     - M4
     - ``out_valid``, ``out_data[0:31]`` (15 to 55%)
   * - south
     - M5
     - ``scan_in[0:13]``, ``scan_en``, ``scan_mode`` (2 to 20%), then ``rst_core_n``, ``reg_req``, ``reg_we``, ``reg_addr[0:9]``, ``reg_wdata[0:31]`` (21 to 46%), then ``clk_a``, ``clk_b``, ``scan_clk``, ``reg_clk`` (48 to 52%), then ``reg_ack``, ``reg_rdata[0:31]``, ``rst_reg_n``, ``scan_in[14:15]``, ``scan_out[14:15]`` (54 to 79%), then ``scan_out[0:13]`` (80 to 98%)
   * - top
     - M7
     - ``VDD`` and ``VSS``, 16 vertical straps each, 0.544 um wide on a 10.8 um pitch, from y = 2.151 to 133.929 um

The signal pins are stubs of 0.024 x 0.084 um at the die edge. The abstract blocks M1 to M7 over the whole area that the layout draws on, the pins' own layer included, so the chip's router must reach each pin from outside the edge. The blockage ends at y = 134.051 um, where the layout's shapes end, so the top 2.03 um of the die is open on every layer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``clk_a``
     - 909 ps
     - PLL A
     - the core, through the mux
   * - ``clk_b``
     - 1136 ps
     - PLL B, asynchronous to clk_a
     - the core, through the mux
   * - ``reg_clk``
     - 8 ns
     - asynchronous
     - the register port and the register file
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop in shift, through the test logic at both roots

clk_a and clk_b come straight from PLL A and PLL B and must reach the four copies balanced, because the port budgets count from the mean clock arrival inside the block and the combiner aligns the bands with one fixed delay. The block's insertion delay from each clock pin to its registers is at most 350 ps at SS, and clk_a and clk_b are within 25 ps of each other, so the neighbours on the same PLL outputs can be balanced to it. reg_clk and scan_clk need no balancing against the core clocks.

The insertion delay of a source is the latest arrival of the rising edge at SS, with propagated clocks and extracted parasitics, over every flop clock pin and SRAM clock pin that the source reaches through ``bic_clock_mux`` (the mux's own flops on the raw source are not counted). It is timed with the SDC as written, which puts a BUFx4 driving cell on the clock pin and a 5% late derate on the tree, so it errs on the high side. The balance of clk_a and clk_b is the difference of their largest insertion delays. Skew is the largest minus the smallest of the same arrivals. ``make check-clocks`` measures all three, and gave 317.7 ps from clk_a, 320.6 ps from clk_b, a balance of 2.9 ps and a skew of 38.2 ps. The tree is the same in both grades. The clock gates inside the block (27 ICGs, with the mux's two) are sinks of the tree above them, and their flops and SRAM pins are counted in these arrivals.

The Liberty views carry the tree as seen from the pin, without a driver and without derates, at every corner. The figures below are their ``max_clock_tree_path`` for the rising edge, each source taken in the mode in which it drives the core. The views of the two grades give the same figures, since the period does not enter them.

.. list-table:: Latest rising clock edge at a register, from the pin (ps)
   :header-rows: 1

   * - clock
     - mode
     - SS
     - TT
     - FF
   * - ``clk_a``
     - fast
     - 288.4
     - 223.7
     - 190.3
   * - ``clk_b``
     - slow
     - 290.7
     - 225.6
     - 192.0
   * - ``reg_clk``
     - fast and slow
     - 206.7
     - 162.0
     - 140.1

The views' ``min_clock_tree_path`` of clk_a and clk_b (15 to 25 ps) is the arrival at the mux's own control flops on the raw source, not at the core tree. In the mode in which a source is switched off, that source reaches only those flops, so its view shows a tree of 16 to 27 ps.

Clock gating
------------

Release 1.2 gates 22 groups in the RTL, each through an ICG whose test enable is ``scan_en``: the clock pins of both coefficient banks and both ports of the input buffer, the lock-in's eight integrators, its snapshot, block settings and derotator input and stages, the fitter's data path, and the output data register. With the register block's four gates and the fitter's capture gate of 1.1, 27 ICGs stand on the trees. They cover 4,665 of the 11,218 flops and 4 of the 12 SRAM clock pins; the delay lines of the FFT and the inverse FFT are not gated. The enables are timed as clock gating checks in every mode; their worst slack is +43.1 ps for setup at SS at 833 ps (+116.8 ps at 909 ps), at the derotator's input gate, and +68.0 ps for hold at FF, at the mux's source gate of clk_b (the flow's reports of the final database at both grades).

The gating changed nothing at the ports: every output behaves as in 1.1 on every cycle, apart from 1.3's framer fix and 2.1's mends above, and no port was added; 2.0 changed no cycle. Inside, the gates brought a few control registers (the derotator's delayed loads, the fitter's 8-cycle tail count) and a second copy of the FFT's W8 select. In test, ``scan_en`` = 1 opens every gate, so every chain shifts as in 1.1.

Clock switch
------------

``bic_clock_mux`` has one ICG for each source, each followed by a NAND2, a NAND2 of ``scan_clk`` with ``scan_mode``, and a NAND3 that combines the three, all in SLVT beside the clock pins. The select bit is CONTROL.CLOCK_SELECT (0 for clk_a, 1 for clk_b). Each side synchronizes it in two stages with a cross-coupled release, so a source is stopped on its own low phase and the other is started only after that. Those synchronizers run on the sources themselves, so both sources must keep running through a switch.

A switch is made as follows, in all four copies together:

1. The downconverters hold ``in_valid`` low in every band.
2. The host writes CONTROL with the new CLOCK_SELECT and the FIT_ENABLE that it wants to keep.
3. The host reads STATUS in every copy until SWITCHING is 0, CLOCK_ACTIVE shows the new source and READY is 1.
4. The downconverters raise ``in_valid`` in all four bands in the same cycle, and the pilot generator restarts so that every pilot has phase zero at that sample.

The switch ends within 8 clk_b cycles of the reg_clk edge that acknowledges the write, and no core clock phase may be shorter than 455 ps. A write of the other value during a switch is followed in order, and a core reset during a switch does not stop it. The netlist simulation of 200 switches at random phases, with the clock network's SDF at SS, gave a longest switch of 6,533 ps (5.75 clk_b cycles). Its shortest pulse was 453 ps high at the mux output, 445 ps low at the leaf flop ``u_lockin.integrator[4].integral_q[32]`` and 448 ps low at the gated SRAM clock pin ``u_coef.u_bank0.u_macro/clk``, under the 455 ps limit and no shorter than on release 1.3's tree (452, 445 and 447 ps). With clk_a at 417 ps for the 1,200 MHz grade, the same simulation gave 415 ps high at the mux output, 407 ps low at the leaf flop and 410 ps low at the SRAM clock pin against 417 ps, and a longest switch of 6,246 ps (5.49 clk_b cycles). The NAND pairs of the mux cancel their rise and fall mismatch to within 2 ps, but the tree's buffers still stretch one phase of clk_a by a few ps, and clk_a's own phases leave no margin. The record "Clock switch pulse width" describes the attempts, and the miss stays open.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n`` alone
     - 20 ns
     - the core, its configuration copy and its sticky status bits, while the register port keeps working
   * - ``rst_reg_n`` alone
     - 32 ns
     - the register file and the register port, while the core keeps running
   * - both together
     - 40 ns, with clk_a, clk_b and reg_clk running
     - everything, the clock select and the mux included, which then settles on clk_a

Both resets are active low, asserted asynchronously and released on their own domain's clock. At power-on both must be asserted together, with all three functional clocks running, since the mux's own reset needs both. The interface specification sets no order for their release, and the block holds its core reset until the mux reports the selected source running. After the core reset ends, the core takes a full copy of the configuration from the register side and then sets STATUS.READY (a few reg_clk cycles). The register domain leaves its reset on the second rising edge of reg_clk after ``rst_reg_n`` rises.

The four bands must start on the same sample. ``in_valid`` must be low in every band from before a core reset or a clock switch until every copy reads STATUS.READY as 1. The downconverters then raise it in all four bands in the same cycle, and that sample is sample 0 of the new run in every band. The pilot generator must restart so that every pilot has phase zero at that sample, because the lock-in takes sample 0 as its phase reference. After reset the host writes the eight pilot bins in ascending order of signed bin, then PILOT_LEVEL, INTEGRATION and FIT_ENABLE.

Register port
-------------

The register port runs on reg_clk alone and never waits on the core clock. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``, which is high for one reg_clk cycle and carries ``reg_rdata`` for a read. A transfer takes at least two cycles. The register map is in the interface specification (Citron-BIC interface, Register port).

Port timing
-----------

Every budget counts from the clock's arrival at a reference register inside the block, the register nearest the mean arrival, which the SDC names with ``-reference_pin``. An input budget is the latest time after a clock edge reaches the reference register at which the chip's data may reach the pin, and an output budget is the time that the chip needs after our pin before the next such edge. The reference registers and their latencies from the clock pin are in the header of each mode's SDC. The core reference register's latency at SS is 277.0 ps late and 228.8 ps early in fast, and the register port's is 212.6 ps late and 178.6 ps early, with the derates and no driver at the pin. The references and latencies are the same in both grades.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``in_data``, ``in_valid``
     - core clock
     - 40% of the period (363.6 ps fast at 1,100 MHz, 333.2 ps fast at 1,200 MHz, 454.4 ps slow) / 0
     -
   * - ``out_data``, ``out_valid``
     - core clock
     -
     - 45% of the period (409.1 ps fast at 1,100 MHz, 374.9 ps fast at 1,200 MHz, 511.2 ps slow) / 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 3.2 ns / 0
     -
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     -
     - 3.2 ns / 0

The uncertainty is 3% of the period for setup and 8 ps for hold. Cells and nets are derated by 5% early and late, and the SRAM macros by 10%. The SDC drives every input with a BUFx2 (clocks with a BUFx4) and loads every output with 5 fF, in place of the chip's own drivers and loads. ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. ``rst_core_n``, ``rst_reg_n``, ``scan_in`` and ``scan_out`` have no budget in fast and slow, and are bounded by one core period instead. The sign-off's timing with extracted parasitics gave a worst setup slack at SS of +82.3 ps in fast and +289.4 ps in slow at 1,100 MHz, and +8.6 ps in fast and +289.4 ps in slow at 1,200 MHz, and a worst hold slack at FF of +8.4 ps in both modes and grades. Paths through the SRAMs are estimates.

Power
-----

``VDD`` and ``VSS`` are the M7 straps of the table above. The kit's corners are SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V and 0 C. The chip's M8 straps should cross the M7 straps, because the static IR drop was judged with the feeds at those crossings. The sign-off's power check gave 88.74 mW in mode fast at TT on the workload's activity at 1,100 MHz, and 95.28 mW at 1,200 MHz, with 2 mW added to each of the seven SRAM macros over its Liberty power (release 2.0: 88.60 mW, release 1.1: 98.93 mW).

.. list-table:: Power on the workload, mode fast, TT (mW)
   :header-rows: 1

   * - part
     - 2.1 at 1,200 MHz
     - 2.1 at 1,100 MHz
     - 2.0 at 1,100 MHz
     - 1.1
   * - clock network (tree buffers, ICGs, mux cells)
     - 11.42
     - 10.47
     - 10.42
     - 14.18
   * - flops
     - 15.49
     - 14.21
     - 14.21
     - 17.65
   * - logic
     - 20.11
     - 18.58
     - 18.49
     - 16.60
   * - SRAM macros, 14.00 of it added
     - 48.27
     - 45.48
     - 45.49
     - 50.49
   * - total
     - 95.28
     - 88.74
     - 88.60
     - 98.93

Leakage, 1.13 mW, is part of these rows. Release 2.1 draws 0.14 mW more than 2.0 at 1,100 MHz, most of it in the logic of a new layout; release 2.0 drew 1.66 mW more than 1.3, from the copied digit registers and the prefix adders of the twiddle multipliers (runs/power.rst). The figure depends on the workload: the bench's workload runs no fit and keeps the lock-in loading once a block, and a workload that fits without a pause would keep the fitter's data path clocked and add about 2.9 mW. It is an estimate, and so is the IR drop, which was judged at the same 2 mW a macro. The sign-off's static IR drop is 2.32% on VDD and 2.44% on VSS at 1,100 MHz and 2.53% and 2.66% at 1,200 MHz, worst at a clock buffer beside the macros of ``u_ifft.u_delay32``, against 3%.

Test
----

``scan_mode`` and ``scan_en`` are 0 in functional use. In test, ``scan_mode`` = 1 routes scan_clk to both clock trees and bypasses the reset synchronizers, and ``scan_en`` = 1 shifts the 16 chains at up to 100 MHz from ``scan_in`` to ``scan_out``. Each scan flop has only an inverted output, so a chain inverts when it holds an odd number of inversions. The tracer of the netlist simulations gives each chain's length and polarity, and on the final netlist it gave the figures below.

.. list-table::
   :header-rows: 1

   * - chains
     - tree
     - flops
     - inverting
   * - 0 to 13 (``scan_in[0:13]``, ``scan_out[0:13]``)
     - core
     - 728 to 731
     - 1 to 8 and 10 to 13
   * - 14 and 15 (``scan_in[14:15]``, ``scan_out[14:15]``)
     - register
     - 490 and 500
     - none

A shift pattern is run as follows:

1. Hold ``scan_mode`` at 1 for the whole test, and ``rst_core_n`` and ``rst_reg_n`` high.
2. Set ``scan_en`` to 1 and run scan_clk at 10 ns or slower. clk_a, clk_b and reg_clk may keep running, since ``scan_mode`` keeps them off both trees.
3. Give each ``scan_in`` bit the SDC's 40% of scan_clk. It must settle within 4 ns after a rising scan_clk edge reaches the block's registers and must not change before that edge. ``scan_out`` settles within 6 ns after the edge and does not change before it.
4. Shift at least 731 cycles to load or unload every chain.

The netlist simulation shifted 300 random bits through all 16 chains, driving ``scan_in`` and sampling ``scan_out`` on the falling edge of scan_clk, and every chain gave the pattern back at its length and polarity; the chains run through the gated flops, so every ICG passed scan_clk with ``scan_en`` high. Every one of the 11,196 scan inputs has a timed hold check in shift at FF, the worst at +9.3 ps. The sign-off times shift with ``scan_en`` held at 1 (+283.8 ps setup at SS at 1,100 MHz and +207.8 ps at 1,200 MHz, on the reset pins' bound to the mux's select flops, +5.8 ps hold at FF). The flow's own timing of mode shift leaves ``scan_en`` free, so it also times the capture cycle at 10 ns, but no capture at the functional clocks is timed, and shift with a reset asserted was not simulated.

Figures and the runs that gave them
-----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - run
   * - throughput, mean spacing of output blocks
     - 128 cycles at both periods
     - the bench's workload on the RTL in ``signoff run`` of both levels
   * - input-to-output latency, worst sample
     - 336 core cycles (at most 350) at both periods
     - same runs
   * - power on the workload, mode fast, TT
     - 88.74 mW at 1,100 MHz (at most 90.0): clock 10.47, flops 14.21, logic 18.58, macros 45.48; 95.28 mW at 1,200 MHz; an estimate, from the SRAM macros' typical views
     - ``signoff run`` (power) of both levels in the release run of 2.1
   * - clock switch, 200 switches
     - longest 5.75 clk_b cycles, shortest pulse 453 ps at the mux output, 445 ps at a leaf and 448 ps at a gated SRAM pin (455 ps needed); with clk_a at 417 ps, longest 5.49 cycles, shortest pulse 415, 407 and 410 ps at the same points (417 ps needed)
     - ``make sim-clock-switch`` and ``make sim-clock-switch-1200`` with SDF at SS, record "Clock switch pulse width", section Release 2.1
   * - insertion delay, balance and skew at SS
     - 312.2 and 315.1 ps, 2.9 ps, 47.0 ps
     - ``make check-clocks``
   * - setup at SS and hold at FF, extracted parasitics
     - at 1,100 MHz fast +82.3 / +8.4 ps, slow +289.4 / +8.4 ps, shift +283.8 / +5.8 ps; at 1,200 MHz fast +8.6 / +8.4 ps, slow +289.4 / +8.4 ps, shift +207.8 / +5.8 ps
     - ``signoff run`` of both levels
   * - clock gating checks, setup at SS and hold at FF
     - +116.8 / +68.0 ps at 1,100 MHz, +43.1 / +68.0 ps at 1,200 MHz
     - the flow's reports of the final database, every mode
   * - scan shift
     - 16 of 16 chains
     - ``make sim-scan``, record "Netlist simulations and the scan-input hold check"
   * - DRC over the whole die
     - V1.S.3, M4.S.3 and M4.S.4 at 0, no rule beyond 1.1's die, GATE.S.1 at 0
     - ``make check-drc-die``
   * - sign-off
     - SIGNOFF PASS of both levels in ``make signoff``, 28 checks each, and SIGNOFF PASS of both levels with ``--release``, 29 checks each
     - ``make signoff`` and ``signoff run --release``, record "Releases", section Release 2.1

Hand-off views
--------------

``make handoff`` writes the views of the final layout into handoff/ under the build folder (build/flow by default), all for the top cell ``citron_bic``, and ``make check-handoff`` then checks them. The pad fix of the grid is a step of the final stage (design plan, M4 pads of the grid stacks), so the views come from the final database itself.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - citron_bic.gds
     - layout, a copy of the final GDS
   * - citron_bic.lef
     - abstract: the die, the signal pins on M4 and M5, the M7 supply pins, and M1 to M7 blocked
   * - citron_bic.v
     - final netlist, without taps, fill and decap
   * - citron_bic.spef
     - parasitics of the routed wires, extracted with the kit's rules, for SS, TT and FF
   * - citron_bic_fast.sdc, citron_bic_slow.sdc
     - constraints of the functional modes, resolved on the final layout, with a header of reasons
   * - citron_bic_MODE_CORNER.lib
     - Liberty timing model of mode fast or slow at ss, tt or ff, for example citron_bic_fast_ss.lib
   * - pin_order.cfg
     - pin order of the floorplan
   * - citron_bic_integration.rst
     - these notes

The kit's extraction rules hold one process corner, so the one SPEF serves all three corners. Scan shift has no Liberty view, since it is timed only on the flat block.

Each SDC is the timer's own copy of the mode's constraints after it has read them on the final layout, so it is plain SDC with every object resolved, and it needs neither our Tcl procedures nor the sign-off command's port-budget script. The timer drops comments, so a header in front gives the clocks, the budgets with their reference registers and latencies at SS, TT and FF, the drivers and loads, the uncertainty and derates, and every case analysis and exception with its place in the sources and its reason. The reasons are the comments above each command in the sources, and the build stops on a command that has none.

Each Liberty model is written in a timing session of its own corner and mode, since a session with several corners gives the fast model the slow corner's clock-to-output. The models are written without the SDC's driving cells and loads. The timer would count a driving cell into every arc from its pin (about 18 ps at SS on the clock pins), and it kept the output delays found with the 5 fF load while it also added the load along the table's axis, which counted the load twice (13 ps at SS). The input arcs are therefore characterized with ideal transitions at the pins. write_timing_model sets the SDC's derates and uncertainty aside, so the models hold nominal delays of their corner. They carry one clock-to-output arc, the latest.

The views were checked as follows. They were built by ``make handoff`` from the final layout of the release run of 2.1, in the build folder of that run, and every figure below comes from them.

.. list-table::
   :header-rows: 1

   * - view
     - run on it
     - result
     - not run
   * - GDS and LEF
     - ``make check-handoff``: the LEF's die, its 179 signal pins (layer, edge, order and span along the edge) and 32 supply straps against the GDS and pin_order.cfg, and every drawn shape of M1 to M7 under the LEF's obstruction or a pin
     - every check passed
     - pin access by a chip router
   * - GDS
     - the sign-off's DRC (sampled windows) and LVS, on the same GDS, and ``make check-drc-die``, the kit's deck over the whole die against release 1.1's die
     - LVS passed, DRC passed (21,574 markers in 12 rules that stock blocks break too, in 51 of 252 windows); on the whole die V1.S.3, M4.S.3 and M4.S.4 have none, no rule goes beyond 1.1's die, and 104,889 markers stand against 1.1's 100,714
     - the deck's grid, density and antenna sections, and the SRAMs, which have no layout
   * - Liberty
     - ``make check-handoff``: 64 figures a view (setup and hold of 7 inputs, clock-to-output of 6 outputs, the three clock trees) against the block's own timing of the same paths, with the same SDC, corner and SPEF and no derates, for the 12 views of both grades
     - all 768 figures within 0.87 ps of the block, against a tolerance of 2 ps
     - the other ports' arcs, and the views read in a chip-level timer
   * - netlist, SPEF and SDC
     - ``make check-handoff``: OpenSTA alone reads the netlist, the SPEF and each mode's SDC with the kit's Liberty, and its worst slacks are held to the flow's report of the same database within 1 ps
     - worst setup at SS equal to the flow's in every mode and grade: fast +82.3 ps at 1,100 MHz and +8.6 ps at 1,200 MHz, slow +289.6 ps at both; worst hold at FF equal, +8.4 ps
     - a comparison with the sign-off's own extraction
   * - netlist
     - the scan chain tracer
     - 16 chains, 11,196 scan flops, as in the flow's netlist
     - simulation of this file (the netlist simulations ran on the flow's netlist of the same database, which holds the physical cells too)

The comparison of the Liberty views shows what they leave out. Without derates the views' figures are up to 38.2 ps short of the block's derated figures, and the block's earliest output comes up to 138.5 ps before the view's clock-to-output (at ``reg_ack``). The per-port figures are in handoff/checks/compare_views.txt of the build folder. Chip timing with the views must therefore allow for the block's derates, for example with a 5% late derate on the views' clock-to-output and a like margin on their checks. Hold where the chip captures our outputs must be judged by the budget (our outputs change no earlier than the clock edge at the reference register), not by the views' clock-to-output. Flat timing from the netlist, the SPEF and the SDC needs neither allowance.

The SRAM macros have typical views only, which are used at every corner and derated by 10%, so every arc of the models and every path of the chip's flat timing that starts or ends at an SRAM is an estimate. The TT models use the kit's TT Liberty for the standard cells and the same typical SRAM views. The kit has no layout of the SRAM macros, so their cells in the GDS are empty.

Known risks
-----------

The specification names four risks. Each is answered below with a figure of the release run of 2.1 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - risk
     - figure
     - run
   * - the mux spends part of the 350 ps insertion budget
     - clk_a reaches the ICG output at 30 ps, the NAND2 output at 45 ps and the mux output at 66 ps at SS with the derates, of an insertion of 315.1 ps at most; the core tree then carries delay buffers that balance the ungated flops against the clock gates' subtrees (23 in the layout)
     - sign-off's setup report of fast at SS, ``make check-clocks``
   * - scan-shift hold at FF shares the tree
     - shift hold at FF +5.8 ps, every one of the 11,196 scan inputs timed, worst +9.3 ps; the layout has 7,702 hold buffers (2.0: 7,965), which were not traced to the scan inputs
     - ``signoff run``, ``make check-scan-hold``, the final netlist
   * - the 16-bit complex multipliers close at 909 ps under the SLVT cap
     - fast setup +82.3 ps at SS at 909 ps and +8.6 ps at 833 ps, worst path in the lock-in derotator's carry-save tree, the twiddle multipliers within 3 ps of it, with 11.3% SLVT cells against 25%
     - ``signoff run``, ``make check-cells``
   * - the delay-line SRAMs sit inside the butterfly loops
     - every setup and hold path passes, and the macros' own period checks keep 752 ps of slack in fast; these paths are estimates, since the macros have typical views only
     - ``signoff run`` (slack)
   * - the latency bound is fixed
     - 336 of 350 core cycles, at both periods
     - the bench's workload run in ``signoff run``

Open items for the chip
-----------------------

- The sign-off command passes the block in both grades (SIGNOFF PASS), but the specification's clock switch limit is missed: the shortest pulse is 453 ps at the mux output, 445 ps at a leaf and 448 ps at a gated SRAM clock pin against 455 ps, and 415, 407 and 410 ps against 417 ps in the 1,200 MHz grade.
- The power of 88.74 mW at 1,100 MHz (95.28 mW at 1,200 MHz) holds for the bench's workload. A workload that keeps the fitter busy draws about 2.9 mW more, and the SRAM macros' power is an estimate (2 mW added to each).
- The Liberty views hold nominal delays and one clock-to-output arc, as described above.
