Static IR drop
==============

Sign-off failed the ir check at 5.87% on VDD and 6.10% on VSS against the 3% limit, both at the north-east SRAM
(an earlier layout; runs/first_pass.rst gives the same figures on the frozen RTL's layout)::

    fail drop/VDD: 5.8701 % (at most 3), 41.1 mV at u_ifft.u_delay32.u_macro (152.944, 125.664)
    fail drop/VSS: 6.1041 % (at most 3), 42.7 mV at u_ifft.u_delay32.u_macro (152.944, 124.896)

Cause
-----

The drop is in the macro grid, not in the core grid. The two 32x46 register files dropped 41 and 33 mV, the 64x64
ones 13 to 14 mV, and the logic away from the macro row no more than about 6 mV. The macro grid's M5 straps stood at
a 5.4 um pitch, so a 6.08 um wide register file got a single VDD and VSS pair. Each macro is counted at 8.07 mW
(Liberty plus 2 mW), and its 11.5 mA went up three 1x2-cut V5 arrays of about 5.9 ohm each. That is about 24 mV in
the V5 arrays alone. The M7 feed runs directly over the macro, and the M6 to M7 arrays there carry only 2.4 mA.

Fix
---

The macro grid's M5 pitch goes from 5.4 to 1.8 um, and the offset from 1.0 to 0.2 so that the last pair still lands
on the pin bars of every macro width. The 32x46 macros now get four pairs and twelve V5 arrays. The core grid, M6 and
M7 are unchanged.

Trial
-----

The grid was rebuilt on a copy of the placed database and analysed with analyze_power_grid, fed at the 16 M7 pin
shapes of each net, with the kit's resistances and sign-off's per-instance power (macros at 8.07 mW; 78.5 mW of the
100.3 mW lands on the placed netlist). The same rebuild and analysis were repeated on copies of two routed databases.
Placement stayed legal and check_power_grid passed.

.. list-table::
   :header-rows: 1

   * - database
     - VDD before / after
     - VSS before / after
     - worst place after
   * - placed
     - 5.87% / 1.98%
     - 6.12% / 1.80%
     - u_ifft.u_delay32 macro
   * - routed, 6_final
     - 5.87% / 1.98%
     - 6.12% / 1.80%
     - u_ifft.u_delay32 macro
   * - sign-off's copy of the routed layout
     - 5.87% / 2.42%
     - 6.10% / 2.57%
     - M1 rail end at (147.7, 132.8) um

The change blocks about 232 more M5 tracks, all over the macros. That is 1.1% of the block's M5 track length, and
the M5 taken by the supply goes from 6.2% to 7.3%. The routed layout had only 1.2 um of signal M5 over the macros.

Not checked
-----------

The flow has not been run with the new grid yet, so routing, DRC of the new vias and the sign-off figure were not
measured. The rail end in the pin channel west of u_ifft.u_delay32, where a clock buffer sits about 4.8 um past the
last M5 strap, stays at 2.4 to 2.6% and was not addressed. Current density was not checked.
