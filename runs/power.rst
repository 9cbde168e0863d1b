Power of release 1.1 and the clock gating estimate
==================================================

Release 1.1 draws 98.93 mW on the bench's workload (``+test=workload``) in mode fast at TT. That is the sign-off's
power check in the release build of 1.1 (the clean ``make signoff`` of commit 1ebae1b): OpenSTA on the routed layout
with its TT SPEF, the activity of every pin annotated from a netlist simulation of the workload (100% of 295,868
pins, 15,222 ns at 909 ps a cycle), and 2 mW added to each of the seven SRAM macros. The figures below divide that
result by kind, by unit and by the groups that release 1.2 puts behind clock gates, and estimate what the gates save.

Power by kind
-------------

The first table holds the figures of the sign-off report. Internal, switching and leakage power come from the
instances alone, and the 14.00 mW added to the macros appears only in the macro row and the total.

.. list-table:: Release 1.1, workload in mode fast at TT
   :header-rows: 1

   * - figure
     - mW
   * - total
     - 98.93
   * - internal
     - 68.85
   * - switching
     - 15.03
   * - leakage
     - 1.04
   * - clock network (tree buffers, dummy loads, ICGs, mux cells)
     - 14.18
   * - flops
     - 17.65
   * - logic
     - 16.60
   * - macros (36.49 from the kit's views, 14.00 added)
     - 50.49
   * - pads
     - 0.00

The macros are half the total. The kit's SRAM views charge 1.345 pJ on every edge of every clock pin, enabled or
not, which is 2.959 mW a pin at 2.2 edges a ns. The 12 clock pins take 35.51 mW of the 36.49, the leakage 0.90 mW
and the data pins the rest. The FFT and inverse FFT delay lines alone take 23.67 mW on their eight pins.

Power by unit
-------------

Flops, macros and tie cells keep hierarchical names in the netlist (``u_lockin.result_i[3]``), so they go to their
unit by name. The other cells were attributed through the connectivity of 6_final.odb of the same run, which
scripts/power_nets.py writes out (every instance with power in the sign-off table sits on a net there):

- Clock network cells were found by walking from the four clock ports through buffers, inverters, the mux cells and
  ICGs down to the clock pins of flops and macros. That walk finds 2,572 cells and 11,022 clock pins, and the cells
  sum to 14.181 mW, the report's clock figure. Each cell's power is split equally over the clock pins below it, and
  a dummy load that the tree builder hung on a net counts with the buffer that drives it.
- Logic cells with flat names (``_070959_``, placement, hold and port buffers) follow what their outputs drive,
  through other flat cells, down to named flops, macros or ports. A cell that drives two units is split by its
  loads. No loop was met, and no cell with power was left without a load.
- Three flops with flat names (``_138305_`` to ``_138307_``) are copies of ``u_fitter.span_channel`` made by repair.
  They share their D nets with those flops and are counted with them.

.. list-table:: Release 1.1 by unit (mW)
   :header-rows: 1

   * - unit
     - flops
     - logic
     - clock tree
     - macros
     - total
   * - ``u_framer``
     - 0.34
     - 0.25
     - 0.33
     - 8.06
     - 8.98
   * - ``u_fft``
     - 5.61
     - 6.89
     - 3.66
     - 16.12
     - 32.28
   * - ``u_binmul``
     - 1.01
     - 1.23
     - 0.83
     - 0.00
     - 3.08
   * - ``u_coef``
     - 0.01
     - 0.02
     - 0.05
     - 10.18
     - 10.26
   * - ``u_lockin``
     - 2.69
     - 0.11
     - 3.31
     - 0.00
     - 6.10
   * - ``u_fitter``
     - 1.56
     - 0.02
     - 1.81
     - 0.00
     - 3.38
   * - ``u_ifft``
     - 6.20
     - 7.97
     - 3.89
     - 16.13
     - 34.19
   * - ``u_output``
     - 0.08
     - 0.01
     - 0.05
     - 0.00
     - 0.14
   * - ``u_regs``
     - 0.11
     - 0.02
     - 0.22
     - 0.00
     - 0.35
   * - ``u_clock_mux``
     - 0.02
     - 0.00
     - 0.01
     - 0.00
     - 0.03
   * - reset synchronizers and the top level's block phase queue
     - 0.03
     - 0.00
     - 0.03
     - 0.00
     - 0.05
   * - port buffers (``out_*`` and ``reg_*``)
     - 0.00
     - 0.08
     - 0.00
     - 0.00
     - 0.08
   * - clock cells with no clock pin below them
     - 0.00
     - 0.00
     - 0.005
     - 0.00
     - 0.005
   * - total
     - 17.65
     - 16.60
     - 14.18
     - 50.49
     - 98.93

The transforms take two thirds of the total, and their macros half of their own. The lock-in and the fitter draw
little logic power on this workload because their data paths are quiet, yet their flops and clock tree still take
9.37 mW. The workload never starts a fit (``u_fitter.busy`` stays 0 throughout) and leaves all eight lock-in channels
on bin 0.

Clock gating groups
-------------------

Each group of the clock gating plan (design plan, Clock gating) was looked up in the same tables. The power of a
group is the internal power of its flops, or 2.959 mW for an SRAM clock pin. Its clock tree share is the part of the
buffer that drives each of its clock pins directly (the leaf share). The path share, which adds every buffer above,
is about a quarter larger on the flop groups, but those buffers will still drive the ICG in 1.2. The enable's duty is the
share of the workload's time for which the enable is high, from the activity file.

.. list-table:: Groups on the workload of release 1.1
   :header-rows: 1

   * - group
     - flops or pins
     - power (mW)
     - clock tree, leaf / path (mW)
     - enable's duty
     - saving (mW)
   * - coefficient bank 0
     - ``clk``
     - 2.959
     - 0.022 / 0.022
     - 68.63%
     - 0.94
   * - coefficient bank 1
     - ``clk``
     - 2.959
     - 0.021 / 0.022
     - 32.14%
     - 2.02
   * - input buffer write port
     - ``wclk``
     - 2.959
     - 0.017 / 0.017
     - 35.54%
     - 1.92
   * - input buffer read port
     - ``rclk``
     - 2.959
     - 0.017 / 0.017
     - 94.59%
     - 0.16
   * - lock-in integrators (8 gates)
     - 640
     - 0.809
     - 0.831 / 1.009
     - 0.73% each
     - 1.63
   * - lock-in snapshot
     - 640
     - 0.809
     - 0.853 / 1.032
     - 1.45%
     - 1.64
   * - lock-in block settings
     - 67
     - 0.092
     - 0.093 / 0.117
     - 0.77%
     - 0.18
   * - derotator input register
     - 46
     - 0.060
     - 0.053 / 0.068
     - 0.73%
     - 0.11
   * - derotator stage 2
     - 39
     - 0.050
     - 0.044 / 0.056
     - 1.45%
     - 0.09
   * - derotator stage 3
     - 94
     - 0.126
     - 0.119 / 0.149
     - 1.45%
     - 0.24
   * - derotator stage 4
     - 256
     - 0.347
     - 0.340 / 0.417
     - 1.45%
     - 0.68
   * - derotator stage 5
     - 70
     - 0.093
     - 0.092 / 0.112
     - 1.45%
     - 0.18
   * - derotator stage 6
     - 34
     - 0.045
     - 0.041 / 0.051
     - 1.45%
     - 0.09
   * - fitter data path
     - 1,097
     - 1.518
     - 1.379 / 1.740
     - 0.71%
     - 2.88
   * - output data
     - 32
     - 0.059
     - 0.029 / 0.037
     - 72.54%
     - 0.02
   * - total
     - 3,015 flops, 4 pins
     - 15.845
     - 3.951 / 4.867
     -
     - 12.78

Stage 3 includes the 15 ``near_value`` flops into which synthesis moved part of the twiddle register. The fitter's
group is every fitter flop but ``busy``, ``phase``, ``step``, ``count``, ``fit_start``, ``fit_done`` and the 716
capture registers, with the three copies of ``span_channel`` above.

Where the enable is a net of 1.1 its duty was read directly: the banks' ``ce_in`` and the input buffer's ``wen_in``
and ``ren_in``. The other enables were built from the flops that make them. The duty of a flop's D pin is that of its
output a cycle later, so the D pins were read:

- The core reset is high while ``u_reset_core.released`` is low, 0.71% of the time.
- ``add_match[N]`` is the output of ``u_lockin.match_delay[5][N]``, 0.73% for each channel.
- The snapshot enable is the core reset or ``u_lockin.snapshot``, 0.71% + 0.73%.
- ``bin_first`` is the output of the FFT's tag flop ``u_fft.u_tags.out_first`` through two buffers, one cycle in
  every slot (0.77%).
- ``load`` is the OR of the eight channels' matches (the D pins of ``u_lockin.match_delay[0]``). The channel bins
  stayed at 0 through the workload (every ``u_lockin.bins_held`` flop is constant), so the eight matches coincide and
  ``load`` has one channel's duty. Stage K takes ``match_delay[K-1]``, which is ``load`` delayed by K-1 cycles, plus
  the core reset.
- The fitter's ``busy`` and ``fit_start`` (``accept`` a cycle later) are 0 throughout, and ``busy`` never falls, so
  the data path's enable is the core reset alone.
- The output enable is ``keep`` (the D pin of ``out_valid``, 71.09%), plus the cycle after each run of kept samples
  (the falling edges of ``out_valid``, 0.74% of cycles), plus the core reset.

The terms of an enable are added. That is exact where they never coincide, as for the snapshot (it is masked by the
reset), and an upper bound on the duty otherwise, so it errs towards a smaller saving.

Expected saving
---------------

The saving of a group is its power and its leaf share of the clock tree times the share of edges that its gate
removes (one minus the enable's duty). The new cells cost a little: 22 ICGs at 0.38 uW each (the power of
``u_fitter.u_capture_gate.u_icg`` in this run) and a BUFx12f in front of each of the four gated SRAM pins at the
tree's mean BUFx12f power times the pin's duty, 0.03 mW in all.

.. list-table:: Expected power of release 1.2 on the workload
   :header-rows: 1

   * - item
     - mW
   * - release 1.1
     - 98.93
   * - SRAM clock pins (4 gates)
     - -5.04
   * - lock-in (16 gates)
     - -4.84
   * - fitter data path
     - -2.88
   * - output data
     - -0.02
   * - new ICGs and SRAM clock buffers
     - +0.03
   * - expected for 1.2
     - 86.18
   * - goal
     - at most 90.0

The estimate is 3.82 mW under the goal. Much of that margin rests on the workload. The fitter's 2.88 mW is saved
because the workload never runs a fit, and on a workload with fits its data path runs for about 22,100 cycles a fit,
so that saving shrinks accordingly. Without it the estimate is 89.06 mW, 0.94 mW under the goal. With the channels on
eight distinct bins, ``load`` would be high up to 5.9% of the time, and the derotator's saving would drop by about
0.07 mW.

The estimate leaves out what the gating changes in the logic. The hold muxes in front of the gated flops go away in
1.2, and their power and the power of the logic behind the flops are not counted, which makes the estimate
conservative. The internal power of a flop also holds the energy of its output transitions, which occur only on
enabled edges, so multiplying it by the gated-off share overstates the flop part slightly (at most the group's
switching share on low-duty groups). The tree of 1.2 will be rebuilt around the ICGs, and only the leaf buffers of
1.1 are assumed to stop behind them. The sign-off's activity comes from a simulation without cell delays, so glitch
power is left out of both releases alike.

Scripts
-------

scripts/power_nets.py writes the driver and loads of every signal net of a database. scripts/power_groups.py reads
the sign-off folder (report.json, power/instances.tsv, activity/activity.tcl) with those nets and prints every table
of this record. Here ``RELEASE`` is the build folder of the release build of 1.1:

.. code-block:: text

   openroad -python -exit scripts/power_nets.py RELEASE/flow/6_final.odb build/power/nets_1_1.tsv
   python3 scripts/power_groups.py RELEASE/signoff/citron_bic build/power/nets_1_1.tsv --json build/power/groups_1_1.json

.. code-block:: text

   Clock network: 2572 cells, 14.181 mW, 11022 clock pins, 0 clock loads on other pins; leaf shares 11.310 mW, path shares 14.118 mW
   Workload: 909.0 ps a cycle, core reset asserted 0.7120% of the time, channel bins [0, 0, 0, 0, 0, 0, 0, 0]
   snapshot                     640    0    0.809   0.000   0.853   1.032  0.0145         -   1.638  0.000
   fitter data path            1097    0    1.518   0.000   1.379   1.740  0.0071         -   2.877  0.000
   Expected with the gating: 98.925 - 12.777 + 0.032 = 86.180 mW

The script stops with an error where its inputs do not agree: where the instances do not sum to the report's total
with the macros' addition, where an instance with power is on no net, where a clock pin of a group is not on the
tree, where a pin it needs has no activity, or where ``busy`` falls in the workload and no length for the fitter's
drain is given (``--fitter-drain``). It was run once on each of three bad inputs, and each run ended with exit
status 1:

.. code-block:: text

   instances.tsv without u_lockin.result_i[3]      power_groups: clock load u_lockin.result_i[3]/CLK is not in the power table
   activity.tcl without u_lockin.snapshot.D        power_groups: no activity for u_lockin.snapshot.D
   the first 999 nets only                         power_groups: 82752 instances with power are on no net, e.g. ['_070960_', '_070961_', '_070963_']

For 1.2 the same two commands run on its release build. Where a group's ICG exists, the script also prints the duty
of its ``ENA`` pin (the "gate duty" column, a dash for 1.1).

Not checked
-----------

The split of the tree by clock pins is an equal share per pin, not by pin capacitance. The 2 mW added to each macro
is a sign-off setting, not a measurement, and no gate changes it. Power was not computed at SS or FF, nor in slow
mode, nor on any workload but the bench's.

Release 1.2
-----------

Release 1.2 was measured by the sign-off's power check of its release run (record *Releases*, section Release 1.2):
the same workload, mode, corner and macro addition as 1.1, on the gated layout. The two scripts above then ran on
that run's final database and on the sign-off folder of its ``signoff run --release`` (``RELEASE`` is its build
folder). The tables below were first written from the same scripts on the second release run's database (commit
487808d), and the release run gave every figure of them again:

