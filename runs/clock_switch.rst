Clock switch pulse width
========================

The clock switch simulation drives clk_a at 455/455 ps and fails any high or low pulse under 455 ps at the output of
``bic_clock_mux`` and at one leaf flop, with the clock network's SDF. On the routed layout of runs/netlist_sims.rst
it gave 446 ps low at the mux output and 426 ps low at ``u_output.out_data[31]`` at SS. A 50% clk_a at 1.1 GHz has
454.5 ps phases, so the path from the clk_a pin to a flop must take nothing from either phase within the simulator's
1 ps step. Two changes were made against this, one at the mux and one in the tree, and both were measured at the
clock-tree stage. Neither meets 455 ps at the leaves.

Cause
-----

The high phase gains, and the low phase loses, whatever the path delays the falling edge more than the rising edge.
We timed clk_a's rising and falling edge from the pin to the mux output and to all 10,015 sinks of the core tree
with OpenSTA at SS and FF (tb/netlist/clock_pulse_sta.tcl). On the CTS database of the same flow before these
changes (placement estimates):

.. list-table::
   :header-rows: 1

   * - point
     - SS high / low
     - FF high / low
   * - mux output (ICGx1, OR3x1)
     - 464.9 / 445.1 ps
     - 460.5 / 449.5 ps
   * - worst sink
     - low 424.0 ps (``u_fft.u_stage_1.store[1]``)
     - low 442.9 ps (``u_framer.hold_data[17]``)

The OR3x1 is a NOR3 and an inverter, and its output rises 10 ps faster than it falls at SS (16.6 against 26.7 ps in
the SDF). Below it the tree's buffers fall later than they rise at SS, and the sinks spread from 12 to 21 ps of
extra distortion by the leaves.

Attempt 1: NAND root
--------------------

We compared 267 candidate root paths in OpenSTA on the kit's SLVT Liberty at SS and FF, each an ICG followed by the
combining cells and a BUFx12 as load: OR3 in three sizes, NOR3 with an inverter, an inverter into a NAND3, and a
NAND2 into a NAND3 with every size and pin. From an ideal edge the OR3x1 path widened the high phase by 9.6 ps at SS
and 4.7 ps at FF, the NOR3 and inverter narrowed it by 2 to 6 ps, and the NAND2 into NAND3 with the clock on pin A
of both came within 0.5 ps at both corners. Both NANDs rise slower than they fall, and in an inverting pair each
source edge makes one rising and one falling output, so the two mismatches cancel.

rtl/bic_clock_mux.v now passes each ICG's output through a NAND2x1 (``u_pass_a``, ``u_pass_b``, second input
``scan_mode`` inverted), gates ``scan_clk`` with a NAND2x1 on ``scan_mode`` (``u_scan_and``) and combines the three
in a NAND3x2 (``u_clock_or``). The ports, the ICGs and every synchronizer and flop name are unchanged. flow/cts.tcl
lines the two NAND2s up with the other root cells.

Placed, the path comes out 1.8 ps short of balance at SS and 1.0 ps at FF, mostly from the ICG's own 1.1 ps mismatch
and the short wires between the root cells. In-place swaps on the CTS database (ICGx1, x2 and x3, NAND2xp5 to x2,
NAND3xp33 to x2) centred neither corner. The closest, ICGx3 with NAND2x1 and NAND3x2, gave 454.3 ps at SS and 453.7
ps at FF against 453.2 ps and 454.0 ps as built. That gain is smaller than what routing and the simulator's rounding
move, so the sizes were left as they are.

Attempt 2: tree buffers
-----------------------

