R16: metal-only ECO of release 1.3 and its release run at 3a90e95
==================================================================

Release 1.3 adds M7 supply straps to release 1.2's routed layout so that the block meets the 3% static IR limit on a
chip grid of M8 straps every 40 um at any position (R15; specification, Metal-only ECO of release 1.3). The release
run was ``make signoff THREADS=8`` on a fresh clone of commit 3a90e95, with ``build/`` linked to an empty folder and an
empty home folder, beside the locked limits. It rebuilt release 1.1's database, checked its MD5, ran release 1.2's
ECO, checked that release 1.2's ECO DEF has the MD5 of release 1.2's release run
(c4cea3a6b9ef1d207565e448f5226e27), ran flow/pcc/eco_1_3.tcl, built the views from the new layout, and ran the 1.3
configuration's whole sign-off with ``--record``, the listen-mode power check, the IR runs of every feed position and
every own script on the new layout. ``make`` ended with status 0, with DRC draws of other seeds sharing the machine.
runs/signoff.csv is the file that this run wrote.

The ECO
-------

flow/pcc/eco_1_3.tcl finds the five full-height M7 straps and the 28 M6 straps of each net and the M6-M7 via by query,
takes every signal and clock wire shape and via on M7 as an obstacle, and lays two new lines of each net in every
40 um column at its thirds (VDD at x = 33.57 and 46.91 um and every 40 um on; VSS 0.384 um west) and one line in each
edge column (x = 6.91 and 193.57 um). Each line is laid as pieces on M7 tracks within 2 um of its position, where no
signal wire lies within 0.080 um, no clock wire within 0.300 um and no supply shape within 0.096 um, each piece running
from one M6 strap of its net to another, with a via6_7_288_288 array at every M6 strap of its net that it crosses. The
pieces join the VDD and VSS pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - pieces, VDD and VSS
     - 41 (1,347.3 um) and 40 (1,440.8 um), 81 (2,788.1 um)
   * - V6 arrays added
     - 575
   * - M6 gaps that the lines cross and could not bridge
     - 46 of 540
   * - signal or clock nets moved
     - none; no net under except
   * - check_power_grid, VDD and VSS; check_wiring
     - pass; 0 faults
   * - routed netlist and scan chains
     - byte for byte release 1.2's
   * - ECO DEF MD5
     - 23759b777f1934ce55f3ba6da2567f2c, equal to that of the working build and of the trial (R15)

signoff/pcc_1_3.toml includes the block's configuration and signoff/feed/pcc_1_3_release.toml (the 40 um grid at
p = 35 um, the worst position of the trial). Its frozen table starts at release 1.2's ECO DEF and keeps ports,
netlist, clock_tree, placement, base_layers, pins, pin_order and outline, with ``layers`` M1, V1, M2, V2, M3, V3, M4,
V4 and M5: the new vias land on M6, so M6 and above change for the supply nets. The goals allow no cell added,
removed, resized or moved and at most two nets routed again (VDD and VSS).

Release run
-----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 95 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 193 s
   PASS  frozen       17 of 17 items passed, 270 s
   PASS  macros       7 of 7 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  crossings    14 of 14 items passed, 413 s
   PASS  parasitics   3 of 3 items passed, 728 s
   PASS  electrical   19 of 19 items passed, 728 s
   PASS  slack        72 of 72 items passed, 731 s
   PASS  corners      14 of 14 items passed, 731 s
   PASS  power        5 of 5 items passed, 940 s
   PASS  bench        18 of 18 items passed, 947 s
   PASS  exceptions   3 of 3 items passed, 1556 s
   PASS  constrained  26 of 26 items passed, 1557 s
   PASS  clocks       24 of 24 items passed, 1557 s
   PASS  sdc          32 of 32 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 2134 s
   PASS  routing      5 of 5 items passed, 2278 s
   PASS  coverage     3 of 3 items passed, 2355 s
   PASS  rtl          7 of 7 items passed, 2382 s
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  gatesim      24 of 24 items passed, 3030 s
   PASS  mutants      2 of 2 items passed, 3196 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed all 17 items: the 8 kept items and the 9 layers M1 to M5 with V1 to V4. The goals include
cells added, removed, resized and moved, all 0, and nets routed again, 2 (VDD and VSS). signoff/pending is empty.