.. code-block:: text

   openroad -python -exit scripts/power_nets.py RELEASE/flow/6_final.odb build/power/nets_1_2.tsv
   python3 scripts/power_groups.py RELEASE/signoff/citron_bic build/power/nets_1_2.tsv --json build/power/groups_1_2.json
   python3 scripts/gating_share.py RELEASE/signoff/citron_bic build/power/nets_1_2.tsv

power_groups.py's last line ("Expected with the gating") subtracts the groups' savings again and means nothing on a
gated layout, so it is not quoted.

.. list-table:: By kind, workload in mode fast at TT (mW)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - change
     - cause
   * - total
     - 98.93
     - 86.01
     - -12.91
     - the sum of the rows below
   * - clock network
     - 14.18
     - 10.09
     - -4.09
     - leaf buffers of the gated flops stop with their ICG (3.95 mW of leaf share in 1.1, 0.13 in 1.2); the 22 ICGs and the buffers behind them take part of it back
   * - flops
     - 17.65
     - 13.75
     - -3.90
     - the gated flops' internal clock power (4.01 mW in 1.1, 0.12 in 1.2)
   * - logic
     - 16.60
     - 16.68
     - +0.08
     - the hold muxes that the gates replaced were quiet, since their select and data change only when the group loads; the rebuilt placement and repair move the rest
   * - macros (14.00 added in both)
     - 50.49
     - 45.49
     - -5.01
     - four gated SRAM clock pins: 11.84 mW of clock pin power in 1.1, 6.83 in 1.2
   * - leakage
     - 1.04
     - 1.06
     - +0.02
     - 22 ICGx2 and more clock buffers (part of the rows above; shown apart by the report)