With attempt 1 in place, the path to its worst sink shows each BUFx12 of the tree falling 2.4 to 3.1 ps later than
it rises at SS and 0.5 to 1.1 ps at FF, with up to seven of them and a BUFx8 leaf on a path (``d`` is fall less
rise, in ps)::

    u_clock_mux.u_clock_or/Y            ss r  46.6 f  44.8 d -1.8   ff r  27.7 f  26.7 d -1.0
    clkbuf_0_core_clk_regs/Y            ss r 135.0 f 138.3 d  3.3   ff r  85.5 f  85.4 d -0.1
    clkbuf_3_6_0_core_clk_regs/Y        ss r 197.6 f 205.8 d  8.1   ff r 126.1 f 127.4 d  1.3
    clkbuf_7_104__f_core_clk_regs/Y     ss r 258.5 f 271.8 d 13.3   ff r 167.5 f 170.5 d  2.9
    clkbuf_leaf_371_core_clk_regs/Y     ss r 283.2 f 299.0 d 15.8   ff r 183.6 f 186.8 d  3.2

We first swapped the buffers of that tree in place on its CTS database and timed every sink. Inverter pairs (a
buffer and all the buffers it drives turned into inverters, so every sink keeps an even count of inversions)
overshot to the other side. With four sets of inverter sizes the high phase came out up to 17 ps short at SS and 12
ps at FF, and the core skew reached 62 to 85 ps. The two stages of a pair see different loads and slews, so their
mismatches do not cancel. Among the buffers, BUFx12f on the branches did best at SS (shortest low 447.3 ps) and
BUFx16f and BUFx10 less well (443.5 and 443.0 ps). flow/cts.tcl now builds the trees with BUFx12f in place of
BUFx12, for the root and branch buffers, the buffer after the mux and the SRAM buffers. The BUFx8 leaves stay.

Results
-------

Both attempts were built with ``make cts FLOW_THREADS=4`` (attempt 2 as a second run of flow/cts.tcl and
flow/repair.tcl on the same 3_place.odb) and measured on 4_cts.odb with placement estimates. The simulations are
full 200-switch runs of tb/netlist/run.sh on a netlist written from that database, with ``SDF_CORNER`` at ss or ff
and ``LEAF`` set to the worst sink of that corner from STA.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - attempt 1
     - attempt 2
   * - mux output, SS, STA
     - 464.9 / 445.1
     - 453.2 / 456.8
     - 452.8 / 457.2
   * - mux output, SS, simulation
     - 464 / 446 (routed)
     - 453 / 457
     - 453 / 457
   * - mux output, FF, STA
     - 460.5 / 449.5
     - 454.0 / 456.0
     - 453.8 / 456.2
   * - mux output, FF, simulation
     - not run
     - 455 / 455
     - 454 / 456
   * - worst sink, SS, STA (shortest high / shortest low)
     - 476.9 / 424.0
     - 464.0 / 439.2
     - 455.2 / 447.4
   * - worst sink, SS, simulation
     - 484 / 426 (routed, ``u_output.out_data[31]``)
     - 470 / 440 (``u_fitter.u_multiplier.unit[1].result[27]``)
     - 462 / 448 (``u_fft.u_cmul_128.imag_carry_q[26]``)
   * - worst sink, FF, STA
     - 464.1 / 442.9
     - 456.1 / 451.1
     - 456.4 / 449.2
   * - worst sink, FF, simulation
     - not run
     - 460 / 450 (``u_fft.u_cmul_8.imag_carry_q[8]``)
     - 459 / 451 (``u_fft.u_cmul_8.imag_carry_q[8]``)
   * - longest switch, SS simulation
     - 5.71 clk_b cycles (routed)
     - 5.72 clk_b cycles
     - 5.73 clk_b cycles
   * - insertion clk_a / clk_b, SS
     - 326.0 / 327.6 ps
     - 333.7 / 336.5 ps
     - 301.8 / 304.2 ps
   * - skew, core tree
     - 45.6 ps
     - 21.5 ps
     - 25.4 ps
   * - clk_b minus clk_a
     - 1.6 ps
     - 2.8 ps
     - 2.4 ps

