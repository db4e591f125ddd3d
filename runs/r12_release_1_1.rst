R12: release run of release 1.1 at commit fd3a95f
==================================================

The release run was ``make signoff THREADS=8`` on a fresh clone of commit fd3a95f, with ``build/`` linked to an empty
folder and an empty home folder. It rebuilt the block from the RTL through synthesis, placement, clock trees,
routing, fill and the ECO to the streamed GDS, built the hand-off views, ran the whole sign-off with ``--record``, the
listen-mode power check and then the project's own scripts. The clone stood beside the locked limits, so its lock
check compared them. The sign-off ended with SIGNOFF PASS, signoff/pending was empty, and every own script passed
(``make power-units``, ``make measures``, ``make phase`` at SS, TT and FF, ``make check-floorplan`` with 0 failures,
``make xcheck`` with 285 samples and none unknown, ``make mode-switch`` with three switches, 0 clk_core phases under
470 ps and the exact decision after the last, and ``make scan-flush`` on the routed netlist, 8 chains with 0
mismatches). It took 77 minutes 55 seconds, with DRC draws of other seeds running beside it. runs/signoff.csv is the file that this run wrote. Its ECO DEF (MD5 5ce7d019) is byte for byte that of
round 6 of R11 in the working tree, on which the extra DRC draws below and the layout picture were made.

Verdict lines of the sign-off:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  macros       7 of 7 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  crossings    14 of 14 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 465 s
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  corners      14 of 14 items passed, 476 s
   PASS  slack        72 of 72 items passed, 477 s
   PASS  bench        18 of 18 items passed, 792 s
   PASS  equiv        6 of 6 items passed, 794 s
   PASS  coverage     3 of 3 items passed, 1036 s
   PASS  exceptions   3 of 3 items passed, 1369 s
   PASS  rtl          7 of 7 items passed, 1370 s
   PASS  constrained  26 of 26 items passed, 1371 s
   PASS  clocks       24 of 24 items passed, 1371 s
   PASS  sdc          32 of 32 items passed, 1371 s
   PASS  power        5 of 5 items passed, 1403 s
   PASS  routing      5 of 5 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  gatesim      24 of 24 items passed, 2705 s
   PASS  mutants      2 of 2 items passed, 2743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the same layout in the clone (commit fd3a95f, with the runs/signoff.csv that the release run wrote), the release
