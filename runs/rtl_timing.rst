Fast-mode setup: arithmetic pipelining and the ABC delay target
================================================================

Run: ``make place FLOW_THREADS=4`` in three build folders on the working tree's RTL (the tree of the placement
record with bic_cmul.v, bic_cmul8.v, bic_sdf_stage.v, bic_sdf_position.v, bic_fft.v, bic_ifft.v, bic_binmul.v,
bic_lockin_derotator.v and bic_cordic.v changed). Runs A and B had every change below but the derotator's and the
CORDIC's, and run C is the final RTL. Run A used flow/synth.tcl as committed. Runs B and C synthesized with a copy of
flow/synth.tcl that differs only in ``abc -D 700`` for ``abc -D $core_period``, then ran the committed flow from
floorplan on.

Cause
-----

The misses of the placement record were carry-propagate adds, mapped by ABC as ripple chains of MAJ cells, mostly in
RVT. ABC's ``-D`` is the delay target of the logic between registers, and the flow gave it the whole period. The
log of the committed synthesis shows the result: ``Current delay (874.08 ps) does not exceed the target delay
(909.00 ps). Upsizing is not performed.`` A scan flop's clock-to-Q and setup take about 120 ps at SS, the uncertainty
27.3 ps and OCV about 40 ps, so ABC judged 870 ps paths as met and recovered area on them. The earlier trial at
800 ps was compared by cell count alone. At 700 ps the count stays the same (78,642 for the RTL of runs A and B
both ways), but ABC keeps the critical adders in LVT. On the committed RTL, 600 ps gave the same netlist as 700 ps.

Netlist timing before placement (OpenSTA on 1_synth.v, fast SDC, no wires) shows the split between the two fixes:

.. list-table::
   :header-rows: 1

   * - RTL
     - ABC target
     - WNS
     - violating endpoints
   * - committed
     - 909 ps
     - -128.5 ps
     - 400 or more
   * - committed
     - 700 ps
     - -41.9 ps
     - 91
   * - twiddle multipliers and butterflies only, selects still merged into the counters
     - 909 ps
     - -127.4 ps
     - 400 or more
   * - the same
     - 700 ps
     - -4.2 ps
     - 2
   * - runs A and B
     - 700 ps
     - 0
     - 0

RTL changes
-----------

All are register placement only, and no unit's latency changed.

- Twiddle multipliers (bic_cmul, bic_cmul8): the second cycle adds the bits above the rounding point and keeps the
  carry out of the 14 bits below, and the third adds that carry with the saturation.
- Butterflies (bic_sdf_stage): the combine and rotate selects come from the position counter a cycle ahead
  (bic_sdf_position's AHEAD) and are registered in the stage as one-hot add, subtract and pass selects, held active
  low so that yosys does not merge them back into the counter's flops. The first stage of each transform still
  forces pass in the cycle of a slot's first word.
- Bin multiply: the second carry-save stage keeps the carry out of the low 14 bits, and the last stage adds the
  upper 19 bits with it as carry in.
- Derotator: carry-save levels rebalanced from 6 and 2 to 5 and 3, and the last add takes the low carry as its carry in.
- CORDIC: the shift cycle inverts the operands of a subtract, so the add cycle has one adder per variable and no select
  behind it. The fit still takes 22,092 cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement record
     - A: flow as committed
     - B: ABC 700 ps
     - C: final RTL, ABC 700 ps
   * - fast WNS
     - -74.8 ps
     - -60.1 ps
     - -3.5 ps
     - -3.7 ps
   * - fast TNS
     - -14.26 ns
     - -8.11 ns
     - -0.011 ns
     - -0.032 ns
   * - fast violating endpoints
     - 476
     - 439
     - 8
     - 35
   * - slow WNS
     - +145.4 ps
     - +160.1 ps
     - +216.7 ps
     - +216.5 ps
   * - shift WNS
     - +715.3 ps
     - +695.2 ps
     - +707.9 ps
     - +655.2 ps
   * - hold at FF
     - -9.5 ps
     - -8.9 ps
     - -9.8 ps
     - -9.9 ps
   * - synthesis cells
     - 79,168
     - 78,642
     - 78,642
     - 78,456
   * - placed cells (no taps, end caps or macros)
     - 82,262
     - 81,911
     - 78,517
     - 78,538
   * - repair buffers
     - 7,627
     - 7,762
     - 4,368
     - 4,584

Setup repair in run C started at -64.7 ps on 253 endpoints and ended at +0.08 ps after 82 resizes (76 threshold
swaps). Legalization then cost about 4 ps. Run A's repair started at -188.5 ps on 850 endpoints and stopped at
-54.5 ps after 1,889 resizes. The latency is unchanged: the bench gives ``bench_latency_cycles=336`` and
``bench_cycles_per_block=128``.

Worst paths
-----------

Placement record: u_ifft.u_position_5.position[3] to u_ifft.u_stage_5.store[41] -74.8 ps, the twiddle multipliers'
final adds -71.8 ps, the derotator's last add -73.4 ps and the bin multiply -71.1 ps.

Run A: u_fft.u_stage_5.data_out[19] -60.1 ps, u_fitter.u_cordic.z[16] -58.3 ps, u_fft.u_cmul_8.imag_upper_q[22]
-58.2 ps, u_fitter.phase_step[14] -54.9 ps, u_fitter.u_divider.remainder[11] -54.3 ps. Against the placement record
the worst paths moved by 10 to 17 ps, the fitter's too, which run A's RTL did not touch, so part of that is
placement and repair. The rest of the gap stays in the ripple adders of the mapping.

Run C::

    u_fitter.sum_real[35]/D                       853.14  856.83   -3.70 (VIOLATED)
    u_ifft.u_stage_2.data_out[37]/D               853.53  855.52   -2.00 (VIOLATED)
    u_ifft.u_stage_7.data_out[22]/D               858.35  860.06   -1.70 (VIOLATED)
    u_fitter.u_divider.remainder[13]/D            858.03  859.71   -1.67 (VIOLATED)
    u_lockin.integrator[6].integral_i[37]/D       853.09  854.52   -1.43 (VIOLATED)

The worst is the fitter's window accumulator, where sum_first[2] drives the base select of both 36-bit sums through
two buffers (fan-out 72) before the add. The lock-in integrators are the 40-bit add from the derotator result.

Checks
------

tb/unit/bic_transforms.sh at its default 300 blocks (0 errors, the corrupted words caught), bic_binmul_test.py,
bic_lockin_test.py and bic_fitter_test.py passed, as did model/check_model.py (22 of 22). The bench
(``signoff run --only bench``) passed every run on the final RTL. An earlier bench run failed only its clock
switch test ("switch after an underrun: STATUS 0x000c0300") while that test was being written, and it failed in the
same way with the committed transforms, bin multiply and derotator, so that failure did not come from these changes.

Not checked
-----------

- The framer, the block counter, the fitter's shared multiplier, interpolation and divider were not changed. With
  the 700 ps target only the divider shows among the worst endpoints, at -1.7 ps.
- B and C differ by placement noise of a few ps as much as by their RTL. No second seed was run.
- No clock tree and no routing. Hold was not repaired, as in the placement record.
