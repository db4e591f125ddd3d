R15: the static drop on a chip grid of M8 straps every 40 um, and the change that it justified
=================================================================================================

Release 1.2 meets the 3% static IR limit only when the chip feeds each M7 supply strap from M8 straps of each net every
20 um (2.01% on VDD, 1.96% on VSS, R14). This record measures the drop with M8 every 40 um, splits it by layer, and
sizes the metal-only change of release 1.3 (specification, Metal-only ECO of release 1.3).

Feeds
-----

A position p is the distance of the chip's first M8 row above the M7 straps' south end (y = 3.231 um); the rows of
each net follow every 40 um. ``make feeds`` writes one feed file a position with flow/pcc/feed_points.tcl, which puts
a source wherever a row crosses an M7 shape of its net with the 0.288 um crossing square inside the shape; p = 0 is
taken 0.144 um above the south end. The IR runs were ``signoff run signoff/pcc_ir.toml -D layout=... -D
feed=signoff/feed/pcc_1_2_pNN.toml --only ir -j 2`` with an output folder of their own each, on release 1.2's layout
rebuilt at commit b833ff5 (ECO DEF MD5 c4cea3a6b9ef1d207565e448f5226e27).

Release 1.2 at each position
----------------------------

.. list-table::
   :header-rows: 1

   * - p (um)
     - M8 rows crossing the straps
     - VDD drop
     - VSS drop
     - Verdict
   * - 0
     - 4
     - 3.30% (23.1 mV at a clock buffer of the SRAM u_fold.u_ram_f16_1, (32.18, 99.60) um)
     - 3.42% (24.0 mV)
     - fail
   * - 10
     - 4
     - 3.09%
     - 3.10%
     - fail
   * - 20
     - 4
     - 3.18%
     - 3.02%
     - fail
   * - 30
     - 4
     - 3.54%
     - 3.47%
     - fail
   * - 35
     - 3
     - 3.59% (25.1 mV at (32.18, 51.57) um)
     - 3.48%
     - fail
   * - 39
     - 3
     - 3.57%
     - 3.58%
     - fail

The drop is highest over the SRAM columns and their channel (x of 20 to 60 um), which hold most of the block's
current (each SRAM counts 3 mW beside its Liberty power), and next over the logic at the columns' unfed ends.

Split of the drop
-----------------

flow/pcc/ir_split.py reads the check's NET.tcl (the resistances, voltages and feeds it solved), NET.current.csv and
NET.voltage.csv, and follows the worst pin's path back to its feed along the largest current-weighted conductance,
summing the drop on each layer and cut level. Its path drops sum to the check's figure within 0.2 mV.

.. list-table:: Worst pin at p = 35 um, VDD fed from the strap at x = 60.24 um, y = 38.11 um
   :header-rows: 1

   * - Part
     - VDD (mV)
     - Share
     - VSS (mV)
     - Share
   * - M7 straps
     - 20.79
     - 82.3%
     - 20.06
     - 82.2%
   * - M6 straps
     - 1.70
     - 6.7%
     - in the rest
     -
   * - M2 rails
     - 2.10
     - 8.3%
     - 1.27
     - 5.2%
   * - M1 rails
     - in the rest
     -
     - 2.54
     - 10.4%
   * - the rest: the V2 to V5 cuts (about 0.6 mV on VDD), V1, V6 and M5
     - 0.67
     - 2.7%
     - 0.53
     - 2.2%
   * - path total
     - 25.26 (the check: 25.1)
     -
     - 24.40
     -

At p = 0 the M7 part is 18.54 of 23.17 mV; over the logic at p = 35 (x > 80 um) the worst point, (81.16, 17.55) um,
drops 21.41 mV, 19.80 of it in M7, carried from the row at y = 38.2 um down to y = 4.1 um. The M8 pitch moves the M7
part alone: the lower layers carry current sideways at most half of the 5.4 um strap pitch to the nearest M6 strap,
whatever the chip does above.

Hand calculation
----------------

A 0.288 um M7 strap has 1.392 ohm/um. 20.8 mV over the current-weighted 14.5 um of the worst path is a strap current of
about 1.03 mA. The current of a 40 um column divides between the straps of its net, so the M7 part falls as 1/n with
n straps a column:

.. list-table::
   :header-rows: 1

   * - Straps of each net in a 40 um column
     - M7 part (mV)
     - Whole drop (mV, with 4.5 mV below M7)
     - Drop
   * - 1 (release 1.2)
     - 20.8
     - 25.3
     - 3.6%
   * - 2
     - 10.4, about 11.9 with a tenth of the M6 crossings unreached
     - 16.4
     - 2.3%
   * - 3
     - 6.9, about 8.3 with a tenth unreached
     - 12.8
     - 1.8%

The M7 width rule allows 0.032 to 0.544 um, but the kit has one power via rule from M6 to M7, for 0.288 um straps,
so wider straps would change the via arrays and the abstract's pins for a smaller gain. Two added straps of each net
a column give a margin of more than a third of the limit if most of each line can be laid; one gives 0.7% if every
line is whole. The change therefore adds two straps of each net a column, at the column's thirds, and one in each
edge column west of x = 20 um and east of x = 180 um.

The change and the trial
------------------------

flow/pcc/eco_1_3.tcl (``make eco-1-3``) laid 81 pieces, 2,788.1 um of M7 and 575 V6 arrays on release 1.2's layout,
in M7 free of signal and clock wires within their spacing; 46 of the 540 M6 gaps that the lines cross could not be
bridged. The layout of that trial, with the DEF MD5 23759b777f1934ce55f3ba6da2567f2c that the release run then
rebuilt (R16), gave 1.71% to 2.07% at the six positions, with 10.86 of the worst VDD pin's 14.51 mV in M7 at p = 35 um
(74.8%; M2 1.84, M6 1.07 mV) and 11.28 of 13.93 mV on VSS (81%; M1 2.05 mV). The M7 part fell to 52% of release 1.2's,
against the hand calculation's 40%, because the pieces leave some M6 straps unreached and meet at overlaps instead of
running straight. The drops of every position on the release layout are in R16.

What was not done
-----------------

The drop over the die was looked at as the voltage files of the check, by x and y, and no picture of it is committed.
Wider M5 or M6 straps were not tried, since together they carry under 10% of the drop.
