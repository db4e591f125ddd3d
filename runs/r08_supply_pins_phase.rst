R08: M7 supply pins, the clk_core duty cycle and the hold floor
===============================================================

Three changes followed the reroute on M2 to M7 (R07), and a whole sign-off was run on the layout of commit 2761ae1
with 8 cores, without ``--record``. It gave SIGNOFF PASS, and its hold figure led to the third change.

M7 supply pins
--------------

The abstract obstructs every metal that the block uses over the whole outline, M7 included, because signal and clock
wires run on M7. The supply pins were the M6 straps, so a chip grid could not reach them through the obstruction. The
grid now has vertical M7 straps every 40 um, which are the supply pins, with V6 cuts between M6 and M7 at the
rule's pitch (0.078 um), since the default cut arrays stood closer than the V6 spacing rule allows. The sign-off IR
sources moved from the M6 straps onto the M7 straps, at each crossing with an M6 strap of the same net (140 points a
net, as before).

Duty cycle of clk_core
----------------------

``make phase`` (flow/pcc/check_phase.tcl) gives the narrowest clk_core phase at the selector output from the routed
layout's rise and fall arrivals, with a 50% duty cycle at the source port. On the layout of a2da5d1 the full-rate low
phase was under the 470 ps that the core needs, at 442.0 ps (SS), 451.7 ps (TT) and 455.9 ps (FF), with high
phases of about 501, 491 and 487 ps.

The selector's OR3x4 (SLVT) falls in 45.0 ps against a 20.5 ps rise, because its output falls through three
series p-transistors, and a few buffers ahead of it also fall more slowly than they rise. The output therefore fell
29.5 ps later than it rose at SS. The clock tree script now puts an AND3x2 (RVT) on the OR3's clk_pll input, whose
slow edge is the rise, and sizes the OR3 down to x1 and the clk_pll gate up to ICGx2. The three cells are held with
dont_touch. The AND3's inputs B and C are tied high, so the logic is unchanged, and the sign-off's equivalence check
passes on it.

The AND3 adds about 40 ps to the clk_pll insertion delay, which rose from 270.5 to 309.1 ps at SS against the 350 ps
limit. The clk_adc insertion delay and the skew hardly moved.

Hold floor of the ECO
---------------------

The sign-off at 2761ae1 passed every check, but its worst hold slack at FF was +7.9 ps (a scan-input hop inside
correlator cell 10 of lane 2), against +9.7 ps at a2da5d1. The flow repairs hold to 10 ps before routing, and the
routed wires took part of that margin. Sign-off's extraction reads the shortest hold paths about 1 ps below the
ECO's own, so the ECO rounds now repair hold to 11 ps by their own extraction and run while any path is under it. One
round inserts 275 hold buffers for 15 endpoints and the router finishes with 0 violations.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a2da5d1 (R06)
     - 2761ae1
   * - Selector low phase at full rate, SS, TT, FF
     - 442.0, 451.7, 455.9 ps
     - 470.6, 471.1, 470.4 ps
   * - Selector high phase at full rate, SS, TT, FF
     - about 501, 491, 487 ps
     - 472.4, 471.9, 472.6 ps
   * - Narrowest phase at a sink at full rate (information)
     - not measured
     - 462.2 ps low (SS)
   * - clk_core insertion from clk_pll, from clk_adc, at SS
     - 270.5, 288.6 ps
     - 309.1, 286.1 ps
   * - clk_core skew at SS
     - 22.8 ps
     - 22.3 ps
   * - Setup in func at SS (sign-off)
     - +35.1 ps
     - +52.9 ps
   * - Hold at FF (sign-off)
     - +9.7 ps
     - +7.9 ps
   * - Static IR drop, VDD and VSS
     - 1.20%, 1.12%
     - 1.11%, 1.06%

The selector's margin over 470 ps is small (0.4 ps low at FF). The tree below the selector widens the high phase and
narrows the low phase by about 8 ps more on the way to the registers, so the narrowest phase at a register's clock
pin is 462 ps. The sign-off's pulse-width check of the clock pins passes in every mode and corner, with at least
382 ps of slack (func at SS). Both phase figures assume a 50% duty cycle at the clk_pll port.