bars were run as well, with ``signoff run signoff/pcc.toml --release -j 8`` and an output folder of their own. They
compared the lock and the recorded figures and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The listen-mode power check (``signoff run signoff/pcc_listen.toml --only power -j 8``) passed its 5 items: 100% of
the pins annotated, every clock of the listen run at its signed-off period.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (TT)
     - Release 1.0 (R10)
     - Release 1.1
   * - Listen, standard cells
     - 17.12 mW
     - 10.75 mW (-37.2%)
   * - Listen, clock network / sequential / combinational (the check's parts)
     - 3.89 / 9.94 / 3.28 mW
     - 2.46 / 4.90 / 3.40 mW
   * - Listen, total with the SRAMs
     - 44.05 mW
     - 37.69 mW
   * - Full rate, standard cells
     - 35.88 mW
     - 22.57 mW (-37.1%)
   * - Full rate, clock network / sequential / combinational
     - 8.14 / 20.92 / 6.80 mW
     - 5.11 / 10.37 / 7.09 mW
   * - Full rate, total with the SRAMs
     - 71.95 mW
     - 58.65 mW

In listen mode internal power is 6.27 mW of the standard cells, switching 4.38 mW and leakage 0.10 mW (``make
power-units``). The registers' clock pins take 3.20 mW against 8.40 mW, the correlator cells' sums 1.30 mW and their
results 0.50 mW against 2.96 and 3.17 mW.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +30.2 ps
     - +285.6 ps
     - +368.7 ps
     - +29.2 ps
     - +19.5 ps
     - +12.1 ps
   * - listen
     - +95.0 ps
     - +392.1 ps
     - +552.4 ps
     - +29.2 ps
     - +19.5 ps
     - +12.1 ps
   * - shift
     - +689.8 ps
     - +767.5 ps
     - +808.8 ps
     - +29.2 ps
     - +19.5 ps
     - +12.1 ps

``make measures`` (sign-off's parasitics, registers and SRAM clock pins as sinks, the 284 clk_core gates apart):

.. code-block:: text

   func SS: 14329 sinks (6 srams), insertion 327.0 ps (u_fold.u_ram_f16_2.u_sram/clk), skew 32.6 ps
   func TT: 14329 sinks (6 srams), insertion 253.1 ps, skew 30.5 ps
   func FF: 14329 sinks (6 srams), insertion 215.2 ps, skew 31.0 ps
   listen SS: 14329 sinks (6 srams), insertion 315.7 ps (u_fold.u_ram_f16_2.u_sram/clk), skew 32.6 ps
   gates, late arrival at SS: 260.2 to 285.7 ps (func), 248.8 to 274.3 ps (listen)
   2_scan.def: utilization 47.30%, 51181 logic cells, SLVT 2449 (4.8%)
   eco.def: utilization 49.42%, 57263 logic cells, SLVT 5228 (9.1%)

``make phase``, narrowest phase at the selector output, high and low:

.. code-block:: text

   func SS: selector high 472.4 ps low 470.6 ps; sinks high 475.6 ps low 459.8 ps
   func TT: selector high 471.9 ps low 471.1 ps; sinks high 475.8 ps low 462.7 ps
   func FF: selector high 472.6 ps low 470.4 ps; sinks high 476.5 ps low 462.1 ps
   listen SS: selector high 1017.9 ps low 985.1 ps; sinks high 1021.1 ps low 974.2 ps
   listen TT: selector high 1013.8 ps low 989.2 ps; sinks high 1017.7 ps low 980.9 ps
   listen FF: selector high 1011.7 ps low 991.3 ps; sinks high 1015.6 ps low 983.0 ps

The selector's phases are release 1.0's to the 0.1 ps. The low phase at the sinks in func is 459.8 ps at SS, 2.4 ps
narrower than release 1.0's 462.2 ps, at an ungated register of the fold engine (``u_fold.restart``); the cause was
not traced. The registers' pulse-width checks, which sign-off's slack includes, pass.

DRC draws
---------

Every draw of the deck takes 68 of the die's 336 windows of about 9.7 x 9.8 um. The release run made the default
draw; seeds 1 to 18 ran on the working-tree layout of round 6 of R11, whose ECO DEF is the release run's and whose GDS
has the same geometry (KLayout's layout comparison), each with ``signoff run signoff/pcc.toml --only drc --seed N -j 2``
and its own output folder. Every draw passed with no marker outside the rules that stock blocks break too. The windows
of a draw were read from the window files that the check writes (the extents of their M5 and M6 shapes), and the
markers by rule from its violations.txt.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Markers outside the stock rules
     - Stock-rule markers
     - By rule
   * - default (release run)
     - 68
     - 0
     - 31,083
     - V4.M5.AUX.2 8630, V5.M6.AUX.2 6596, M1.S.2 4792, LIG.S.4-5 4712, V2.M3.AUX.2 4315, M4.S.5 1609, M5.S.5 271, V0.S.1 86, M4.S.3 49, M4.S.4 12, GATE.S.1 11
   * - 1
     - 68
     - 0
     - 32,036
     - V4.M5.AUX.2 8584, V5.M6.AUX.2 6972, M1.S.2 5111, LIG.S.4-5 5047, V2.M3.AUX.2 4272, M4.S.5 1513, M5.S.5 344, V0.S.1 105, M4.S.3 38, GATE.S.1 22, LIG.LISD.S.7 20, M4.S.4 8
   * - 2
     - 68
     - 0
     - 31,483
     - V4.M5.AUX.2 8322, V5.M6.AUX.2 7276, M1.S.2 4786, LIG.S.4-5 4733, V2.M3.AUX.2 4109, M4.S.5 1666, M5.S.5 352, V0.S.1 131, M4.S.3 45, GATE.S.1 22, LIG.LISD.S.7 20, M4.S.4 15, V1.S.4 4, LIG.SDT.S.8 2
   * - 3
     - 68
     - 0
     - 32,231
     - V4.M5.AUX.2 9060, V5.M6.AUX.2 6298, M1.S.2 5145, LIG.S.4-5 5112, V2.M3.AUX.2 4526, M4.S.5 1638, M5.S.5 261, V0.S.1 131, M4.S.3 31, GATE.S.1 22, LIG.LISD.S.7 4, M4.S.4 2, V1.S.4 1
   * - 4
     - 68
     - 0
     - 31,348
     - V4.M5.AUX.2 8280, V5.M6.AUX.2 6883, M1.S.2 5011, LIG.S.4-5 4937, V2.M3.AUX.2 4068, M4.S.5 1584, M5.S.5 327, V0.S.1 124, M4.S.3 43, GATE.S.1 33, V1.S.4 24, LIG.LISD.S.7 20, LIG.SDT.S.8 8, M4.S.4 6
   * - 5
     - 68
     - 0
     - 29,599
     - V4.M5.AUX.2 8156, V5.M6.AUX.2 6372, M1.S.2 4603, LIG.S.4-5 4513, V2.M3.AUX.2 4026, M4.S.5 1420, M5.S.5 283, V0.S.1 126, LIG.LISD.S.7 60, M4.S.3 20, M4.S.4 8, V1.S.4 8, LIG.SDT.S.8 4
   * - 6
     - 68
     - 0
     - 29,605
     - V4.M5.AUX.2 8348, V5.M6.AUX.2 6523, M1.S.2 4260, LIG.S.4-5 4206, V2.M3.AUX.2 4062, M4.S.5 1626, M5.S.5 298, V0.S.1 131, LIG.LISD.S.7 64, M4.S.3 41, GATE.S.1 22, M4.S.4 10, V1.S.4 9, LIG.SDT.S.8 5
   * - 7
     - 68
     - 0
     - 31,433
     - V4.M5.AUX.2 8270, V5.M6.AUX.2 6718, M1.S.2 5175, LIG.S.4-5 5091, V2.M3.AUX.2 4083, M4.S.5 1667, M5.S.5 259, V0.S.1 99, M4.S.3 40, LIG.LISD.S.7 16, M4.S.4 8, V1.S.4 5, LIG.SDT.S.8 2
   * - 8
     - 68
     - 0
     - 30,849
     - V4.M5.AUX.2 8358, V5.M6.AUX.2 6403, M1.S.2 4947, LIG.S.4-5 4858, V2.M3.AUX.2 4159, M4.S.5 1502, M5.S.5 294, V0.S.1 140, LIG.LISD.S.7 100, M4.S.3 33, V1.S.4 28, GATE.S.1 11, LIG.SDT.S.8 10, M4.S.4 6
   * - 9
     - 68
     - 0
     - 31,535
     - V4.M5.AUX.2 8694, V5.M6.AUX.2 6356, M1.S.2 5190, LIG.S.4-5 5096, V2.M3.AUX.2 4327, M4.S.5 1377, M5.S.5 260, V0.S.1 113, LIG.LISD.S.7 68, M4.S.3 37, M4.S.4 11, V1.S.4 4, LIG.SDT.S.8 2
   * - 10
     - 68
     - 0
     - 30,303
     - V4.M5.AUX.2 8596, V5.M6.AUX.2 6346, M1.S.2 4577, LIG.S.4-5 4504, V2.M3.AUX.2 4258, M4.S.5 1510, M5.S.5 296, V0.S.1 111, LIG.LISD.S.7 36, GATE.S.1 33, M4.S.3 23, M4.S.4 7, V1.S.4 4, LIG.SDT.S.8 2
   * - 11
     - 68
     - 0
     - 29,358
     - V4.M5.AUX.2 8078, V5.M6.AUX.2 6311, M1.S.2 4512, LIG.S.4-5 4495, V2.M3.AUX.2 3933, M4.S.5 1523, M5.S.5 248, V0.S.1 131, LIG.LISD.S.7 40, V1.S.4 33, M4.S.3 24, LIG.SDT.S.8 12, GATE.S.1 11, M4.S.4 7
   * - 12
     - 68
     - 0
     - 31,221
     - V4.M5.AUX.2 8472, V5.M6.AUX.2 6264, M1.S.2 5155, LIG.S.4-5 5090, V2.M3.AUX.2 4186, M4.S.5 1492, M5.S.5 312, V0.S.1 109, LIG.LISD.S.7 80, M4.S.3 44, M4.S.4 10, V1.S.4 5, LIG.SDT.S.8 2
   * - 13
     - 68
     - 0
     - 32,038
     - V4.M5.AUX.2 8768, V5.M6.AUX.2 6734, M1.S.2 5027, LIG.S.4-5 4997, V2.M3.AUX.2 4304, M4.S.5 1606, M5.S.5 308, V0.S.1 121, LIG.LISD.S.7 52, M4.S.3 42, V1.S.4 37, GATE.S.1 22, LIG.SDT.S.8 15, M4.S.4 5
   * - 14
     - 68
     - 0
     - 31,049
     - V4.M5.AUX.2 8294, V5.M6.AUX.2 6634, M1.S.2 4883, LIG.S.4-5 4826, V2.M3.AUX.2 4147, M4.S.5 1661, M5.S.5 319, V0.S.1 136, LIG.LISD.S.7 56, M4.S.3 41, GATE.S.1 33, M4.S.4 13, V1.S.4 4, LIG.SDT.S.8 2
   * - 15
     - 68
     - 0
     - 30,751
     - V4.M5.AUX.2 8772, V5.M6.AUX.2 6778, M1.S.2 4423, LIG.S.4-5 4372, V2.M3.AUX.2 4282, M4.S.5 1568, M5.S.5 354, V0.S.1 104, M4.S.3 35, GATE.S.1 33, LIG.LISD.S.7 12, M4.S.4 11, V1.S.4 5, LIG.SDT.S.8 2
   * - 16
     - 68
     - 0
     - 30,633
     - V4.M5.AUX.2 8280, V5.M6.AUX.2 6893, M1.S.2 4797, LIG.S.4-5 4688, V2.M3.AUX.2 3966, M4.S.5 1520, M5.S.5 330, V0.S.1 119, M4.S.3 23, M4.S.4 7, LIG.LISD.S.7 4, V1.S.4 4, LIG.SDT.S.8 2
   * - 17
     - 68
     - 0
     - 31,735
     - V4.M5.AUX.2 8470, V5.M6.AUX.2 6747, M1.S.2 5097, LIG.S.4-5 5056, V2.M3.AUX.2 4131, M4.S.5 1598, M5.S.5 304, V0.S.1 147, LIG.LISD.S.7 80, M4.S.3 40, V1.S.4 32, LIG.SDT.S.8 12, GATE.S.1 11, M4.S.4 10
   * - 18
     - 68
     - 0
     - 30,449
     - V4.M5.AUX.2 8472, V5.M6.AUX.2 6506, M1.S.2 4657, LIG.S.4-5 4642, V2.M3.AUX.2 3904, M4.S.5 1641, M5.S.5 280, V0.S.1 151, LIG.LISD.S.7 76, M4.S.3 34, GATE.S.1 33, V1.S.4 32, LIG.SDT.S.8 12, M4.S.4 9

The 19 draws took 240 distinct windows of the 336, not the 330 or so that independent draws of 68 would cover: the
draws favour windows with cells in them. Of the 258 windows that hold logic cells, 232 were drawn; the 26 never drawn
hold 837 of the 57,263 logic cells (1.5%), along the die's edges and the SRAM columns. The windows over the SRAMs alone
hold nothing but the SRAMs' pins, because the SRAMs are empty cells in the GDS. V0.S.1, one of the stock rules, gave 86
to 151 markers a draw against 5 to 23 at release 1.0; its cause was not traced.

Windows drawn, by seed, as column.row: 21 columns of 9.65 um from the west edge and 16 rows of 9.83 um from the
south edge, read from the window files of each draw's output folder.

.. code-block:: text

   default  0.11 3.7 4.1 4.11 4.13 7.1 7.2 7.6 7.7 7.8 7.13 8.1 8.3 8.4 8.6 8.8 9.2 9.3 9.6 9.13 9.15 10.6 10.11
            10.12 10.13 11.2 11.4 11.6 11.7 11.13 12.4 12.5 12.7 12.11 12.13 13.3 13.7 13.8 13.13 14.1 14.2 14.3
            14.4 14.8 15.6 15.7 16.1 16.2 16.4 16.5 16.6 16.7 16.8 16.11 16.12 17.1 17.3 17.6 17.8 18.4 18.5
            18.6 18.7 19.2 19.5 19.8 19.9 20.5
   1        3.1 3.2 3.6 3.8 3.10 4.2 5.5 7.2 7.4 8.3 8.7 8.13 8.14 9.1 9.9 9.11 9.13 10.2 10.3 10.6 10.7 10.8
            11.11 11.12 11.15 12.1 12.7 12.8 12.11 13.3 13.4 13.9 13.11 13.12 13.13 14.2 14.3 14.6 14.11 15.2
            15.5 15.10 15.12 15.13 16.1 16.3 16.4 16.6 16.11 16.13 17.2 17.3 17.9 17.12 17.13 17.14 18.2 18.5
            18.7 18.8 18.12 18.14 19.3 19.4 19.5 19.6 19.13 20.7
   2        3.5 3.8 3.10 3.11 4.3 4.7 4.10 5.9 7.7 7.10 7.11 8.6 8.7 8.10 8.11 8.12 8.15 9.2 9.4 9.7 9.8 10.2
            10.11 10.13 11.6 11.8 12.5 12.7 12.8 12.11 12.12 12.13 13.1 13.2 13.8 13.11 14.2 14.6 14.7 15.1 15.2
            15.4 15.6 15.9 15.11 15.13 16.0 16.2 16.3 16.7 16.11 16.12 16.14 17.2 17.6 17.8 18.2 18.5 18.6 18.9
            19.6 19.7 19.9 19.12 20.3 20.4 20.11 20.13
   3        2.0 3.5 3.10 4.2 4.3 4.6 4.7 4.8 4.11 7.1 7.4 7.14 8.2 8.4 8.5 8.7 8.8 8.10 8.11 8.12 8.13 9.2 9.4
            9.6 9.14 10.12 10.13 10.14 11.2 11.7 12.2 12.3 12.4 12.5 12.6 12.12 12.14 13.4 13.7 13.10 13.13 14.9
            14.10 14.11 15.2 15.7 15.11 16.2 16.3 16.4 16.6 16.10 16.11 16.13 17.4 17.5 17.6 17.7 17.9 18.6 18.8
            18.11 19.3 19.7 19.8 19.11 19.12 20.7
   4        3.8 3.10 4.1 4.8 5.1 5.10 7.2 7.4 7.6 7.11 7.15 8.1 8.2 8.6 8.9 8.10 8.12 8.13 9.4 9.7 9.9 9.10 10.2
            10.6 10.7 10.13 10.14 11.1 11.6 11.9 11.11 11.12 11.13 12.4 12.13 13.1 13.2 13.7 13.11 13.13 14.2
            14.7 14.11 14.13 15.3 15.4 15.7 16.2 16.3 16.9 16.12 17.4 17.7 17.12 17.13 18.3 18.4 18.8 18.14 19.1
            19.7 19.8 19.9 19.12 19.13 20.4 20.7 20.11
   5        3.1 3.4 3.7 3.9 3.11 3.12 4.2 4.6 4.8 4.10 4.11 5.7 7.2 7.7 7.12 7.13 8.2 8.6 8.7 8.9 8.10 8.11 8.13
            9.8 9.9 9.15 10.1 10.2 10.3 10.10 10.11 10.14 10.15 11.3 11.4 11.7 11.11 12.7 12.13 13.3 13.7 13.9
            13.10 13.12 14.1 14.2 14.9 15.1 15.3 15.4 15.6 16.6 17.1 17.9 17.11 17.12 17.13 18.1 18.3 18.5 19.4
            19.6 19.11 19.13 19.14 20.4 20.6 20.11
   6        3.2 3.7 3.9 4.1 4.2 4.3 4.6 4.7 4.8 4.11 5.3 5.9 6.15 7.8 7.10 8.4 8.6 8.12 8.14 9.2 9.4 9.7 9.8 9.9
            9.11 9.14 9.15 10.7 11.1 11.2 11.3 11.4 11.6 11.11 12.1 12.2 12.13 13.2 13.5 13.7 13.11 14.3 14.4
            14.6 15.10 15.11 16.2 16.13 17.2 17.3 17.6 17.8 17.12 17.13 18.1 18.2 18.5 18.6 18.9 18.11 18.14
            19.2 19.9 19.11 19.13 19.14 20.4 20.8
   7        3.1 3.2 3.13 4.1 4.5 4.7 4.12 5.6 7.7 7.8 7.12 7.14 8.11 9.2 9.6 9.8 9.9 9.11 9.15 10.4 10.13 10.14
            11.4 11.6 11.7 11.8 11.13 12.1 12.2 12.3 12.5 12.6 12.7 12.11 12.12 12.14 13.2 13.13 14.3 14.6 14.7
            15.1 15.2 15.4 15.8 15.9 15.11 16.4 16.7 16.9 16.11 16.13 17.4 17.6 17.8 17.12 18.1 18.3 18.4 18.7
            18.12 18.13 19.8 19.9 19.12 19.13 20.4 20.11
   8        3.3 3.7 3.8 3.9 4.8 4.9 4.10 4.11 5.5 7.6 7.8 7.15 8.2 8.3 8.4 8.7 8.12 8.13 9.3 9.7 9.9 9.12 9.14
            10.10 10.11 11.1 11.8 11.10 11.12 11.14 12.2 12.3 12.12 12.13 13.2 13.6 13.9 13.11 14.4 14.8 14.11
            14.13 15.1 15.3 15.4 15.6 15.8 15.9 16.2 16.4 16.9 16.11 16.13 17.1 17.4 17.5 17.9 17.12 17.13 18.1
            18.4 18.6 18.8 18.13 19.4 19.5 19.7 20.6
   9        0.15 3.6 3.9 3.11 4.1 5.10 7.8 7.9 8.1 8.2 8.9 8.10 8.11 8.12 9.3 9.7 9.8 9.10 9.13 9.14 9.15 10.1
            10.2 10.6 10.8 10.9 10.10 10.12 11.3 11.6 11.9 11.15 12.3 12.8 12.12 12.13 13.1 13.2 13.4 13.6 13.8
            13.11 14.1 14.2 14.4 14.6 14.7 14.12 15.2 15.8 15.9 16.3 16.4 16.6 16.9 16.11 17.5 17.7 17.12 18.5
            18.8 18.12 19.4 19.9 19.12 19.13 20.4 20.9
   10       2.10 3.3 3.4 3.5 3.10 4.5 4.8 4.9 4.11 7.1 7.2 8.4 8.6 8.7 8.10 8.11 8.12 8.15 9.1 9.6 9.7 9.13 9.14
            10.1 10.9 10.13 11.2 11.4 11.6 12.5 12.7 12.14 13.4 13.6 13.8 13.9 13.11 14.1 14.3 14.12 14.13 15.3
            15.10 15.11 15.13 15.14 16.2 16.3 16.4 16.6 16.8 16.12 17.4 17.13 17.14 18.4 18.5 18.11 18.13 18.14
            19.4 19.6 19.7 19.8 19.12 20.3 20.6 20.13
   11       1.14 2.0 3.2 3.6 3.11 4.2 4.6 4.7 4.12 5.13 7.2 7.7 7.10 7.14 7.15 8.2 8.4 8.7 8.8 8.9 9.2 9.9 9.10
            9.14 10.6 10.11 10.14 11.2 11.6 11.8 11.10 11.11 11.12 11.14 12.3 12.6 12.7 12.9 13.3 13.8 13.9
            13.11 13.12 14.2 14.4 15.1 15.2 15.3 15.9 15.13 16.3 16.5 16.13 17.1 17.2 17.8 17.9 18.4 18.6 18.8
            18.9 18.13 19.4 19.7 19.13 20.3 20.4 20.8
   12       3.8 3.9 4.3 4.5 4.6 4.8 4.9 5.2 7.2 7.3 7.12 7.14 8.3 8.4 8.8 8.9 8.10 8.14 9.2 9.4 9.6 9.9 9.12
            9.15 10.2 10.6 10.12 11.7 11.12 11.13 11.14 12.6 12.10 12.12 12.13 13.2 13.4 13.10 13.11 13.12 14.4
            14.6 14.9 14.11 15.3 15.11 15.14 16.3 16.7 16.13 17.3 17.4 17.6 17.7 17.9 17.11 17.13 18.4 18.8 18.9
            18.13 18.14 19.1 19.6 19.8 20.4 20.6 20.8
   13       3.7 3.12 4.6 4.7 4.10 5.10 5.12 6.15 7.3 7.13 7.15 8.1 8.2 8.4 8.7 8.10 8.11 9.6 9.7 9.8 10.2 10.4
            10.11 10.12 11.6 11.11 12.1 12.3 12.7 12.8 12.9 13.1 13.2 13.4 13.5 13.6 13.12 13.14 14.3 14.4 14.10
            15.8 15.10 15.11 16.2 16.8 16.11 16.12 16.13 17.1 17.2 17.3 17.4 17.8 18.2 18.4 18.7 18.8 18.11
            18.13 19.5 19.6 19.9 19.11 19.12 19.13 20.9 20.12
   14       3.5 3.6 3.9 3.10 3.13 4.6 4.7 4.8 4.10 4.12 7.3 7.4 7.6 7.10 8.3 8.4 8.10 8.13 8.15 9.2 9.3 9.6 9.8
            9.11 9.15 10.2 10.8 11.6 11.7 11.8 11.10 11.11 11.13 12.2 12.7 13.1 13.2 13.3 13.5 13.10 13.11 14.4
            14.6 14.11 15.2 15.9 16.6 16.8 16.11 17.1 17.2 17.4 17.7 17.11 17.12 17.13 18.4 18.9 19.2 19.7 19.8
            19.9 19.11 19.12 19.13 20.7 20.8 20.13
   15       2.8 3.6 3.10 4.1 4.3 4.6 4.12 4.14 5.15 7.7 7.10 7.12 7.14 8.2 8.3 8.4 8.6 8.13 8.14 9.4 9.6 9.11
            9.12 10.2 10.4 10.7 10.8 10.9 10.12 10.13 11.2 11.7 11.12 12.5 12.7 13.4 13.6 13.7 13.11 13.12 13.13
            14.2 14.5 14.6 14.9 14.13 15.2 15.8 16.4 16.6 16.7 16.8 16.11 16.12 17.1 17.2 17.3 17.6 17.9 18.6
            18.13 18.14 19.1 19.2 19.4 19.6 19.9 20.13
   16       2.13 3.3 3.6 3.7 3.11 4.2 4.3 4.6 4.11 4.14 5.10 5.14 7.3 7.8 7.11 7.13 8.2 8.4 8.6 8.10 8.11 8.13
            8.14 8.15 9.2 9.11 10.6 10.7 10.13 10.14 11.2 11.4 11.7 11.8 11.11 12.2 12.5 12.6 12.9 12.11 13.2
            13.12 14.6 14.8 14.12 14.13 15.3 15.5 15.11 15.12 15.13 16.6 16.9 16.12 17.4 17.6 17.9 17.11 17.13
            17.14 18.2 18.7 18.12 19.3 19.11 19.12 20.12 20.13
   17       2.4 3.2 3.6 4.8 4.9 4.11 4.12 7.4 7.7 7.8 7.10 7.13 7.15 8.1 8.5 8.6 8.7 8.9 8.10 8.11 8.12 8.15 9.2
            9.4 9.6 9.14 10.2 10.10 10.13 11.6 11.7 11.8 11.11 11.13 12.8 12.11 13.3 13.4 13.6 13.7 13.9 13.13
            14.6 14.7 14.11 15.1 15.3 15.10 15.11 15.13 16.6 16.8 16.11 16.12 17.3 17.4 17.5 17.7 17.13 18.1
            18.3 18.4 18.11 18.13 19.6 19.8 19.11 20.7
   18       1.10 2.3 2.4 3.5 3.6 3.9 3.10 3.11 4.4 4.6 4.7 4.10 4.11 4.12 5.9 5.12 7.2 7.15 8.1 8.3 8.6 8.10
            8.14 8.15 9.2 9.11 10.1 10.4 10.7 10.12 10.13 10.15 11.3 11.8 11.12 11.15 12.9 12.11 12.13 13.2
            13.11 13.12 14.2 14.4 14.7 15.2 15.11 15.13 16.2 16.4 16.7 16.11 16.12 16.13 17.4 17.8 17.9 17.11
            17.13 18.4 18.6 18.11 18.13 19.11 20.4 20.8 20.12 20.13
