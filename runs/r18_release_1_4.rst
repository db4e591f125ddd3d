R18: functional ECO of release 1.4 and its release run at 4494f68
=================================================================

Release 1.4 builds the balance test of R17 into release 1.3's signed-off layout as a functional ECO (specification,
CFAR and Functional ECO of release 1.4). The release run was ``make signoff THREADS=8`` on a fresh clone of commit
4494f68, with ``build/`` linked to an empty folder and an empty home folder, beside the locked limits. It rebuilt
releases 1.1, 1.2 and 1.3 from the checkout, checked that release 1.3's ECO DEF has the MD5 of release 1.3's release
run (23759b777f1934ce55f3ba6da2567f2c), applied the patches of eco/ to a copy with release 1.4's cases, synthesized
the patched RTL, ran flow/pcc/eco_1_4_cone.tcl and flow/pcc/eco_1_4.tcl, built the views from the new layout, and ran
release 1.4's whole sign-off with ``--record``, its listen-mode power check, the IR runs of every feed position and
every own script on the new layout. It took 2 hours 58 minutes on 8 threads, with the
release bars and DRC draws of other seeds sharing the machine, and ``make`` ended with status 0 (``make status 0`` in
its log). runs/signoff.csv is the file that this run wrote.

The patches
-----------

eco/rtl_1_4.patch adds the balance bit to the statistic unit (two flops a lane) and the CFAR (two flops a lane and
``open_balanced``) and ANDs it into the pass test. Its reason is the model rows of R17 and the bench case
full_midpair_code02, which decides code 5 where code 2 was sent. eco/bench_1_4.patch reads the cases from the copy,
raises the bench's bound to 12 cases a run and fails on a named case that is not loaded (seen failing on 13 names and
on an unknown name), adds the new cases to the two case runs, and adds a gap-run case whose preamble ends a quarter
into fold B, which the balance test must reject. That last case was added because a fault that kept only one half of
the balance test (``m_B <= 2 m_A``) passed every other run: no case had the larger magnitude in fold A.

.. list-table:: Bench cases whose first sweep the balance test changes (expected results from the model)
   :header-rows: 1

   * - Case
     - Release 1.3's rule
     - Release 1.4's rule
     - Q top, next
   * - full_arrive_frame1
     - code 12, phase 40, offset 2 (right by chance: fold A holds noise)
     - no decision
     - 653, 429
   * - full_arrive_late
     - code 12, phase 40, offset 2 (right by chance)
     - no decision
     - 477, 247
   * - full_midpair_code02
     - code 5 (wrong code)
     - no decision
     - 662, 415
   * - full_wrong_code (new)
     - code 19 for code 11 sent
     - no decision
     - 419, 244
   * - full_wrong_offset (new)
     - code 14 at offset 3 for offset 2
     - no decision
     - 429, 235
   * - full_wrong_prf (new)
     - code 3 for code 22 sent
     - no decision
     - 567, 376
   * - listen_wrong_offset (new)
     - code 1 at phase 30 for phase 6
     - no decision
     - 490, 300
   * - listen_wrong_code (new)
     - code 10 for code 16 sent
     - no decision
     - 413, 269
   * - full_weak_code11 (new, stationary)
     - code 11, phase 63, offset 5
     - the same
     - 2142, 221

full_weak_code11 stands first in the arrival run, so the bench's exact THRESHOLD and PEAK_FLOOR checks run on it
(``full_weak_code11_threshold_at_q_no_decision`` and the others pass in the log). The bench's README (tb/README.rst,
locked at release 1.1) still names full_midpair_code02 as the case of those checks.

The patched bench on release 1.3's RTL (release 1.2's patches and eco/bench_1_4.patch) passes 9 of 12 runs and fails
these checks, each with the decision that the model gives for release 1.3's rule:

