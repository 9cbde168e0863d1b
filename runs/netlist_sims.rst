Netlist simulations and the scan-input hold check
=================================================

Run: ``make check-scan-hold sim-xstate sim-scan sim-clock-switch`` on the layout of runs/first_pass.rst
(build/flow/6_final.v and 6_final.odb). tb/netlist/README.rst says what each one drives and checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - scan shift, 300 random bits through each chain with clk_a and clk_b running
     - 16 of 16 chains give the pattern back after their length: 714 to 716 flops on chains 0 to 13, 490 and 499 on
       the register chains 14 and 15, 10,990 scan flops, four chains inverting (from the netlist's QN links)
     - every chain
   * - four-state reset under Icarus, every flop unknown at the start
     - out_valid and reg_ack never unknown after the resets at their minimum lengths; ID reads 0x0B1C0128
     - none unknown
   * - every scan input has a timed hold check in shift at FF
     - 10,990 of 10,990, worst +5.7 ps at u_regs.received_bins[10]/SI
     - all
   * - clock switch, 200 switches at random phase, the clock network with its SDF at SS
     - shortest pulse at the mux's OR3 464 ps high and 446 ps low, at the leaf flop u_output.out_data[31] 484 ps high
       and 426 ps low; longest switch 6,493 ps, 5.71 clk_b cycles from the reg_clk edge that acknowledges the write
     - 455 ps, 8 cycles

The clock switch fails on pulse width, and the shortening is the same between switches as during them::

    OR3: shortest high pulse 464 ps, shortest low pulse 446 ps (between switches 464 and 446 ps)
    leaf flop: shortest high pulse 484 ps, shortest low pulse 426 ps (between switches 484 and 426 ps)
    longest switch 6493 ps, 5.71 clk_b cycles from the acknowledging reg_clk edge (limit 8)
    FAIL clock_switch: 5176 errors

So the switching itself makes no short pulse. The OR3 rises in about 16 ps and falls in about 26 ps at SS, which
takes 10 ps from every low phase of a 455/454 ps source, and the tree's buffers take about 20 ps more by the leaf.
The specification's 455 ps is half the clk_a period, so any such duty-cycle distortion misses it. The miss stays
listed as clock_switch_pulse in signoff/pending. Mending it would take cells or a tree with equal rise and fall at
the root, or a limit that allows for the tree's distortion.

Only the clock network (2,571 cells and 2,592 wires) carries SDF delays in that run. Everything else runs on unit
delays (1 ps a gate, 100 ps through a flop), because Icarus takes about 30 ms for each SDF entry on the flat top.
The SRAM models have no delays, and Icarus does not apply the cell models' setup and hold checks.

The same netlist with unit delays everywhere (``TIMING=unit``, build/netsim_unit) passes: 455 ps high and low at
the OR3 and at the leaf flop, and 6,244 ps (5.49 clk_b cycles) for the longest switch. That run shows the mux's
function on the final netlist, not its timing.

An earlier layout of the same flow (the back end's first layout, runs/route.rst) gave 445 ps and 421 ps low pulses
and 5.79 clk_b cycles, and with unit delays on the placed netlist 455 ps everywhere and 5.49 cycles.

Each check was seen to fail on a scratch copy: the clock switch with u_clock_mux.u_gate_b's enable tied high (both
gates open at once, 1 ps pulses), the scan shift with one scan input of chain 5 tied low (chain 5 ends after 299
flops), the four-state run with out_valid's flop fed from its own output (unknown from 40 ns on), and the hold check
with a false hold path to one scan input (1 of 10,990 SI pins without a timed check).