On the same layout in the clone (commit 3a90e95, with the runs/signoff.csv that the release run wrote), the release
bars ran with ``signoff run signoff/pcc_1_3.toml --release -j 8`` in 60 minutes, beside DRC draws of other seeds. They
compared the lock and the recorded figures and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       17 of 17 items passed, 302 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcc: 30 passed; not applicable: antenna, rebuilt, levels, faults

IR drop at each position
------------------------

``make ir-positions`` in the release run ran the six positions of the 40 um grid and release 1.2's 20 um grid (rows
at y = 10, 30, ..., 150 um) on the new layout side by side, each with ``signoff run signoff/pcc_ir.toml --only ir -j
2`` and its own output folder. All six positions decide the target's status, since the integration notes fix no
position rule; every run passed. (The target's summary lines came out empty in the release run, because they read a
line that the sign-off writes only into its report; the figures below are from each run's report.json, and the
target now prints them from there. ``make ir-positions THREADS=2`` at a0a9d01, on the layout rebuilt at 3a8d34d
whose DEF has the release run's MD5, printed one line for each run, and every drop and worst point equal to those
below; all seven runs passed.)

.. list-table::
   :header-rows: 1

   * - Chip grid
     - VDD, release 1.2 (R15)
     - VDD, release 1.3
     - VSS, release 1.2
     - VSS, release 1.3
     - Worst point of release 1.3
   * - 40 um, p = 0
     - 3.30%
     - 2.02% (14.2 mV)
     - 3.42%
     - 1.74% (12.2 mV)
     - VDD at a clk_core buffer at (71.33, 106.11) um
   * - 40 um, p = 10
     - 3.09%
     - 1.90% (13.3 mV)
     - 3.10%
     - 1.71% (12.0 mV)
     - VDD at a clk_core leaf buffer at (48.92, 113.13) um
   * - 40 um, p = 20
     - 3.18%
     - 1.80% (12.6 mV)
     - 3.02%
     - 1.76% (12.3 mV)
     - both at the same leaf buffer
   * - 40 um, p = 30
     - 3.54%
     - 1.93% (13.5 mV)
     - 3.47%
     - 1.89% (13.2 mV)
     - VDD at a clk_core buffer at (71.50, 60.21) um
   * - 40 um, p = 35 (release feed)
     - 3.59%
     - 2.07% (14.5 mV)
     - 3.48%
     - 1.98% (13.9 mV)
     - VDD at the clock buffer of SRAM u_fold.u_ram_f64_0 at (49.14, 147.69) um
   * - 40 um, p = 39
     - 3.57%
     - 2.00% (14.0 mV)
     - 3.58%
     - 1.80% (12.6 mV)
     - VDD at the same buffer
   * - 20 um, y = 10, 30, ..., 150 um
     - 2.01%
     - 1.15% (8.0 mV)
     - 1.96%
     - 1.27% (8.9 mV)
     - both at the clk_core leaf buffer at (48.92, 113.13) um

The sign-off's own ir check, on the release feed, gave 2.0656% on VDD and 1.9833% on VSS.

Timing, phase and power against release 1.2
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R14)
     - Release 1.3
   * - setup in func at SS, TT, FF
     - +30.2, +285.6, +368.7 ps
     - +30.2, +285.6, +368.7 ps
   * - setup in listen at SS, TT, FF
     - +95.1, +391.4, +552.4 ps
     - +95.0, +391.4, +552.3 ps
   * - setup in shift at SS, TT, FF
     - +689.8, +767.5, +808.8 ps
     - +689.8, +767.5, +808.8 ps
   * - hold at SS, TT, FF, every mode
     - +29.2, +19.5, +12.1 ps
     - +29.26, +19.57, +12.07 ps
   * - clk_core insertion from clk_pll, clk_adc (SS)
     - 327.0, 315.7 ps
     - 327.2, 315.9 ps
   * - clk_core skew (SS)
     - 32.6 ps, 14,331 sinks
     - 32.6 ps, 14,331 sinks
   * - selector low phase, func at SS, TT, FF
     - 470.6, 471.1, 470.4 ps
     - 470.6, 471.0, 470.4 ps
   * - standard cells, full rate (TT)
     - 22.5779 mW
     - 22.5796 mW (+0.008%)
   * - standard cells, listen (TT)
     - 10.7549 mW
     - 10.7558 mW (+0.008%)
   * - total with the SRAMs, full rate and listen
     - 58.65, 37.69 mW
     - 58.65, 37.69 mW
   * - SLVT share, utilization at the end
     - 9.1%, 49.4%
     - 9.1%, 49.4%

