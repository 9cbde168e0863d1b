Clock tree with the clock gates of release 1.2
==============================================

Release 1.2 gates the clocks of 22 groups in the RTL (commit 89500c1), each through ``bic_clock_gate`` and its
``ICGx1_ASAP7_75t_R``. With the five gates kept from 1.1, 27 ICGs stand on the trees beside the mux's two source
gates. They cover 4,702 of the 11,021 flops (42.7%) and 4 of the 12 SRAM clock pins: the read and write ports of
the input buffer and the clock pins of both coefficient banks. The delay lines of the FFT and the inverse FFT stay
ungated.

Both runs below are ``make cts FLOW_THREADS=4`` in a build folder of their own, and run 2 repeated only the tree
stage, on run 1's placed database. Their figures are placement estimates at SS with the late derate, from the
stage's insertion report and ``flow/report.tcl`` in each mode. Run 1 built the tree with the flow of commit 40bd05c,
run 2 with that of commit 3108d15. The later commits to flow/cts.tcl reword a comment and merge the two SRAM feed
lookups into one, two levels above the nearest leaf for every SRAM. The stage of commit 20c7bb9, run again on the
same placed database up to its insertion report, gave run 2's tree figures exactly.

Tree stage
----------

A gated SRAM pin keeps its gate. Before the tree the gate's CLK is taken off its net instead of the macro pin, so
the builder sees neither. After the tree the gate's CLK goes onto the net that fed the SRAM's own BUFx12f in 1.1
(two levels above the nearest leaf buffer), the gate is placed beside the macro's clock pin, and a BUFx12f SLVT goes
between its GCLK and the pin. The four gates ended 2.7 to 2.9 um from their pins, their buffers 2.8 to 3.1 um. The
ungated SRAM pins are treated as in 1.1.

The other gates are sinks of the tree above them, and the builder builds a subtree below each one and balances the
gate by that subtree's delay. The builder also moves each gate into its group. Placement had left the gates 3 to 36
um from the centroid of their flops, and after the tree they stood 0.3 to 10.4 um from it. We first moved the
gates to their centroids before the tree, on release 1.1's placed database. The builder put
``u_fitter.u_capture_gate`` at (103.2, 28.1) um with that move and without it, so the move was dropped and the stage
now only reports each gate's distance from its centroid.

In run 1 the tree missed the insertion limit. The RTL's ICGx1 RVT took 37 to 45 ps at SS with a 53 ps slew into its
subtree, and the eight groups of 80 flops had subtrees of 102 to 115 ps. The builder balanced the whole core tree against
them with delay buffers, four of them (73 ps) at the top of the flop tree. The gated SRAM pins came last, at 357 to
362 ps. Swapped in place on run 1's database, the gates took 45 ps (ICGx1 RVT), 27 ps
(ICGx1 SLVT), 22 ps (ICGx2 SLVT), 23 ps (ICGx3 SLVT) and 18 ps (ICGx4DC SLVT) on ``u_lockin.integrator[7]``. The
stage now swaps every gate of the RTL to ICGx2_ASAP7_75t_SL before the tree (run 2), which gets most of what the
largest size tried gets. The builder's settings are unchanged.