Pulses are in ps, high / low. The insertion, skew and balance of the attempts are from scripts/check_clock_tree.tcl
on each 4_cts.odb, which passes all of them (350, 80 and 25 ps) and fails only on the unrouted clock nets, as it
must before routing. Those of the earlier tree are from the report in its CTS log. Attempt 1's root adds a stage,
which the tree builder balanced at 8 ps more insertion. BUFx12f is faster and gave back 32 ps.

The simulator rounds every SDF delay to its 1 ps step, and over a dozen cells and wires that moves a pulse by a few
ps either way. Summed from the SDF of attempt 1 at FF, the path to ``u_fitter.u_multiplier.unit[1].result[27]``
widens the high phase by 3.2 ps unrounded and by 6 ps rounded, which is the 461 / 449 ps that a first FF run
watching that flop gave. At the mux output the same rounding turned 454.0 / 456.0 ps into 455 / 455 ps.

What is still open
------------------

Neither attempt meets 455 ps. After attempt 2 the mux output misses by 2 ps at SS (453 ps high in simulation) and 1
ps at FF, and the worst sink by 7 ps at SS and 4 ps at FF in simulation (8 and 6 ps in STA). The sinks spread over 7
ps at SS and 4 ps at FF, because branches with different loads and wire lengths distort differently, so no single
buffer type brings every sink to within 0.5 ps at both corners. The tree builder takes buffers only, and the
in-place inverter pairs did worse. Meeting 455 ps at every leaf would take a tree whose stages are matched in load
and slew, or a specification limit that allows for the distortion of the clock network.

Not run: the routed layout with either change, the other netlist simulations on it, and the sign-off's other checks.
The clock switch at FF is new to this record, so the earlier layout has no FF figures. The function checks of the
RTL change were run: ``signoff run ... --only design,bench`` passed on the new RTL, and ``--only equiv,rtl`` passed
with attempt 1's 4_cts.odb standing in for the final database (compared with ``scan_mode`` at 0). The shift path
through the new NANDs was checked by the clock mux unit bench (``core_clk`` equal to ``scan_clk`` in shift) and by
the scan shift netlist simulation on attempt 1's CTS netlist, where all 16 chains passed. The unit bench needs
models of NAND2x1 and NAND3x2 in tb/unit/bic_clock_mux_cells.v, and passed with them.

Release 1.3
-----------

The clock switch simulation of release 1.3's release run (record *Releases*, section Release 1.3) gave 452 ps high
at the mux output, 445 ps low at the leaf ``u_lockin.period_end`` and 447 ps low at the gated SRAM clock pin, 1 to 3
ps shorter than on 1.2's tree (453, 447 and 450 ps). tb/netlist/clock_pulse_sta.tcl on the final databases of both
release runs, with their SPEF, and tb/netlist/clock_pulse_trace.tcl (``SINK=`` the worst leaf; rise and fall arrival
of clk_a at each cell output from the pin to that sink) give at SS:

.. list-table::
   :header-rows: 1

   * - point
     - 1.2 high / low
     - 1.3 high / low
   * - mux output
     - 452.9 / 457.1 ps
     - 453.0 / 457.0 ps
   * - worst leaf, low
     - 445.5 ps (``u_framer.restart_sample[12]``)
     - 444.0 ps (``u_lockin.period_end``)

At the mux output the two trees are equal to 0.1 ps; the 1 ps between the simulations is the simulator's rounding of
each SDF delay to 1 ps (section Results). To the leaf, both paths run through the same root cells and the same
kind of tree, and every BUFx12f on them falls 0.8 to 1.7 ps later than it rises at SS, so each stretches the high
phase and shortens the low one by that much. 1.3's path has 13 cells after the mux and 1.2's 12: the tree builder
put three delay buffers (``delaybuf_22`` to ``delaybuf_24``, +1.3, +1.2 and +1.2 ps) between the root buffer and the
register tree, where 1.2 had two (+1.5 and +1.2 ps), to balance the ungated flops against the clock gates' subtrees
(insertion 316.2 against 309.1 ps from clk_b). Of the 1.5 ps by which the worst leaf got shorter, the delay buffers give 1.0 ps (3.7 against 2.7 ps), the register tree's seven stages 0.3 ps (9.6 against 9.3 ps) and the root 0.1 ps.
At FF the same leaf reads 450.9 ps low, against 448.9 ps at 1.2's worst FF leaf.