The worst slacks are the sign-off's, read from each mode and corner's timing table of the release run. No worst slack
moved by more than 0.2 ps, so none was traced further; in the trial (R15), on the same DEF, every one of the 72 slack
items was within 0.66 ps of release 1.2's. The new metal adds coupling only to the M7 wires beside it, which the
spacing of the ECO keeps at 0.080 um or more (0.300 um from clock wires). ``make measures`` gave insertion 327.2 ps
(func) and 315.9 ps (listen) and skew 32.6 ps at SS; ``make phase`` gave the selector's narrowest phase 470.4 ps
(func, FF) and 985.1 ps in listen. The power rose by 0.008% in both modes, within 1% of release 1.2's.

The other own scripts
---------------------

``make mode-switch`` passed (three switches, 0 clk_core phases under 470 ps in 68,765 edges, the exact decision after
the last). ``make eco-equiv`` proved the routed netlist of release 1.3 equal to the patched RTL (EQUIVALENT, exit 0).
``make eco-xcheck`` passed (285 samples, none unknown). ``make check-floorplan`` on the new DEF and its chain list and
``make scan-flush`` on its routed netlist passed (eight chains of 1,843 or 1,844 flops, 0 mismatches). The listen
power check passed its 5 items (37.69 mW).

DRC draws
---------

The seed budget was the default draw and 18 seeds, each with its own output folder
(``signoff run signoff/pcc_1_3.toml --only drc --seed N -j 2 --out ...``), on a working build's layout whose DEF equals
the release run's (MD5 23759b777f1934ce55f3ba6da2567f2c). Seeds 1 to 12 ran on the build of the release session.
Seeds 13 to 18 were stopped unfinished when that session had to land; they ran in the next session, six side by side
(48 to 50 minutes each), on a layout rebuilt from commit 3a8d34d by ``make eco-1-3``, whose three DEFs have the MD5 of
the release run (5ce7d019 for release 1.1, c4cea3a6 for release 1.2, 23759b77 for release 1.3). The budget is met.
Every draw passed, with no marker outside the rules that stock blocks break. flow/pcc/drc_windows.py placed each
draw's windows on the die's grid of 21 x 16 windows (9.653 x 9.825 um) and counted a window as changed where a new M7
piece crosses it.