.. list-table:: By unit (mW; flops, logic, clock tree and macros summed)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
     - change
     - cause
   * - u_framer
     - 8.98
     - 6.93
     - -2.05
     - the input buffer's write port is clocked 35.5% of the time and its read port 94.6%
   * - u_fft
     - 32.28
     - 32.30
     - +0.02
     - not gated; a new placement and tree
   * - u_binmul
     - 3.08
     - 3.17
     - +0.10
     - not gated; its clock tree share rose 0.05 mW and its logic 0.05 mW with the new placement
   * - u_coef
     - 10.26
     - 7.31
     - -2.95
     - each bank's clock runs only while it is written or read (68.6% and 32.1% of the time)
   * - u_lockin
     - 6.10
     - 1.07
     - -5.03
     - integrators, snapshot, block settings and derotator clocked only on their loads (0.7% to 1.5% of cycles)
   * - u_fitter
     - 3.38
     - 0.21
     - -3.17
     - the data path is clocked only in a fit, its reset and the 8-cycle tail, and the workload runs no fit
   * - u_ifft
     - 34.19
     - 34.32
     - +0.14
     - not gated; its tree share rose 0.16 mW with the new tree (logic -0.04 mW)
   * - u_output
     - 0.14
     - 0.21
     - +0.07
     - the out_data gate is open 72.5% of the time, and its ICG and the buffers behind it cost more than the 28% of edges it stops
   * - u_regs
     - 0.35
     - 0.32
     - -0.03
     - not changed in the RTL; its share of the tree fell with the new tree
   * - rest (clock mux, reset synchronizers, top-level flops, ports, unattributed)
     - 0.16
     - 0.17
     - +0.01
     -

