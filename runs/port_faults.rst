Faults at the ports after release 2.0
=====================================

Three faults of release 2.0's RTL showed at the ports at both grades: blocks around an underrun left the block, a core reset during a snapshot's crossing gave the host a counted snapshot of zeros, and register commands restarted the lock-in's integration period. The mend is commit 42544ca. Each fault has a run of the second bench that fails on 2.0's RTL (commit 6644c8f) and passes on the mended RTL, at clk_a 909 and 833 ps, and unit checks that fail on the old unit or on a copy with the mend undone.

Blocks around an underrun
-------------------------

The interface specification drops the block in which an underrun or overrun happens and the block before it. In 2.0 the fault only delayed the framer's restart, and the only drop was the flush that a new run's first block raised. With the input left off there is no such block, so both blocks left the block, the lock-in integrated them and could end a period with them, and the fitter could fit from that period. When the flush did come, it also cut the block that the inverse FFT and the output stage were sending, after 1 to 92 of its 96 outputs.

The framer now numbers blocks modulo 4 and keeps a dropped mask. An underrun or overrun marks the number of the block in progress and of the block before it, and a number is cleared when its next block starts, four blocks later, when its old block has left every unit. The transforms' tags carry the number with each block and read a dropped block as invalid. The lock-in starts its period again when a dropped block reaches it, part way through a block too. The flush drops only blocks that have not fired from a transform, and the output stage never cuts a block once its first output has left.

Runs of the second bench, on 2.0's RTL:

.. code-block:: text

   underrun_drop     block 5 left, but the restart drops the run's blocks from block 5 on
   underrun_drop     input off after run sample 615: 7 blocks left (5 exact), expected blocks 0 to 4
   underrun_lockin   3 snapshots in the run, expected 2 (blocks 1 to 4, and the restart's)
   underrun_lockin   a fit started on a period with block 4, which the underrun in block 5 drops
   leaving_block     out_valid high for 77 cycles

``leaving_block`` cut a block after 77 to 88 outputs at 6 of 8 resume points and in each of its 12 clock switches. On the mended RTL every block leaves with 96 outputs or none, and only blocks 0 to b - 2 of a run broken in block b leave.

Core reset during a snapshot
----------------------------

The core reset cleared the lock-in's snapshot and ``restart_held`` at its first core edge, while the register side, which learns of the reset through a synchronizer two reg_clk edges later, could still capture. The run ``reset_snapshot_race`` sweeps a 20 ns core reset over 17 points 4 ns apart around the snapshot's crossing. On 2.0's RTL:

.. code-block:: text

   core reset 437 ns after SNAPSHOT_COUNT moved: the snapshot counted, but 21 of 32 RESULT words differ, word 0 0x00000000, expected 0x00001124

at 3 of the 17 points (437 to 445 ns at 909 ps, 386 to 394 ns at 833 ps). A core reset now leaves ``snap_req``, the snapshot and ``restart_held`` alone while a snapshot is on its way, and clears the snapshot and ``restart_held`` (``results_clear``) once the acknowledge is back. Only both resets together set ``snap_req`` to 0, through a core-domain synchronizer of the power-on reset (``u_reset_power_core``), since the register side then takes what it finds. With the mend the sweep gives both outcomes, the snapshot counted whole or not counted, and never zeros.

Commands that restarted the period
----------------------------------

Every transfer that the core took set ``apply_pending``, so a command or coefficient write pulsed ``config_update`` and the lock-in started its period again at the next boundary. The run ``commands_period`` on 2.0's RTL:

.. code-block:: text

   CLEAR_STATUS every 200 ns: 0 snapshots in 4024 ns, expected at least 7
   COEF_DATA every 200 ns: 1 snapshots in 4024 ns, expected at least 7

A transfer now carries ``hold_config``, set when the configuration changed or for the copy after a reset, and only such a transfer sets ``apply_pending``. With the mend the same run counts 8 or 9 snapshots in each 4 us.

What was not run
----------------

Overruns are not driven by the new runs; the framer's unit bench checks the mask for both faults. No run stops the input within two samples of a block's start, and none reaches the case in which a block of the old run is still in the pipeline, not yet leaving, when the new run's first block starts. The reset sweep shows that it crosses the snapshot's arrival, not that it hits the 8 ns window on every build. Simulation clears the snapshot to zeros in one edge, where silicon could mix old bits and zeros.
