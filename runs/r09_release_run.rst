R09: release run at commit d62d43d
==================================

The release run was ``make signoff THREADS=8`` on a fresh clone of commit d62d43d, with ``build/`` linked to an empty
folder and an empty home folder. It rebuilt the block from the RTL through synthesis, placement, clock trees, routing,
fill and the ECO to the streamed GDS, built the hand-off views, ran the whole sign-off with ``--record`` and then the
project's own scripts. It took 50 minutes 44 seconds and ended with SIGNOFF PASS, and every own script passed.
signoff/pending was empty. runs/signoff.csv is the file that this run wrote.

Verdict lines of the sign-off, but for the lock line, which is taken up below:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  macros       7 of 7 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  electrical   19 of 19 items passed, 491 s
   PASS  slack        72 of 72 items passed, 494 s
   PASS  corners      14 of 14 items passed, 494 s
   PASS  crossings    14 of 14 items passed, 582 s
   PASS  coverage     3 of 3 items passed, 616 s
   PASS  constrained  26 of 26 items passed, 1112 s
   PASS  exceptions   3 of 3 items passed, 1112 s
   PASS  clocks       24 of 24 items passed, 1112 s
   PASS  sdc          32 of 32 items passed, 1112 s
   PASS  bench        18 of 18 items passed, 1180 s
   PASS  power        5 of 5 items passed, 1264 s
   PASS  rtl          7 of 7 items passed, 1367 s
   PASS  routing      5 of 5 items passed, 1405 s
   PASS  gatesim      24 of 24 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 1559 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1770 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no copy of the locked limits beside it, so its lock check was not applicable and compared nothing. In the working tree,
on the same layout (identical ECO DEF) at commit 87f3c77, which changes documents only, the release bars were run as
well, with ``signoff run signoff/pcc.toml --release -j 8``. That run compared the lock (2 of 2 items) and the figures
of runs/signoff.csv written by the release run (24 of 24 items) and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing
------

Worst slack of the sign-off by mode and corner, with extracted parasitics, 5% OCV and the stated uncertainties:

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
     - +52.9 ps
     - +276.3 ps
     - +360.3 ps
     - +29.7 ps
     - +19.8 ps
     - +11.6 ps
   * - listen
     - +107.5 ps
     - +401.8 ps
     - +558.8 ps
     - +29.7 ps
     - +19.8 ps
     - +11.6 ps
   * - shift
     - +682.9 ps
     - +764.4 ps
     - +806.8 ps
     - +29.7 ps
     - +19.8 ps
     - +11.6 ps

The worst paths were read in each mode. In func at SS the worst setup path runs in lane 0's statistic unit, from
``magnitude[16]`` to ``partial_low[20]`` (+52.9 ps), and the next is a correlator cell's accumulate loop, from
``chip[0]`` to ``sums[41]`` of cell 27 in lane 0 (+57.7 ps). In listen at SS it is the sample bus input
``adc_data[19]`` into the ingress register (+107.5 ps), and in shift the clk_pll loop of the clock selector's
``pll_enable`` register (+682.9 ps). The worst hold paths at FF are scan-input hops between correlator cells, such as
``chip[1]`` of cell 16 to ``sums[16]`` of cell 23 in lane 1 (+11.6 ps). The same hold figure appears in every mode,
because those hops are timed on clk_core in each.

Other sign-off figures: clock slew 35 ps at TT, clock skew 21 ps and latency 276 ps over all clocks, static IR drop 2.18% on VDD and 2.13% on VSS with
the 40 feed points a net, 71.9 mW on the full-rate workload, 455,729 um of wire, and coverage of 100% of lines and
99.7% of branches. The mutation check caught 29 of 30 mutants over all modules and 15 of 20 in control logic.

DRC draws
---------

The deck draws 68 of the die's 336 windows in each run. The default draw ran in the release run. Seeds 1 to 6 ran
with ``signoff run signoff/pcc.toml --only drc --seed N --out build/signoff/drc_seed_N`` on the working tree's build
of the same commit, whose ECO DEF is identical to the release run's (same MD5) and whose GDS has the same geometry
(a KLayout layout comparison found no difference). No draw found a marker
of a rule that stock blocks don't break. The markers of the rules that stock blocks break too, which the deck does not
judge:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers of stock rules, by rule
   * - default
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,698; V5.M6.AUX.2 6,679; M1.S.2 5,166; LIG.S.4-5 5,024; V2.M3.AUX.2 4,349; M4.S.5 1,467;
       M5.S.5 234; M4.S.3 47; M4.S.4 16; V1.S.4 4; LIG.LISD.S.7 4; V0.S.1 3; LIG.SDT.S.8 2
   * - seed 1
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,542; V5.M6.AUX.2 6,749; M1.S.2 5,173; LIG.S.4-5 5,063; V2.M3.AUX.2 4,199; M4.S.5 1,441;
       M5.S.5 306; M4.S.3 29; LIG.LISD.S.7 16; V0.S.1 7; M4.S.4 5
   * - seed 2
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,304; V5.M6.AUX.2 6,725; M1.S.2 5,073; LIG.S.4-5 4,934; V2.M3.AUX.2 4,048; M4.S.5 1,229;
       M5.S.5 282; M4.S.3 30; LIG.LISD.S.7 16; M4.S.4 13; GATE.S.1 11; V0.S.1 7
   * - seed 3
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,848; V5.M6.AUX.2 6,377; M1.S.2 5,085; LIG.S.4-5 5,007; V2.M3.AUX.2 4,420; M4.S.5 1,383;
       M5.S.5 250; M4.S.3 25; V1.S.4 24; LIG.LISD.S.7 24; V0.S.1 15; LIG.SDT.S.8 9; M4.S.4 7
   * - seed 4
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,312; V5.M6.AUX.2 6,626; M1.S.2 4,973; LIG.S.4-5 4,839; V2.M3.AUX.2 4,084; M4.S.5 1,508;
       M5.S.5 261; M4.S.3 18; LIG.LISD.S.7 12; GATE.S.1 11; V0.S.1 5; V1.S.4 4; M4.S.4 4; LIG.SDT.S.8 2
   * - seed 5
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,276; V5.M6.AUX.2 5,918; M1.S.2 4,367; LIG.S.4-5 4,265; V2.M3.AUX.2 4,082; M4.S.5 1,191;
       M5.S.5 192; LIG.LISD.S.7 60; M4.S.3 43; V0.S.1 23; GATE.S.1 22; V1.S.4 18; M4.S.4 13; LIG.SDT.S.8 8
   * - seed 6
     - 68 of 336
     - pass
     - V4.M5.AUX.2 8,278; V5.M6.AUX.2 6,454; M1.S.2 4,056; V2.M3.AUX.2 4,027; LIG.S.4-5 3,940; M4.S.5 1,284;
       M5.S.5 274; LIG.LISD.S.7 44; M4.S.3 25; V0.S.1 13; GATE.S.1 11; V1.S.4 4; M4.S.4 3; LIG.SDT.S.8 2