.. list-table:: By clock gating group (mW): the group's flop power, SRAM clock pin power and clock tree share
   :header-rows: 1

   * - group
     - 1.1 flops + pins
     - 1.2 flops + pins
     - 1.1 tree, leaf / path
     - 1.2 tree, leaf / path
     - gate open
   * - coefficient bank 0
     - 2.959
     - 2.031
     - 0.022 / 0.022
     - 0.014 / 0.017
     - 68.63%
   * - coefficient bank 1
     - 2.959
     - 0.951
     - 0.021 / 0.022
     - 0.007 / 0.009
     - 32.14%
   * - input buffer write port
     - 2.959
     - 1.052
     - 0.017 / 0.017
     - 0.007 / 0.010
     - 35.54%
   * - input buffer read port
     - 2.959
     - 2.799
     - 0.017 / 0.017
     - 0.020 / 0.023
     - 94.59%
   * - 8 integrators
     - 0.808
     - 0.008
     - 0.829 / 1.009
     - 0.008 / 0.081
     - 0.73% each
   * - snapshot
     - 0.809
     - 0.016
     - 0.853 / 1.032
     - 0.013 / 0.027
     - 1.45%
   * - block settings
     - 0.092
     - 0.001
     - 0.093 / 0.117
     - 0.001 / 0.011
     - 0.77%
   * - derotator input and stages 2 to 6
     - 0.721
     - 0.022
     - 0.689 / 0.853
     - 0.011 / 0.120
     - 0.73% (input), 1.45% (stages)
   * - fitter data path
     - 1.518
     - 0.017
     - 1.379 / 1.740
     - 0.015 / 0.048
     - 0.77%
   * - output data
     - 0.059
     - 0.049
     - 0.029 / 0.037
     - 0.032 / 0.102
     - 72.55%
   * - total
     - 15.845
     - 6.949
     - 3.951 / 4.867
     - 0.128 / 0.450
     -