.. list-table:: Core tree from clk_a (clk_b in brackets), SS
   :header-rows: 1

   * - figure
     - run 1, ICGx1 RVT
     - run 2, ICGx2 SLVT
   * - insertion at the flops
     - 297.4 to 341.2 ps
     - 276.7 to 316.8 ps
   * - insertion at the SRAM clock pins, ungated
     - 321.9 to 330.2 ps
     - 294.1 to 302.5 ps
   * - insertion at the SRAM clock pins, gated
     - 357.3 to 361.8 ps
     - 307.0 to 310.0 ps
   * - largest insertion
     - 361.8 (364.5) ps
     - 316.8 (319.6) ps
   * - skew over flops and SRAM pins
     - 64.4 ps
     - 40.1 ps
   * - clk_b minus clk_a, mean
     - 2.7 ps
     - 2.8 ps
   * - gate subtree, SRAM gates (gate and BUFx12f)
     - 71.8 to 73.9 ps
     - 48.9 to 49.7 ps
   * - gate subtree, groups of 32 to 119 flops
     - 75.9 to 115.2 ps
     - 56.1 to 93.6 ps
   * - gate subtree, groups of 256 to 1,097 flops
     - 120.2 to 150.2 ps
     - 98.4 to 128.4 ps
   * - delay buffers of the builder
     - 55
     - 49
   * - register tree from reg_clk
     - 238.9 to 247.8 ps
     - 210.6 to 228.2 ps
   * - setup / hold after the tree, fast
     - -46.8 / -36.0 ps
     - -40.2 / -24.4 ps
   * - setup fast / slow / shift at SS, hold at FF, after repair
     - +0.1 / +220.3 / +343.2 ps, +13.5 ps
     - +0.1 / +220.3 / +390.8 ps, +11.4 ps

The limits are 350 ps of insertion, 25 ps between the sources and 80 ps of skew. Run 2 meets them on placement
estimates. scripts/check_clock_tree.tcl, run on its 4_cts.odb as ``make check-clocks`` runs it, passes every check
but the unrouted clock nets, as it must before routing. The subtrees stay above the 50 ps that was hoped for: the builder gives even a group of 32 flops a
root buffer and a level of leaves below the gate. The earliest flops are those of ``u_fitter.u_capture_gate`` (276.7
ps) and the latest those of ``u_lockin.integrator[2]`` (316.8 ps), so the skew comes from the balance of the gated
groups and not from the main tree. The SLVT share after the tree is 2.5% (2,167 of 86,042 placed cells,
scripts/check_cells.tcl on run 2).

Clock gating checks
-------------------

OpenSTA times the ICG's setup and hold on ENA and SE against CLK as clock gating checks, with the clock's uncertainty
(27.3 ps setup on clk_a, 8 ps hold). ``flow/report.tcl`` prints the worst of each per mode and corner. In fast and
slow 28 of the 58 pins are timed: every ENA but that of the closed source gate, and no SE, since scan_en is held at 0.
In shift 54 are timed, the two source gates' ENA being constant there. Run 2, after repair:

.. list-table:: Worst clock gating slack
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - fast
     - +82.5 ps (``u_fitter.u_datapath_gate``, from ``u_reset_core.released``)
     - +127.1 ps (``u_clock_mux.u_gate_a``)
     - +465.0 ps
     - +64.8 ps (``u_clock_mux.u_gate_a``)
   * - slow
     - +302.7 ps
     - +112.3 ps
     - +685.2 ps
     - +57.8 ps (``u_clock_mux.u_gate_b``)
   * - shift
     - +3,814.0 ps (SE)
     - +137.2 ps
     - +4,634.8 ps
     - +73.9 ps (``u_output.u_data_gate``)

Run 1's worst fast setup was +26.0 ps at ``u_lockin.u_derotator.u_input_gate`` from ``u_fft.u_tags.out_first``. The
gate's CLK comes a subtree ahead of its flops, so its enable path has a subtree's delay less than a flop-to-flop path.

Clock switch
------------

The clock switch simulation (``tb/netlist/run.sh clock_switch``, 200 switches) ran on a netlist written from run 2's
4_cts.odb, with placement estimates in the SDF. The leaf flop was picked by STA as the sink with the shortest pulse
at the run's corner, behind a gate or not, and the SRAM pin is ``u_coef.u_bank0.u_macro/clk``, which is gated and
open from reset. Pulses are in ps, high / low, beside release 1.1's 453 ps at the mux and 447 ps at a leaf.

.. list-table::
   :header-rows: 1

   * - point
     - SS, STA
     - SS, simulation
     - FF, STA
     - FF, simulation
   * - mux output
     - 452.9 / 457.1
     - 452 / 458
     - 453.8 / 456.2
     - 453 / 457
   * - leaf flop, SS ``u_binmul.component[0].middle[0][18]``, FF ``u_regs.received_bins[0]`` (gated)
     - 463.8 / 446.2
     - 466 / 444
     - 460.4 / 449.6
     - 461 / 449
   * - SRAM clock pin (gated)
     - 461.8 / 448.2
     - 462 / 448
     - 460.1 / 449.9
     - 460 / 450
   * - longest switch
     -
     - 5.72 clk_b cycles
     -
     - 5.64 clk_b cycles

