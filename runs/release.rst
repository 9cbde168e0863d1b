Release 1.0
===========

Release 1.0 is commit 20f8bdb (tag ``release-1.0``). ``make signoff`` ran once from a fresh clone of that commit with
an empty build folder (the release build, flow on 8 threads, 08:40 to 10:59 UTC), and
``signoff run signoff/citron_bic.toml --release`` ran on the same layout afterwards.

.. code-block:: text

   make signoff                SIGNOFF PASS citron_bic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run ... --release   SIGNOFF PASS citron_bic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The flow inputs of 20f8bdb equal those of c1ad91e, the closing run of runs/closure.rst, and the release run
reproduced it exactly. Of the 117 figures in the sign-off's report, all but the bench's simulation time are equal,
and runs/signoff.csv, which the release run wrote again, is unchanged. The README's table of targets therefore holds
for the release as it stands.

The project's checks of the release run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks``
     - passes: insertion 284.3 / 287.0 ps, balance 2.7 ps, skew 33.4 ps
   * - ``make check-cells``
     - passes: SLVT 5.5%, start utilization 54.0%, core aspect 1.291
   * - ``make check-scan-hold``
     - passes: 10,990 of 10,990 scan inputs timed, worst +4.7 ps
   * - ``make sim-clock-switch``
     - fails: 453 ps high at the mux output and 447 ps low at the leaf ``u_output.out_data[31]`` against 455 ps; longest switch 5.66 clk_b cycles (8 allowed); the same figures as the closing run
   * - ``make sim-scan``
     - passes: 16 of 16 chains
   * - ``make sim-xstate``
     - passes: no control output unknown after reset, ID 0x0B1C0128

The design is therefore not signed off in full. The sign-off command passes, and so does its release bar, because
the clock switch's pulse limit is the project's own check (row ``clock_switch_pulse`` of signoff/pending). That
check fails at 453 ps against 455 ps, as described in runs/closure.rst.

The commits after 20f8bdb change only documents, run records and a comment of scripts/check_drc_die.py.