The "gate open" column is the duty of the ICG's ``ENA`` pin on the workload, from the sign-off's activity. It equals
the enable's duty that the estimate used to within 0.06 points; the derotator stages show none because their ICGs'
enables are the delayed load, whose duty the script does not read. The 1.2 path share of a flop group includes its
ICG and every buffer between the ICG and the flops, which is why it stays well above the leaf share.

The saving is 12.91 mW against the 12.75 mW that the estimate expected (12.78 saved, 0.03 added), and the total is
3.99 mW under the goal of 90.0 mW. The SRAM pins saved 5.01 mW, as expected (5.04); the flop groups' flops and leaf
buffers fell by 7.72 mW, against 7.74 expected (flops 4.01 to 0.12 mW, leaf share 3.95 to 0.13 mW). The output data gate is the one group that costs more than it saves on this
workload (+0.07 mW on u_output), since its enable is high 72.5% of the time; the plan's table gated it for the
workloads in which the output is idle, and it is kept. The lock-in and fitter savings, 8.2 mW of the total, rest on
this workload, which runs no fit and keeps the lock-in loading once a block: a workload that fits continuously would
keep the fitter's data path clocked and take back about 2.9 mW.

The gating coverage of the core clock on the workload:

.. code-block:: text

   gating_share: flops: 3927 of 10021 behind a clock gate (39.2%), 38.6% of their edges gated off
   gating_share: SRAM clock pins: 4 of 12 behind a clock gate (33.3%), 14.1% of their edges gated off
   gating_share: all sinks: 3931 of 10033 behind a clock gate (39.2%), 38.6% of their edges gated off