Release 2.1
-----------

Release 2.1 keeps the mux and the tree builder's settings on a new placement. The 1,100 MHz simulation of its release
run (record *Releases*, section Release 2.1; ``make sim-clock-switch`` inside ``make signoff``, 64 minutes on a loaded
machine) gave 453 ps high at the mux output, 445 ps low at the leaf ``u_lockin.integrator[4].integral_q[32]`` and
448 ps low at the gated SRAM clock pin ``u_coef.u_bank0.u_macro/clk``, against 455 ps, with a longest switch of 6,533
ps (5.75 clk_b cycles). None of the three is worse than 1.3's 452, 445 and 447 ps. The simulation at 417/417 ps inside
``make signoff`` was stopped at 06:15 before its end; ``make sim-clock-switch-1200`` was then run on its own
on the same build folder, from a fresh clone of the release commit (bda39d3), in 54 minutes. It gave 415 ps high at
the mux output, 407 ps low at the same leaf and 410 ps low at the same SRAM pin, against 417 ps, with a longest switch
of 6,246 ps (5.49 clk_b cycles); 2.0 gave 415, 406 and 412 ps. Its STA of the pulses at SS, which picks the points to
watch, gave 414.9 / 419.1 ps high / low at the mux output and a shortest low phase of 406.9 ps over the 10,222 sinks
(``u_lockin.integrator[4].integral_q[37]``); at FF the shortest low phase is 410.6 ps. The leaf and the SRAM pin were
not traced to their buffers on this tree.

Release 2.0
-----------

Release 2.0 keeps the mux and the tree builder's settings and builds a new tree on the new placement. The clock
switch simulation of its release run (record *Releases*, section Release 2.0) ran twice on the same netlist and SDF at
SS: with clk_a at 455/455 ps against a 455 ps limit (``make sim-clock-switch``) and at 417/417 ps against 417 ps for the
1,200 MHz grade (``make sim-clock-switch-1200``). Both pick the same leaf and SRAM pin from the STA of the pulses.

.. list-table:: Shortest pulses in simulation (ps)
   :header-rows: 1

   * - point
     - 1.3 at 455
     - 2.0 at 455
     - 2.0 at 417
   * - mux output, high
     - 452
     - 453
     - 415
   * - worst leaf, low
     - 445 (``u_lockin.period_end``)
     - 444 (``u_lockin.integrator[4].integral_i[11]``)
     - 406
   * - gated SRAM clock pin ``u_coef.u_bank0.u_macro/clk``, low
     - 447
     - 450
     - 412
   * - longest switch, clk_b cycles
     - 5.65
     - 5.72
     - 5.45

The distortion is the same at both phases, since it comes from the difference between the rise and fall delays of the
cells, not from the period. tb/netlist/clock_pulse_trace.tcl on the worst leaf (the final database and its SPEF of
mode fast) gives its high pulse at SS cell by cell: the root leaves it at 452.7 ps, each of the tree's BUFx12f adds 1.0
to 1.3 ps, and four delay buffers (``delaybuf_7_clk_a`` to ``delaybuf_10_clk_a``, +4.9 ps together) stand between the
root and the leaf buffer, where 1.3's path had three (+3.7 ps). Behind the leaf buffer come another delay buffer
(+1.6 ps), the integrator's gate and its subtree, whose second buffer adds 2.6 ps, so the leaf sees 465.7 ps high and
444.3 ps low. The 1,100 MHz leaf is 1 ps worse than 1.3's; the mux output and the SRAM pin are not worse.
