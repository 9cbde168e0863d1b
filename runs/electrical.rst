Slew limit after routing
========================

The clean ``make signoff`` of commit c0eeaef failed sign-off's electrical check in every mode and corner:

.. code-block:: text

   slew/fast/SS  fail  61 pins over; worst _084211_/A 0.3771 ns (at most 0.32), _084198_/A 0.377 ns (at most 0.32)
   slew/fast/TT  fail  38 pins over; worst _084211_/A 0.3431 ns (at most 0.32)
   slew/fast/FF  fail  37 pins over; worst _084211_/A 0.3437 ns (at most 0.32)
   capacitance/fast/SS  pass  0 pins over; worst _098469_/Y 10.72 fF (at most 23.04)

Cause
-----

All 61 pins are loads of one net, ``net7481``. It is the select of the channel-bin muxes into ``u_lockin.bins_now``, and
it has 104 loads driven by ``place7481`` (BUFx5_ASAP7_75t_L), which the electrical repair of the placement stage
inserted. The loads lie in a box of 16.5 by 7.6 um, and the router drew the net on M2 and M3 (355 and 143 segments) with a
V1 and a V2 at nearly every pin. Its wire capacitance is 14.9 fF in the placement estimate and 14.5 fF in the
extraction, so the length was estimated well. The resistance was not. The placement estimate gives the far pins 239 ps,
the extraction 377 ps, and the flow's own report of the routed database (5_report, 6_report) gives the same 377.1 ps as
sign-off. The repair at global route, which runs on global-route estimates, found nothing to repair, so nothing after
placement looked at this net again with the routed resistance.

The gap grows with the number of loads. We compared both slews at the worst load of every signal net of 16 or more loads
on the routed database of c0eeaef (1,185 nets):

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - median excess of the extraction
     - largest excess
     - largest ratio
     - worst extracted slew
   * - 16 to 31
     - 752
     - 6.2 ps
     - 51.8 ps
     - 1.62
     - 209.0 ps
   * - 32 to 47
     - 202
     - 17.3 ps
     - 76.1 ps
     - 1.93
     - 227.5 ps
   * - 48 to 63
     - 197
     - 42.3 ps
     - 108.9 ps
     - 2.13
     - 285.9 ps
   * - 64 to 79
     - 32
     - 46.1 ps
     - 120.7 ps
     - 2.10
     - 236.3 ps
   * - 80 and more
     - 2
     - 137.7 ps
     - 137.7 ps
     - 1.61
     - 377.1 ps

The largest ratios are on nets whose estimate was low (under 120 ps), so they stay well within the limit. Only nets that
the estimate already puts above about 200 ps can cross 320 ps once routed.

Fix
---

Every electrical repair of the flow (placement, clock tree and global route stages) now aims 35% under the limit
(``repair_design -slew_margin 35``), which is 208 ps at the estimate. On the placed database of c0eeaef it found 11 slew
violations, inserted 12 buffers in 6 nets and resized 7 cells, with no change of setup slack (-3.7 ps) or area. A margin
of 25% repaired only ``net7481``. We also tried a fanout limit in the flow's sessions. At 64 loads it buffered 13 nets
without regard to timing and took fast setup from -3.7 to -110.8 ps, so we did not use it.

As a last step the ECO stage now counts slew and capacitance violations on the extracted parasitics of each mode and, if
there are any, runs ``repair_design`` there before its timing repairs, and routes again.