Release 1.1 had 912 of 10,022 core sinks behind a gate (9.1%), on the same script. On both clocks, with the register
block's five gates, ``make check-clocks`` counts 4,702 of 11,021 flops behind an ICG.

Before the release run, the same check on the first release run's layout (commit 7cc06cd, a die of 173.83 x 133.92
um and three grid stacks with their old pads) gave 86.00 mW, and the second release run (commit 487808d) 86.01 mW,
with the same breakdown to 0.02 mW.

Release 1.3
-----------

Release 1.3 changes one line of the framer (a flush only in a live slot), which the workload does not reach: it never
pauses after a run's first block. Its layout is new, from a new synthesis. The sign-off's power check of its release
run (record *Releases*, section Release 1.3) and the two scripts above on that run's final database and sign-off
folder (``RELEASE`` its build folder, output in build/power/nets_1_3.tsv and groups_1_3.json) give:

.. list-table:: By kind, workload in mode fast at TT (mW)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - change
   * - total
     - 86.01
     - 86.94
     - +0.93
   * - clock network
     - 10.09
     - 10.13
     - +0.04
   * - flops
     - 13.75
     - 13.77
     - +0.02
   * - logic
     - 16.68
     - 17.56
     - +0.88
   * - macros (14.00 added in both)
     - 45.49
     - 45.49
     - 0.00
   * - leakage
     - 1.06
     - 1.08
     - +0.02

By unit the logic went up in the two transforms: u_fft 32.30 to 32.71 mW and u_ifft 34.32 to 34.79 mW, with every
other unit within 0.04 mW. The cause is the layout's timing repair, not the RTL: the new placement started 89 ps short
in fast (1.2's: 36 ps), and its repair swapped 1,708 cells to a faster threshold (1.2's: 79), so the final layout
has 6,874 SLVT cells of 88,765 placed (7.7%) against 4,785 of 86,469 (5.5%) and 2,296 more cells. Where the swapped
cells sit was not traced; the transforms hold most of the logic. The
gated groups give the same figures as in 1.2 to within 0.03 mW a group, and the coverage is unchanged:

.. code-block:: text

   gating_share: flops: 3927 of 10021 behind a clock gate (39.2%), 38.6% of their edges gated off
   gating_share: SRAM clock pins: 4 of 12 behind a clock gate (33.3%), 14.1% of their edges gated off
   gating_share: all sinks: 3931 of 10033 behind a clock gate (39.2%), 38.6% of their edges gated off