.. list-table:: DRC draws of release 1.3, markers by rule (all in rules that stock blocks break)
   :header-rows: 1

   * - Draw
     - Windows
     - Changed windows taken
     - Markers
     - By rule
   * - default (the release bars' draw, whose windows are the release run's)
     - 68
     - 41
     - 31,083
     - GATE.S.1 11, LIG.S.4-5 4712, M1.S.2 4792, M4.S.3 49, M4.S.4 12, M4.S.5 1609, M5.S.5 271, V0.S.1 86, V2.M3.AUX.2 4315, V4.M5.AUX.2 8630, V5.M6.AUX.2 6596
   * - seed 1
     - 68
     - 40
     - 32,036
     - GATE.S.1 22, LIG.LISD.S.7 20, LIG.S.4-5 5047, M1.S.2 5111, M4.S.3 38, M4.S.4 8, M4.S.5 1513, M5.S.5 344, V0.S.1 105, V2.M3.AUX.2 4272, V4.M5.AUX.2 8584, V5.M6.AUX.2 6972
   * - seed 2
     - 68
     - 41
     - 31,483
     - GATE.S.1 22, LIG.LISD.S.7 20, LIG.S.4-5 4733, LIG.SDT.S.8 2, M1.S.2 4786, M4.S.3 45, M4.S.4 15, M4.S.5 1666, M5.S.5 352, V0.S.1 131, V1.S.4 4, V2.M3.AUX.2 4109, V4.M5.AUX.2 8322, V5.M6.AUX.2 7276
   * - seed 3
     - 68
     - 46
     - 32,231
     - GATE.S.1 22, LIG.LISD.S.7 4, LIG.S.4-5 5112, M1.S.2 5145, M4.S.3 31, M4.S.4 2, M4.S.5 1638, M5.S.5 261, V0.S.1 131, V1.S.4 1, V2.M3.AUX.2 4526, V4.M5.AUX.2 9060, V5.M6.AUX.2 6298
   * - seed 4
     - 68
     - 41
     - 31,348
     - GATE.S.1 33, LIG.LISD.S.7 20, LIG.S.4-5 4937, LIG.SDT.S.8 8, M1.S.2 5011, M4.S.3 43, M4.S.4 6, M4.S.5 1584, M5.S.5 327, V0.S.1 124, V1.S.4 24, V2.M3.AUX.2 4068, V4.M5.AUX.2 8280, V5.M6.AUX.2 6883
   * - seed 5
     - 68
     - 47
     - 29,599
     - LIG.LISD.S.7 60, LIG.S.4-5 4513, LIG.SDT.S.8 4, M1.S.2 4603, M4.S.3 20, M4.S.4 8, M4.S.5 1420, M5.S.5 283, V0.S.1 126, V1.S.4 8, V2.M3.AUX.2 4026, V4.M5.AUX.2 8156, V5.M6.AUX.2 6372
   * - seed 6
     - 68
     - 46
     - 29,605
     - GATE.S.1 22, LIG.LISD.S.7 64, LIG.S.4-5 4206, LIG.SDT.S.8 5, M1.S.2 4260, M4.S.3 41, M4.S.4 10, M4.S.5 1626, M5.S.5 298, V0.S.1 131, V1.S.4 9, V2.M3.AUX.2 4062, V4.M5.AUX.2 8348, V5.M6.AUX.2 6523
   * - seed 7
     - 68
     - 40
     - 31,448
     - LIG.LISD.S.7 20, LIG.S.4-5 5091, LIG.SDT.S.8 4, M1.S.2 5175, M4.S.3 40, M4.S.4 8, M4.S.5 1669, M5.S.5 259, V0.S.1 102, V1.S.4 9, V2.M3.AUX.2 4083, V4.M5.AUX.2 8270, V5.M6.AUX.2 6718
   * - seed 8
     - 68
     - 46
     - 30,849
     - GATE.S.1 11, LIG.LISD.S.7 100, LIG.S.4-5 4858, LIG.SDT.S.8 10, M1.S.2 4947, M4.S.3 33, M4.S.4 6, M4.S.5 1502, M5.S.5 294, V0.S.1 140, V1.S.4 28, V2.M3.AUX.2 4159, V4.M5.AUX.2 8358, V5.M6.AUX.2 6403
   * - seed 9
     - 68
     - 39
     - 31,535
     - LIG.LISD.S.7 68, LIG.S.4-5 5096, LIG.SDT.S.8 2, M1.S.2 5190, M4.S.3 37, M4.S.4 11, M4.S.5 1377, M5.S.5 260, V0.S.1 113, V1.S.4 4, V2.M3.AUX.2 4327, V4.M5.AUX.2 8694, V5.M6.AUX.2 6356
   * - seed 10
     - 68
     - 44
     - 30,303
     - GATE.S.1 33, LIG.LISD.S.7 36, LIG.S.4-5 4504, LIG.SDT.S.8 2, M1.S.2 4577, M4.S.3 23, M4.S.4 7, M4.S.5 1510, M5.S.5 296, V0.S.1 111, V1.S.4 4, V2.M3.AUX.2 4258, V4.M5.AUX.2 8596, V5.M6.AUX.2 6346
   * - seed 11
     - 68
     - 46
     - 29,373
     - GATE.S.1 11, LIG.LISD.S.7 44, LIG.S.4-5 4495, LIG.SDT.S.8 14, M1.S.2 4512, M4.S.3 24, M4.S.4 7, M4.S.5 1525, M5.S.5 248, V0.S.1 134, V1.S.4 37, V2.M3.AUX.2 3933, V4.M5.AUX.2 8078, V5.M6.AUX.2 6311
   * - seed 12
     - 68
     - 46
     - 31,221
     - LIG.LISD.S.7 80, LIG.S.4-5 5090, LIG.SDT.S.8 2, M1.S.2 5155, M4.S.3 44, M4.S.4 10, M4.S.5 1492, M5.S.5 312, V0.S.1 109, V1.S.4 5, V2.M3.AUX.2 4186, V4.M5.AUX.2 8472, V5.M6.AUX.2 6264
   * - seed 13
     - 68
     - 40
     - 32,038
     - GATE.S.1 22, LIG.LISD.S.7 52, LIG.S.4-5 4997, LIG.SDT.S.8 15, M1.S.2 5027, M4.S.3 42, M4.S.4 5, M4.S.5 1606, M5.S.5 308, V0.S.1 121, V1.S.4 37, V2.M3.AUX.2 4304, V4.M5.AUX.2 8768, V5.M6.AUX.2 6734
   * - seed 14
     - 68
     - 51
     - 31,064
     - GATE.S.1 33, LIG.LISD.S.7 60, LIG.S.4-5 4826, LIG.SDT.S.8 4, M1.S.2 4883, M4.S.3 41, M4.S.4 13, M4.S.5 1663, M5.S.5 319, V0.S.1 139, V1.S.4 8, V2.M3.AUX.2 4147, V4.M5.AUX.2 8294, V5.M6.AUX.2 6634
   * - seed 15
     - 68
     - 42
     - 30,766
     - GATE.S.1 33, LIG.LISD.S.7 16, LIG.S.4-5 4372, LIG.SDT.S.8 4, M1.S.2 4423, M4.S.3 35, M4.S.4 11, M4.S.5 1570, M5.S.5 354, V0.S.1 107, V1.S.4 9, V2.M3.AUX.2 4282, V4.M5.AUX.2 8772, V5.M6.AUX.2 6778
   * - seed 16
     - 68
     - 48
     - 30,633
     - LIG.LISD.S.7 4, LIG.S.4-5 4688, LIG.SDT.S.8 2, M1.S.2 4797, M4.S.3 23, M4.S.4 7, M4.S.5 1520, M5.S.5 330, V0.S.1 119, V1.S.4 4, V2.M3.AUX.2 3966, V4.M5.AUX.2 8280, V5.M6.AUX.2 6893
   * - seed 17
     - 68
     - 49
     - 31,750
     - GATE.S.1 11, LIG.LISD.S.7 84, LIG.S.4-5 5056, LIG.SDT.S.8 14, M1.S.2 5097, M4.S.3 40, M4.S.4 10, M4.S.5 1600, M5.S.5 304, V0.S.1 150, V1.S.4 36, V2.M3.AUX.2 4131, V4.M5.AUX.2 8470, V5.M6.AUX.2 6747
   * - seed 18
     - 68
     - 40
     - 30,464
     - GATE.S.1 33, LIG.LISD.S.7 80, LIG.S.4-5 4642, LIG.SDT.S.8 14, M1.S.2 4657, M4.S.3 34, M4.S.4 9, M4.S.5 1643, M5.S.5 280, V0.S.1 154, V1.S.4 36, V2.M3.AUX.2 3904, V4.M5.AUX.2 8472, V5.M6.AUX.2 6506