.. code-block:: text

   CHECK full_wrong_prf_no_decision FAIL  STATUS 0x11, code 3 prf 0 phase 28 offset 19 hyp 992, wake 1
   CHECK listen_wrong_code_no_decision FAIL  STATUS 0x01, code 10 prf 1 phase 81 offset 2 hyp 508, wake 1
   CHECK listen_wrong_offset_no_decision FAIL  STATUS 0x01, code 1 prf 0 phase 30 offset 12 hyp 496, wake 1
   CHECK full_midpair_code02_no_decision FAIL  STATUS 0x11, code 5 prf 0 phase 13 offset 30 hyp 992, wake 1
   CHECK full_arrive_frame1_no_decision FAIL  STATUS 0x11, code 12 prf 1 phase 40 offset 2 hyp 1016, wake 1
   CHECK full_arrive_late_no_decision FAIL  STATUS 0x11, code 12 prf 1 phase 40 offset 2 hyp 1016, wake 1
   CHECK full_wrong_code_no_decision FAIL  STATUS 0x11, code 19 prf 1 phase 7 offset 2 hyp 1016, wake 1
   CHECK full_wrong_offset_no_decision FAIL  STATUS 0x11, code 14 prf 1 phase 3 offset 3 hyp 1016, wake 1
   CHECK gap_preamble_ends_no_decision FAIL  STATUS 0x11, code 9 prf 1 phase 100 offset 3 hyp 1016, wake 1