The total is 3.06 mW under the goal of 90.0 mW. The scripts first ran on the sign-off folder of the release run's
``make signoff``, before ``signoff run --release`` wrote the same folder again.

Release 2.0
-----------

Release 2.0 reworks the arithmetic for the 1,200 MHz grade (design plan, Speed grade) and adds 160 flops. The workload
and the gating are those of 1.3. The sign-off's power check of its release run at 1,100 MHz (record *Releases*, section
Release 2.0) and the two scripts above on that run's final database and the sign-off folder of its ``make signoff``
(output in build/power/nets_2_0.tsv and groups_2_0.json) give:

.. list-table:: By kind, workload in mode fast at TT, 1,100 MHz (mW)
   :header-rows: 1

   * - figure
     - 1.3
     - 2.0
     - change
   * - total
     - 86.94
     - 88.60
     - +1.66
   * - clock network
     - 10.13
     - 10.42
     - +0.29
   * - flops
     - 13.77
     - 14.21
     - +0.44
   * - logic
     - 17.56
     - 18.49
     - +0.93
   * - macros (14.00 added in both)
     - 45.49
     - 45.49
     - 0.00
   * - leakage
     - 1.08
     - 1.12
     - +0.04

.. list-table:: By unit, 1,100 MHz (mW)
   :header-rows: 1

   * - unit
     - 1.3
     - 2.0
     - flops
     - logic
     - clock tree
   * - u_fft
     - 32.71
     - 33.37
     - +0.31
     - +0.14
     - +0.22
   * - u_ifft
     - 34.79
     - 35.51
     - +0.24
     - +0.24
     - +0.23
   * - u_binmul
     - 3.15
     - 3.06
     - -0.11
     - +0.12
     - -0.10
   * - u_lockin
     - 1.11
     - 1.09
     - 0.00
     - +0.02
     - -0.04
   * - unattributed logic
     - 0.00
     - 0.38
     - 
     - +0.38
     - 

Every other unit is within 0.03 mW of 1.3. The transforms take 1.38 mW of the rise: the digit register copies and
their share of the tree in the twiddle multipliers, and the prefix adders. The 0.38 mW of logic that the script leaves
unattributed sits on cells that it finds on no unit's net. Their place was not traced. The layout has 9.7% SLVT cells
against 7.7%. The total is 1.40 mW under the goal of 90.0 mW. The workload has no fit, as in 1.3, and a fit without a
pause would add about 2.9 mW, which the goal does not cover (Open in the README).

At 1,200 MHz the same workload at 833 ps a cycle gives 95.12 mW (the power check of citron_bic_1200 in the same
``make signoff``, a goal with no bound): clock network 11.36, flops 15.49, logic 20.01, macros 48.27 and leakage 1.12
mW. The plan's estimate was about 95 mW, from scaling 1.3's dynamic part. The macros rise with the clock because the
kit's views charge every edge of every SRAM clock pin, and the 2 mW added to each macro does not scale. The static IR
drop at this current is 2.51% on VDD and 2.64% on VSS (1,100 MHz: 2.30% and 2.42%), against 3%.

Release 2.1
-----------

Release 2.1 mends three faults in the framer, the tags, the output stage, the lock-in and the register block, which
add a few control flops (block numbers, the dropped mask, ``dropped_seen``, ``clear_waiting``, ``hold_config`` and a
core-domain reset synchronizer) and change no data path. On the workload, which has no underrun and no command during
its periods, the sign-off's power check of the release run (record *Releases*, section Release 2.1) gives 88.74 mW at
1,100 MHz: clock network 10.47, flops 14.21, logic 18.58, macros 45.48 and leakage 1.13 mW, 0.14 mW more than 2.0 and
1.26 mW under the goal. At 1,200 MHz it gives 95.28 mW (2.0: 95.12 mW), and the static IR drop is 2.53% on VDD and
2.66% on VSS (1,100 MHz: 2.32% and 2.44%). The unit split of the scripts above was not run on this layout, so the
0.14 mW is not assigned to a unit.