The test fails at 455 ps, as in 1.1, and stays a listed miss. The gated SRAM pin is no worse than a leaf of 1.1. Two
points are worse than 1.1 at SS. The mux output reads 452 ps in simulation against 453 ps, with the same root cells
and 452.9 ps in STA, against 452.8 ps in 1.1's record, so the difference is the simulator's rounding. The leaf is
worse in STA as well (446.2 against 447.4 ps in 1.1's clock-tree run), and the path to it shows where (``d`` is fall
less rise, in ps, at SS)::

    u_clock_mux.u_clock_or/Y               r  45.7 f  43.5 d -2.1
    clkbuf_core_root8000/Y                 r  67.1 f  64.4 d -2.7
    delaybuf_20_clk_a/Y                    r  91.4 f  90.2 d -1.1
    delaybuf_21_clk_a/Y                    r 109.4 f 109.5 d  0.1
    clkbuf_regs_1_clk_a/Y                  r 126.1 f 127.5 d  1.4
    clkbuf_0_core_clk_regs/Y               r 144.7 f 146.6 d  2.0
    clkbuf_1_1_0_core_clk_regs/Y           r 170.5 f 173.3 d  2.8
    clkbuf_3_6_0_core_clk_regs/Y           r 197.3 f 201.2 d  4.0
    clkbuf_5_26_0_core_clk_regs/Y          r 224.3 f 230.2 d  5.8
    clkbuf_6_52__f_core_clk_regs/Y         r 244.2 f 251.1 d  6.8
    clkbuf_leaf_308_core_clk_regs/Y        r 269.4 f 278.2 d  8.8

The two delay buffers and the buffer after them at the top of the flop tree are the builder's balance against the
gated groups, and they add 4.1 ps of distortion before ``clkbuf_0_core_clk_regs``. The path listed in the record
*Clock switch pulse width* (section Attempt 2) had no buffers there. The
leaves behind a gate are less distorted at SS (5.2 ps at ``u_regs.received_bins[0]``, 6.8 ps at the bank 0 clock
pin, against 8.8 ps at the worst flop). For scale, release 1.1's routed layout,
run the same way with its STA-picked leaf ``u_fft.u_cmul_128.imag_sum_q[31]``, gave 446 ps in simulation (4
switches), below the 447 ps of its record at ``u_output.out_data[31]``.

Check trials
------------

scripts/check_clock_tree.tcl (``make check-clocks``) was seen to fail on three inputs, each a database of this
record with placement estimates:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - run 1's 4_cts.odb
     - FAIL insertion_clk_a 361.8 ps and insertion_clk_b 364.5 ps (limit 350)
   * - run 2's 4_cts.odb with ``CLOCK_SKEW_LIMIT=30``
     - FAIL skew_clk_a and skew_clk_b 40.1 ps (limit 30)
   * - run 2's 4_cts.odb with six BUFx2 RVT in series after ``u_output.u_data_gate``
     - FAIL insertion 447.2 / 449.9 ps, skew 170.5 ps; that gate's subtree 205.2 ps

On release 1.1's clock-tree database the check fails ``sram_clock_pins_gated`` (0 of 12, 4 expected) and the
unrouted clock nets, and passes the rest.

Not run
-------

Neither tree was routed, so every figure here is a placement estimate, and the check's routed figures, the clock
slew at TT and the clock switch on extracted parasitics are still to come. flow/route.tcl on run 2's 4_cts.odb (4
threads) was stopped after 66 minutes, in the detailed router's third optimization pass with 863 violations left. The
sign-off command was not run on the new tree, so the equivalence check has not yet seen the gates swapped from
ICGx1 RVT to ICGx2 SLVT. The power of the swapped gates was not measured.