The ECO changed 189 windows. The 19 draws took 147 of them: the default draw and seeds 1 to 12 took 143, and seeds
13 to 18 took four more, (4,4), (4,14), (13,14) and (20,12). These 42 were taken by no draw and are unchecked, by
column and row from the southwest:
(0,0) (0,1) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (0,8) (0,9) (0,10) (0,12) (0,13) (0,14) (3,0) (3,14) (3,15) (4,0) (4,15) (7,0) (7,5) (8,0) (9,0) (9,5) (11,0) (11,5) (12,0) (13,0) (13,15) (15,0) (15,15) (17,0) (17,10) (17,15) (19,0) (19,10) (20,0) (20,1) (20,2) (20,10) (20,14) (20,15).
Row 0 (y under 9.8 um) and column 0 (x under 9.7 um, where the edge line at x = 6.9 um runs) hold most of them: no
draw took a window of row 0, and of column 0 the draws took only (0,11) and (0,15). The new metal in the unchecked
windows is the same 0.288 um M7 piece and V6 array as in the drawn ones. With the budget met, the DRC item of release
1.3 is closed for the drawn windows, and the 42 windows stay listed as unchecked (README, open items and
weaknesses).

Hand-off
--------

``make views`` wrote the views into build/pcc_1_3/views/ and read them back without a fault; the LEF abstract's VDD
and VSS pins cover the five full-height straps and every one of the 81 added pieces, read by comparing the abstract's
rectangles with the ECO's piece list (53 rectangles of VDD and 40 of VSS, all on M7: the writer joins pieces that lie on
one track and splits others at their overlaps). The integration notes give the pins (section Pins) and the chip grid
(section Power).