The deck reports the windows that it drew only by their count, so the overlap between the seven draws was not
worked out. Together they made 476 window draws over the die's 336 windows.

Own scripts
-----------

.. code-block:: text

   func SS: 14329 sinks (6 srams), insertion 309.1 ps, skew 22.3 ps
   listen SS: 14329 sinks (6 srams), insertion 286.1 ps, skew 22.3 ps
   2_scan.def: core 29683.1 um2, utilization 47.14%, 51180 logic cells, SLVT 2858 (5.6%), LVT 6556, RVT 41766
   eco.def: core 29683.1 um2, utilization 48.96%, 56340 logic cells, SLVT 5092 (9.0%), LVT 8452, RVT 42796
   func SS: selector high 472.4 ps low 470.6 ps; sinks high 477.7 ps low 462.2 ps
   func TT: selector high 471.9 ps low 471.1 ps; sinks high 476.7 ps low 464.0 ps
   func FF: selector high 472.6 ps low 470.4 ps; sinks high 476.7 ps low 463.5 ps
   listen SS: selector high 1016.6 ps low 986.4 ps; sinks high 1022.0 ps low 977.9 ps
   check_floorplan: 0 failures
   xcheck: PASS, 285 samples of reg_ack, wake, reg_rdata and scan_out, none unknown
   mode-switch: clk_core shortest high 471.5 ps, shortest low 471.5 ps, longest low 6505.5 ps, 68765 edges
   mode-switch: PASS
   flush: PASS

The insertion and skew were measured in func and listen at SS, TT and FF; the largest insertion is the one at SS
shown above. The phase figures at the sinks are information. The SRAM clock pins' figures at SS and FF are estimates,
because the SRAM has a typical timing view only. ``make views`` read back every view: the LEF obstructs M1 to M7 over
the die, the netlist has 56,346 cells, and each timing model and each mode's standalone constraints were read by the
timer on the netlist at SS, TT and FF.

IR feed
-------

Before this run the IR feed was changed (review L1). The earlier sources stood at every crossing of the M7 and M6
straps, so the analysis hid the M7 and M5 straps' resistance. On the same layout (ECO DEF identical), ``--only ir``
gave:

.. list-table::
   :header-rows: 1

   * - Feed
     - Points a net
     - VDD
     - VSS
   * - every M7 and M6 crossing
     - 140
     - 1.11%
     - 1.06%
   * - M8 straps every 40 um on the M7 straps
     - 20
     - 3.49% (fail)
     - 3.43% (fail)
   * - M8 straps every 20 um on the M7 straps
     - 40
     - 2.18%
     - 2.13%

The last is the feed of signoff/pcc.toml and of the integration notes. A first clean run at commit 03744d7, with the
140-point feed, was stopped in its sign-off when the feed changed, and its results were not used.

Reproducibility
---------------

The release run's ECO DEF is identical (MD5 083c5703...) to the one built in the working tree from the same inputs,
and an ECO stage run there once more at 4 threads instead of 8 gave the same DEF, so ``make eco`` from a clean
checkout gives the layout that was signed off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a2da5d1 (R06)
     - d62d43d (release run)
   * - Verdict
     - FAIL (drc)
     - PASS
   * - Markers outside the stock rules
     - 1 (V0.M1.AUX.3), default draw
     - 0, default draw and six seeds
   * - Setup, func at SS
     - +35.1 ps
     - +52.9 ps
   * - Hold at FF
     - +9.7 ps
     - +11.6 ps
   * - clk_core insertion, clk_pll and clk_adc at SS
     - 270.5, 288.6 ps
     - 309.1, 286.1 ps
   * - Selector low phase at full rate, worst corner
     - 442.0 ps (SS)
     - 470.4 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.20%, 1.12% (fed at the M6 straps)
     - 2.18%, 2.13% (M8 grid every 20 um)
   * - Placed logic cells, utilization at the end
     - 55,813, 48.8%
     - 56,340, 48.96%
   * - Wire length
     - 461,274 um
     - 455,729 um
