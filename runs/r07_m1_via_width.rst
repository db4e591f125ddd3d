R07: rule V0.M1.AUX.3 and signal routing from M2
=================================================

The whole sign-off at a2da5d1 (R06) failed drc on one marker of V0.M1.AUX.3, a rule that stock blocks never break:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
   to the M1 length' at (192.92, 87.08) in pcc; stock blocks have none

Cause
-----

The marker sits on the B2 pin of the OAI22x1 instance ``_072076_``. The cell draws B2 as a vertical M1 pin, 18 nm
wide, with its own V0 under it. In the routed DEF the router had laid two M1 jumpers on that pin's net beside the pin,
at x = 192.888 and 192.924 um, so the merged M1 over the V0 was 54 nm wide against the 18 nm of the via. That is
what the rule flags. The jumpers came from flow/pcc/setup.tcl, which let signals route from M1
(``signal_layers M1-M7``). The routed database at a2da5d1 held 22,643 M1 wire segments, and every one of them beside
a cell pin is a candidate for the same marker. The deck had drawn only 68 of the die's 336 windows, so more markers
of the class were to be expected in the others.

Stock blocks of the kit route signals from M2 and reach the M1 pins through V1, and none of them breaks this rule.
The requirement that signals route on M1 to M7 is a bound, so routing them on M2 to M7 keeps to it.

Fix
---

Signals route on M2 to M7 (``signal_layers M2-M7``), and the global router's layer adjustments no longer name M1. The
floorplan check now takes the signal layers as a range inside M1 to M7. The layout was rebuilt from global routing,
where the setting first acts. The earlier fix, mirroring the one cell under the marker (R06), treated one instance and
was not repeated.

The ECO stage was made reproducible at the same time. It had chosen its start database and its parasitics by file
dates. It now starts from the final database alone, extracts its own parasitics with the platform's cut resistances,
and runs up to two scripted repair rounds, so ``make eco`` gives the same database from the same final database. Make
redoes it when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Layout
     - M1 wire segments
     - Router violations
     - V0.M1.AUX.3, default draw
   * - a2da5d1, signals on M1 to M7
     - 22,643
     - 0
     - 1
   * - 6730db7, signals on M2 to M7
     - 0
     - 0
     - 0

The 6730db7 layout routed with 2 tracks of overflow left after repair, +41.0 ps of setup and +9.6 ps of hold by the
flow's own extraction. On it the default drc draw had no marker of the rule, and the draws of seeds 1, 2 and 3 passed. Their
reports were lost with the machine that ran them and are not reproduced here. The layout that is meant to sign off
was drawn again at seven seeds (R09).

The router still reports 8 shapes that it does not count as violations (DRT-9916, first of them Metal Spacing on M3,
among cells and supplies). The drc check judges the GDS and found no marker of a rule outside the stock set in any
draw of R09, so these were not traced further.