On the patched RTL the function checks of signoff/pcc_1_4.toml (``--only lock,design,bench,coverage,mutants``)
passed: bench 18 of 18 items, 100% of lines and 99.7% of branches, and 29 of 30 mutants over all modules (survivor 6)
and 14 of 20 in control logic (survivors 94, 97, 98, 101, 102 and 107, release 1.2's survivors with their numbers
moved by one). The draw took one mutant in the new logic (``g_lane[0].balanced`` inverted), which the registers run
caught. Of ten faults made by hand in the new logic, the balance bit's reset value of 1 instead of 0 is caught by no
run: it matters only while a lane's peak is zero, where PEAK_FLOOR or a ratio of 0 already stops the code. The bench
took 25.9 s on a lightly loaded machine (22.8 s for release 1.3's bench) and 39 to 48 s while other work loaded it;
the latency run's worst figure over arrival became 53.7 symbol periods (52.7 before), against 54.2 specified.

The ECO
-------

The plan, made before the first trial from the patched netlist against the layout: the cones of the 13 new registers
and ``top_passed`` hold 554 gates. Realized by structure alone they would need 376 new gates, and ``open_balanced``'s
gate enable would match no base gate. Matched by signature (each net simulated from 1,024 random register states) they
need 194 new gates (132 in the three comparators), 187 base gates serve again, and all four gated flops find the base
gate whose enable they share, which clocks every register that shares it in the patched netlist (47 of 47 for the
hand-on gates, 40 of 40 for ``open_peak``'s). With 84 magnitude buffers and up to 13 hold buffers that is 304 cells
added at most, 5 removed (the old pass test, which ``top_passed`` alone read) and 573 nets routed again.

.. list-table:: Trials of make eco-1-4 (build/pcc_1_4, six threads)
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - 1
     - stopped in the hold round (legalizer over 100% utilization), new cells moved up to 90 um, scan hops up to
       152 um
     - fill came out one cell around each new cell and the second legalization left the first round's cells free;
       fill windows grew, every other cell locked in each legalization, each new flop after its nearest clk_core
       flop with flops of the layout moved between neighbouring chains to even the lengths
   * - 2
     - ran through, but setup -98.9 ps at lane 2's ``balanced_early``, the partial products at +6.8 ps (own timing,
       +22.7 ps before)
     - the lanes are placement regions that take only their group's cells, so new cells were pushed out of the lane
       bands; a new cell whose first place lies in a lane joins that lane's group
   * - 3
     - -93.9 ps at lane 2's comparator (six OA332 in RVT), partial products +16.7 ps
     - the comparator is slow in RVT and a magnitude buffer loaded the register; buffers tap the driver with the most
       slack, and new cells on paths under the layout's worst take their SLVT flavour
   * - 4
     - comparators met, partial products +18.9 ps through a buffer on a register that drives only an inverter
     - taps also allowed after inverters
   * - 5
     - worse (+5.0 ps): taps deep in the multiplier's inverter trees
     - taps only on the register's output and the repeaters and inverters that it drives
   * - 6
     - +7.4 ps: the magnitude register's clock leaf and output nets were ripped up and routed anew
     - nets that only gain pins keep their wire; only nets that lose a pin are routed anew
   * - 7
     - QN wires grew (lane 0's bit 1 from 1.1 to 8.9 um), +18.0 ps
     - magnitude buffers legalized first and alone
   * - 8
     - +17.5 ps; ``make eco-equiv-1-4`` EQUIVALENT; frozen 7 of 7 but 617 nets routed again against 573
     - each magnitude buffer goes into the run of fill nearest a pin of its net; new flops prefer chains with room
   * - 9, final
     - +20.7 ps own timing; sign-off +28.8 ps; 612 nets routed again
     - the one buffer pin on lane 0's magnitude[22], whose six loads have no repeater to tap

The plan had not counted the flops of the layout that change chains to keep every chain at 1,845 (three nets each);
with the 17 moves of the final trial the goal on nets routed again was set to 624 after trial 9, above the 573 of the
first plan, and 45 of the 612 nets are neighbours that the router moved. Both figures are in the table below.

The ECO stage of the release run printed (shortened):

.. code-block:: text

   eco: u_search.u_cfar.hand_balanced\[0\]$_DFFE_PP_ clocked by _015171_, from clockgate$_11 3.5 um away
   eco: u_search.u_cfar.open_balanced$_DFFE_PP_ clocked by _015170_, from clockgate$_10 21.4 um away
   eco: 84 magnitude buffers in fill beside the net they tap, the farthest eco_1_4_buffer_58 2.6 um from a pin of it
   eco: 12663 fill cells taken out, 12725 put back
   eco: 207 cells legalized, 124 of them in lane regions, the farthest u_search.g_lane\[0\].u_stat.balanced_early$_DFF_P_ 13.8 um from its first place
   eco: hold round 1, 2381 register inputs on the new paths, 0 under 11.0 ps:
   eco: 291 cells added
   eco: 187 gates of the layout serve again
   eco: 5 gates removed: {_092592_ OA331x1_ASAP7_75t_L} {_092550_ OA22x2_ASAP7_75t_R} {_092576_ AO32x1_ASAP7_75t_R} {_092591_ INVx1_ASAP7_75t_R} {_092590_ AO331x1_ASAP7_75t_R}
   eco: 0 hold buffers:
   eco: 14 new cells in SLVT for setup
   eco: 583 nets routed again
   eco: 0 wiring faults
   eco: worst setup 22.7 ps before, 20.7 ps after; into the partial products 22.7 ps before, 20.7 ps after

.. list-table:: Frozen figures of the release run against release 1.3's ECO DEF
   :header-rows: 1

   * - Figure
     - First plan
     - Goal
     - Measured
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells added
     - 304
     - 304
     - 291
   * - cells removed
     - 5
     - 5
     - 5
   * - nets routed again
     - 573
     - 624
     - 612

Under except stand the 13 new clock sinks and the 5 removed gates, with the reason in signoff/pcc_1_4.toml. The 13
flops are scan flops: nine in chain 2, two in chain 3 and one each in chains 5 and 6, each after the nearest clk_core
flop and ahead of the domain change of chains 2 and 3. They are not spread over all eight chains; 17 flops of the layout
moved to a neighbouring chain instead, so that every chain holds 1,845 flops. The new scan hops are 0.3 to 4.8 um
long, and the shortest new shift path holds 12.0 ps at FF.

Sign-off
--------

The base layouts that the release run rebuilt had the release runs' MD5s (5ce7d019 for release 1.1, c4cea3a6 for 1.2,
23759b77 for 1.3), so the ECO stage went on, and it wrote a DEF (73d3798233c24bda6421e8e3e740fa07) byte for byte equal
to the working build's, on which the DRC draws of other seeds ran. Verdict lines of the whole sign-off
(signoff/pcc_1_4.toml, ``--record``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  design       14 of 14 items passed, 212 s
   PASS  frozen       7 of 7 items passed, 480 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  crossings    14 of 14 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  electrical   19 of 19 items passed, 872 s
   PASS  parasitics   3 of 3 items passed, 877 s
   PASS  corners      14 of 14 items passed, 883 s
   PASS  slack        72 of 72 items passed, 885 s
   PASS  macros       7 of 7 items passed, 1219 s
   PASS  routing      5 of 5 items passed, 1764 s
   PASS  bench        18 of 18 items passed, 1781 s
   PASS  exceptions   3 of 3 items passed, 1830 s
   PASS  constrained  26 of 26 items passed, 1830 s
   PASS  clocks       24 of 24 items passed, 1830 s
   PASS  sdc          32 of 32 items passed, 1830 s
   PASS  coverage     3 of 3 items passed, 2287 s
   PASS  rtl          7 of 7 items passed, 2382 s
   PASS  power        5 of 5 items passed, 2678 s
   PASS  drc          3 of 3 items passed, 3619 s
   PASS  ir           2 of 2 items passed, 3669 s
   PASS  mutants      2 of 2 items passed, 4372 s
   PASS  gatesim      24 of 24 items passed, 4403 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Notes that the sign-off printed under passing checks and that limit what those checks show:

.. code-block:: text

   rtl     note: not a full proof: 78 of 44860 compare points rest on 20000 random cycles
           (u_search.g_lane[0].u_stat.partial_high[10], ...)
   rtl     note: compared only with scan_en = 0
   equiv   note: compared only with scan_en = 0
   slack   note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   power   note: activity comes from a run without cell delays, so glitch power is left out
   drc     note: the deck ran on 68 of the die's 336 windows; --seed draws others
   drc     note: 31356 markers lie in 11 rules that stock blocks break too, and are not judged
   lvs     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was
           extracted

The rtl check compares the patched RTL with its synthesized netlist, and for the statistic unit's partial products (78
of 44,860 points) it rests on 20,000 random cycles, not a proof; release 1.3's run printed the same note with 78 of
44,821 points, which no record stated. ``make eco-equiv-1-4`` gives a complete proof of the routed netlist against the
same RTL (below). The goals and frozen items:

.. code-block:: text

   goals cells_moved 0 (at most 0)
   goals cells_resized 0 (at most 0)
   goals cells_added 291 (at most 304)
   goals cells_removed 5 (at most 5)
   goals nets_rerouted 612 (at most 624)
   frozen placement 0 changes, ports 0, pins 0, pin_order 0, outline 0, clock_tree 0; listed: 0 frozen.except names
   that match no change (placement: except allows 5 changes, clock_tree: 13)

.. list-table:: Release 1.3 and release 1.4 (release runs R16 and R18)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func, SS / TT / FF
     - +30.2 / +285.6 / +368.7 ps
     - +28.8 / +285.2 / +368.7 ps
   * - setup, listen, SS / TT / FF
     - +95.0 / +391.4 / +552.3 ps
     - +95.0 / +391.4 / +552.3 ps
   * - setup, shift, SS / TT / FF
     - +689.8 / +767.5 / +808.8 ps
     - +689.8 / +767.5 / +808.8 ps
   * - hold, every mode, SS / TT / FF
     - +29.3 / +19.6 / +12.1 ps
     - +27.3 / +19.0 / +11.7 ps
   * - standard-cell power, func (workload run, TT)
     - 22.5796 mW
     - 22.6203 mW (+0.18%)
   * - standard-cell power, listen (listen run, TT)
     - 10.7558 mW
     - 10.7751 mW (+0.18%)
   * - power with the SRAMs, func / listen
     - 58.65 / 37.69 mW
     - 58.69 / 37.71 mW
   * - static IR at p = 35 um, VDD / VSS
     - 2.07 / 1.98%
     - 2.07 / 1.98%
   * - placed cells, utilization at the end
     - 57,268, 49.4%
     - 57,554, 49.5%
   * - wire length
     - 501,124 um
     - 505,921 um
   * - bench worst latency over arrival (listen run)
     - 52.7 symbol periods
     - 53.7 symbol periods (54.2 specified)

The worst setup path is still the statistic unit's magnitude into its partial products, 1.4 ps tighter, against the
+25 ps floor. The worst hold at FF is now a new scan hop (``hand_quarter[5]`` to ``open_balanced``'s scan input),
+11.7 ps against the +10 ps floor. The listen-mode power check (signoff/pcc_listen_1_4.toml, ``--only power``) passed
its 5 items (37.71 mW).

Own scripts on the new layout
-----------------------------

.. code-block:: text

   p00: drop/VDD 2.0289 %, drop/VSS 1.7427 %      p30: drop/VDD 1.9271 %, drop/VSS 1.8936 %
   p10: drop/VDD 1.9007 %, drop/VSS 1.7147 %      p35: drop/VDD 2.0666 %, drop/VSS 1.9839 %
   p20: drop/VDD 1.8013 %, drop/VSS 1.7601 %      p39: drop/VDD 1.9973 %, drop/VSS 1.803 %
   20um: drop/VDD 1.151 %, drop/VSS 1.2719 %
   func SS: 14344 sinks (6 srams), insertion 327.4 ps (u_fold.u_ram_f16_2.u_sram/clk), skew 32.6 ps
   listen SS: 14344 sinks (6 srams), insertion 316.1 ps (u_fold.u_ram_f16_2.u_sram/clk), skew 32.6 ps
   eco.def: core 29683.1 um2, utilization 49.52%, 57554 logic cells, SLVT 5261 (9.1%), LVT 8798, RVT 43495
   func FF: selector high 472.6 ps low 470.4 ps; sinks high 476.5 ps low 462.1 ps
   listen SS: selector high 1017.9 ps low 985.1 ps; sinks high 1021.2 ps low 974.2 ps
   mode-switch: clk_core_phases        pass  68765 edges, 0 phases under 470 ps
   mode-switch: result                 pass  code 20 prf 1 phase 126 offset 7 hypotheses 1016
   mode-switch: PASS
   [eqcheck] Verdict: EQUIVALENT (exit 0)                      (make eco-equiv-1-4)
   xcheck: PASS, 285 samples of reg_ack, wake, reg_rdata and scan_out, none unknown
   pass: chains balanced (1845 1845 1845 1845 1845 1845 1845 1845)
   pass: 14760 of 14760 scan flops in chains
   check_floorplan: 0 failures
   flush: chain 7 length 1845 inversions 1845: 257 bits compared, 0 mismatches
   flush: PASS

The IR runs give release 1.3's drops to within 0.01 point at every position (p00 VDD 2.03% against 2.02%); the new
cells draw little. Insertion (327.4 and 316.1 ps) and skew (32.6 ps) are release 1.3's within 0.2 ps, with 13 more
sinks. The selector, its AND3, the tree's first buffer and the clk_pll trunk kept their cells and places, and the
narrowest selector phase is still 470.4 ps (func, FF). The SLVT share stays 9.1% with the 14 new SLVT cells.

Release bars
------------

The release bars (``signoff run signoff/pcc_1_4.toml --release -j 8 --out build/signoff/bars``) ran from 05:42 to
07:06 on a checkout of 4494f68 with the runs/signoff.csv of the release run and a copy of the release run's build
folder (ECO DEF MD5 73d37982, the release GDS), alone on 8 threads beside three DRC draws of 2 threads each. An earlier
start of the bars on the same copy was stopped unfinished. Verdict lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  slack        72 of 72 items passed, 926 s
   PASS  bench        18 of 18 items passed, 997 s
   PASS  coverage     3 of 3 items passed, 1750 s
   PASS  power        5 of 5 items passed, 2048 s
   PASS  rtl          7 of 7 items passed, 2232 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  ir           2 of 2 items passed, 3550 s
   PASS  gatesim      24 of 24 items passed, 4118 s
   PASS  mutants      2 of 2 items passed, 4290 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other 17 checks passed as in the release run. Every one of the 22 recorded figures, and the two sweep goals, came
out equal to the release run's (setup 0.028759 ns, hold 0.011689 ns, power 58.694 mW, 505,921 um of wire). The
mutation check gave the figures and survivors of the function checks above: 29 of 30 caught over all modules (survivor 6) and 14
of 20 in control logic (survivors 94, 97, 98, 101, 102 and 107, one more proved equivalent).

DRC draws
---------

The whole sign-off's default draw and seeds 1 to 22, each with its own output folder (``signoff run
signoff/pcc_1_4.toml --only drc --seed N -j 2 --out ...``), ran on layouts whose DEF has the release run's MD5: the
default draw in the release run, seeds 1 to 9 on the working build, and seeds 10 to 22 on the
release run's own build folder (its GDS), three or four side by side, about 50 minutes each for seeds 1 to 9 and 41
to 47 for seeds 10 to 22. The budget was 18 seeds, and seeds 19 to 22 ran on cores that the release bars had left
free. Every draw passed, with no marker outside the rules
that stock blocks break. ``$PYTHON_EXE flow/pcc/drc_windows.py --defs build/pcc_1_3/eco.def build/pcc_1_4/eco.def
DRAW_FOLDER...`` counts a window as changed where a cell was added, removed or moved (fill and taps included) or a
net's routing differs between the two DEFs: 1,156 cells and 634 nets, in 134 of the 336 windows.

.. list-table:: DRC draws of release 1.4, markers by rule (all in rules that stock blocks break)
   :header-rows: 1

   * - Draw
     - Windows
     - Changed windows taken
     - Markers by rule
   * - default (release run)
     - 68
     - 36
     - GATE.S.1 11, LIG.S.4-5 4772, M1.S.2 4852, M4.S.3 46, M4.S.4 13, M4.S.5 1661, M5.S.5 273, V0.S.1 88, V2.M3.AUX.2 4317, V4.M5.AUX.2 8634, V5.M6.AUX.2 6689
   * - seed 1
     - 68
     - 31
     - GATE.S.1 22, LIG.LISD.S.7 20, LIG.S.4-5 5163, M1.S.2 5224, M4.S.3 38, M4.S.4 10, M4.S.5 1547, M5.S.5 350, V0.S.1 107, V2.M3.AUX.2 4272, V4.M5.AUX.2 8584, V5.M6.AUX.2 7092
   * - seed 2
     - 68
     - 37
     - GATE.S.1 22, LIG.LISD.S.7 20, LIG.S.4-5 4853, LIG.SDT.S.8 2, M1.S.2 4910, M4.S.3 42, M4.S.4 14, M4.S.5 1671, M5.S.5 368, V0.S.1 130, V1.S.4 4, V2.M3.AUX.2 4110, V4.M5.AUX.2 8324, V5.M6.AUX.2 7312
   * - seed 3
     - 68
     - 43
     - GATE.S.1 22, LIG.LISD.S.7 4, LIG.S.4-5 5202, M1.S.2 5240, M4.S.3 32, M4.S.4 3, M4.S.5 1640, M5.S.5 263, V0.S.1 130, V1.S.4 1, V2.M3.AUX.2 4526, V4.M5.AUX.2 9060, V5.M6.AUX.2 6371
   * - seed 4
     - 68
     - 36
     - GATE.S.1 33, LIG.LISD.S.7 20, LIG.S.4-5 4942, LIG.SDT.S.8 8, M1.S.2 5015, M4.S.3 43, M4.S.4 6, M4.S.5 1648, M5.S.5 343, V0.S.1 124, V1.S.4 24, V2.M3.AUX.2 4068, V4.M5.AUX.2 8280, V5.M6.AUX.2 7010
   * - seed 5
     - 68
     - 36
     - LIG.LISD.S.7 60, LIG.S.4-5 4519, LIG.SDT.S.8 4, M1.S.2 4610, M4.S.3 20, M4.S.4 8, M4.S.5 1442, M5.S.5 291, V0.S.1 126, V1.S.4 8, V2.M3.AUX.2 4026, V4.M5.AUX.2 8156, V5.M6.AUX.2 6437
   * - seed 6
     - 68
     - 33
     - GATE.S.1 22, LIG.LISD.S.7 64, LIG.S.4-5 4209, LIG.SDT.S.8 5, M1.S.2 4263, M4.S.3 41, M4.S.4 10, M4.S.5 1646, M5.S.5 300, V0.S.1 131, V1.S.4 9, V2.M3.AUX.2 4062, V4.M5.AUX.2 8348, V5.M6.AUX.2 6581
   * - seed 7
     - 68
     - 38
     - LIG.LISD.S.7 20, LIG.S.4-5 5093, LIG.SDT.S.8 4, M1.S.2 5177, M4.S.3 39, M4.S.4 9, M4.S.5 1733, M5.S.5 275, V0.S.1 102, V1.S.4 9, V2.M3.AUX.2 4083, V4.M5.AUX.2 8270, V5.M6.AUX.2 6857
   * - seed 8
     - 68
     - 42
     - GATE.S.1 11, LIG.LISD.S.7 100, LIG.S.4-5 4865, LIG.SDT.S.8 10, M1.S.2 4955, M4.S.3 33, M4.S.4 6, M4.S.5 1556, M5.S.5 308, V0.S.1 140, V1.S.4 28, V2.M3.AUX.2 4159, V4.M5.AUX.2 8358, V5.M6.AUX.2 6529
   * - seed 9
     - 68
     - 42
     - LIG.LISD.S.7 64, LIG.S.4-5 5016, LIG.SDT.S.8 2, M1.S.2 5107, M4.S.3 40, M4.S.4 12, M4.S.5 1409, M5.S.5 266, V0.S.1 109, V1.S.4 4, V2.M3.AUX.2 4291, V4.M5.AUX.2 8622, V5.M6.AUX.2 6496
   * - seed 10
     - 68
     - 36
     - GATE.S.1 33, LIG.LISD.S.7 36, LIG.S.4-5 4604, LIG.SDT.S.8 2, M1.S.2 4672, M4.S.3 23, M4.S.4 9, M4.S.5 1598, M5.S.5 310, V0.S.1 114, V1.S.4 4, V2.M3.AUX.2 4258, V4.M5.AUX.2 8596, V5.M6.AUX.2 6551
   * - seed 11
     - 68
     - 38
     - GATE.S.1 11, LIG.LISD.S.7 44, LIG.S.4-5 4602, LIG.SDT.S.8 14, M1.S.2 4624, M4.S.3 24, M4.S.4 7, M4.S.5 1541, M5.S.5 270, V0.S.1 133, V1.S.4 37, V2.M3.AUX.2 3897, V4.M5.AUX.2 8006, V5.M6.AUX.2 6416
   * - seed 12
     - 68
     - 40
     - LIG.LISD.S.7 80, LIG.S.4-5 5094, LIG.SDT.S.8 2, M1.S.2 5159, M4.S.3 43, M4.S.4 11, M4.S.5 1542, M5.S.5 324, V0.S.1 109, V1.S.4 5, V2.M3.AUX.2 4186, V4.M5.AUX.2 8472, V5.M6.AUX.2 6406
   * - seed 13
     - 68
     - 37
     - GATE.S.1 22, LIG.LISD.S.7 52, LIG.S.4-5 4946, LIG.SDT.S.8 15, M1.S.2 4966, M4.S.3 38, M4.S.4 6, M4.S.5 1688, M5.S.5 318, V0.S.1 124, V1.S.4 37, V2.M3.AUX.2 4266, V4.M5.AUX.2 8692, V5.M6.AUX.2 6823
   * - seed 14
     - 68
     - 32
     - GATE.S.1 33, LIG.LISD.S.7 60, LIG.S.4-5 4829, LIG.SDT.S.8 4, M1.S.2 4887, M4.S.3 41, M4.S.4 13, M4.S.5 1717, M5.S.5 327, V0.S.1 139, V1.S.4 8, V2.M3.AUX.2 4147, V4.M5.AUX.2 8294, V5.M6.AUX.2 6729
   * - seed 15
     - 68
     - 40
     - GATE.S.1 33, LIG.LISD.S.7 16, LIG.S.4-5 4372, LIG.SDT.S.8 4, M1.S.2 4423, M4.S.3 34, M4.S.4 12, M4.S.5 1614, M5.S.5 364, V0.S.1 107, V1.S.4 9, V2.M3.AUX.2 4282, V4.M5.AUX.2 8772, V5.M6.AUX.2 6923
   * - seed 16
     - 68
     - 37
     - LIG.LISD.S.7 4, LIG.S.4-5 4691, LIG.SDT.S.8 2, M1.S.2 4799, M4.S.3 22, M4.S.4 8, M4.S.5 1558, M5.S.5 342, V0.S.1 119, V1.S.4 4, V2.M3.AUX.2 3966, V4.M5.AUX.2 8280, V5.M6.AUX.2 6970
   * - seed 17
     - 68
     - 41
     - GATE.S.1 11, LIG.LISD.S.7 84, LIG.S.4-5 5016, LIG.SDT.S.8 14, M1.S.2 5043, M4.S.3 39, M4.S.4 13, M4.S.5 1668, M5.S.5 306, V0.S.1 153, V1.S.4 36, V2.M3.AUX.2 4167, V4.M5.AUX.2 8542, V5.M6.AUX.2 6848
   * - seed 18
     - 68
     - 37
     - GATE.S.1 33, LIG.LISD.S.7 84, LIG.S.4-5 4687, LIG.SDT.S.8 14, M1.S.2 4704, M4.S.3 32, M4.S.4 9, M4.S.5 1685, M5.S.5 286, V0.S.1 154, V1.S.4 36, V2.M3.AUX.2 3904, V4.M5.AUX.2 8472, V5.M6.AUX.2 6574
   * - seed 19
     - 68
     - 40
     - GATE.S.1 22, LIG.S.4-5 4807, M1.S.2 4893, M4.S.3 18, M4.S.4 7, M4.S.5 1657, M5.S.5 341, V0.S.1 99, V2.M3.AUX.2 3990, V4.M5.AUX.2 8452, V5.M6.AUX.2 7080
   * - seed 20
     - 68
     - 36
     - GATE.S.1 33, LIG.LISD.S.7 72, LIG.S.4-5 4039, LIG.SDT.S.8 16, M1.S.2 4092, M4.S.3 27, M4.S.4 7, M4.S.5 1422, M5.S.5 244, V0.S.1 116, V1.S.4 40, V2.M3.AUX.2 3919, V4.M5.AUX.2 8054, V5.M6.AUX.2 5982
   * - seed 21
     - 68
     - 38
     - LIG.LISD.S.7 96, LIG.S.4-5 3725, LIG.SDT.S.8 4, M1.S.2 3759, M4.S.3 39, M4.S.4 12, M4.S.5 1538, M5.S.5 308, V0.S.1 151, V1.S.4 8, V2.M3.AUX.2 4109, V4.M5.AUX.2 8358, V5.M6.AUX.2 6762
   * - seed 22
     - 68
     - 43
     - LIG.LISD.S.7 20, LIG.S.4-5 4581, M1.S.2 4616, M4.S.3 37, M4.S.4 10, M4.S.5 1637, M5.S.5 292, V0.S.1 117, V2.M3.AUX.2 4143, V4.M5.AUX.2 8426, V5.M6.AUX.2 6722

The 23 draws took 124 of the 134 changed windows. These 10 were taken by none and are unchecked, with what changed in
each:

.. code-block:: text

   windows drawn by column: 0:3 1:2 2:7 3:13 4:14 5:13 6:2 7:14 8:15 9:14 10:15 11:14 12:14 13:14 14:13 15:14 16:15 17:14 18:13 19:13 20:11
   not drawn (5,11): 32 cells, 30 nets: _000595_ _000950_ _000953_ _000956_ _000959_ _000960_
   not drawn (6,8): 0 cells, 3 nets: _000481_ _000535_ _000536_
   not drawn (6,9): 0 cells, 6 nets: _000478_ eco_1_4_net_254 eco_1_4_net_271 eco_1_4_net_273 eco_1_4_net_8_QN net3205
   not drawn (6,10): 4 cells, 26 nets: _000639_ _014011_ _014087_ _014272_ _014273_ _014274_
   not drawn (6,11): 0 cells, 14 nets: _000595_ _000953_ _000956_ _000959_ _000967_ _000968_
   not drawn (6,12): 0 cells, 22 nets: _000950_ _000960_ _000971_ _000976_ _000977_ eco_1_4_buffer_net_1
   not drawn (6,13): 0 cells, 1 nets: eco_1_4_net_277
   not drawn (6,14): 0 cells, 1 nets: net2969
   not drawn (9,5): 0 cells, 5 nets: _000715_ _000716_ _010160_ _010162_ net65
   not drawn (11,5): 0 cells, 5 nets: _000716_ _000717_ _000718_ _000722_ _000723_

The draws are weighted by signal wires (review G4): in 23 draws they took column 6 twice and columns 0 to 2 twelve
times, against 13 to 15 for each column over the logic. Column 6 (x from 57.9 to 67.6 um) lies over the length-127
SRAM column. Six of the ten unchecked windows, (6,8), (6,9) and (6,11) to (6,14), lie wholly over f64_0 or f64_1,
which block M1 to M4, so they hold only changed nets on M5 to M7. (6,10) holds four new or moved cells in the channel
between f64_0 and f64_1. Window (5,11) holds 32 changed cells at the
east edge of the channel between the two SRAM columns, and (9,5) and (11,5), over the logic, only changed nets.

What was not run
----------------

The 10 changed windows that no DRC draw took. The window column counts the fill cells that the ECO
took out and put back as changes, so the changed windows are an upper bound.
