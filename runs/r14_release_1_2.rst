R14: functional ECO of release 1.2 and its release run at d3548b6
===========================================================================

Release 1.2 builds the two reset fixes of R13 into release 1.1's signed-off layout as a functional ECO. The release
run was ``make signoff THREADS=8`` on a fresh clone of commit d3548b6, with ``build/`` linked to an empty folder
and an empty home folder, beside the locked limits. It rebuilt release 1.1's database from the RTL, checked that its
ECO DEF has release 1.1's MD5, applied the patches of eco/ to a copy, synthesized the patched RTL, ran the ECO, built
the views, and ran the ECO configuration's whole sign-off with ``--record``, its listen-mode power check and every own
script on the patched layout. It took 78 minutes 14 seconds, with DRC draws of other seeds sharing the machine for the
first half, and ``make`` ended with status 0. runs/signoff.csv is the file that this run wrote.

The ECO
-------

The rebuilt base DEF had the MD5 of release 1.1's release run (5ce7d019), so the ECO stage went on. The ECO of the
release run wrote a DEF byte for byte equal to that of the working build (MD5 c4cea3a6), on which the extra DRC draws
below were made.

flow/pcc/eco_1_2_cone.tcl reads the patched netlist and takes the inputs of the four registers that the RTL patch
changes or adds back to registers, gates that keep their names and ports. flow/pcc/eco_1_2.tcl then works on release
1.1's ECO database:

.. code-block:: text

   eco: 159 fill cells taken out, 164 put back
   eco: hold round 1, 124 register inputs on the new paths, 0 under 11.0 ps:
   eco: 8 cells added: {u_fifo.u_rd_peer_hold.stage1_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R}
        {u_fifo.u_rd_peer_hold.stage2_q$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R} {eco_1_2_gate_2 NOR2x1_ASAP7_75t_R}
        {eco_1_2_gate_3 TIEHIx1_ASAP7_75t_R} {eco_1_2_gate_4 INVx1_ASAP7_75t_R} {eco_1_2_gate_5 INVx1_ASAP7_75t_R}
        {eco_1_2_gate_6 INVx1_ASAP7_75t_R} {eco_1_2_gate_7 AND2x2_ASAP7_75t_R}
   eco: 1 gates of the layout serve again: _092729_
   eco: 3 gates removed: {hold7807 BUFx2_ASAP7_75t_R} {_092547_ INVx1_ASAP7_75t_R} {hold6298 BUFx4_ASAP7_75t_R}
   eco: 0 hold buffers:
   eco: 13 nets routed again: _014476_ _014538_ _014586_ _056588_ clknet_leaf_78_u_clocks_u_core_or_clk_out
        eco_1_2_net_0_QN eco_1_2_net_1_QN eco_1_2_net_2 eco_1_2_net_3 eco_1_2_net_4 eco_1_2_net_5 eco_1_2_net_6
        eco_1_2_net_7
   eco: 0 wiring faults
   eco: u_fifo.u_rd_peer_hold.stage2_q$_DFF_PN0_/D hold 22.1 ps, setup 777.2 ps

The inverter of the held toggle that release 1.1 already had (``_092729_``) serves the patched stage 1 again. Stage 2
of the result synchronizer took its data from stage 1 through an inverter and two hold buffers, which nothing else
read, so they went, and a NOR2 of stage 1 and the core reset took their place; its path holds over 26 ps at FF
without them. The FIFO's loads of the core side's view of ``rst_adc_n`` (``_014538_``) moved to the new hold stage, whose two
flops take their clock from leaf 78, which clocks the synchronizer that they extend, and stand 8 um from it. No new
path needed a hold buffer: the shortest, at FF in every mode on the layout's own extraction, held 22.1 ps. Besides the
13 nets above, the nets of the three removed cells went, so 16 nets changed, all in 6 of the die's 336 DRC windows.

The frozen check compared the patched DEF with release 1.1's ECO DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass placement: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=8 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=16

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Planned at most
     - Measured
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells added
     - 12
     - 8
   * - cells removed
     - 6
     - 3
   * - nets routed again
     - 24
     - 16

Under except stand the three removed cells and the two new clock sinks, with the reason in signoff/pcc_1_2.toml.

The first build of the ECO, with only the register side's fix, gave 3 cells added, 3 removed and 9 nets routed again,
and the whole sign-off of that layout passed but for the frozen placement, which then had no except list. It was
superseded when the bench found the FIFO fault (R13).

Sign-off
--------

Verdict lines of the sign-off (signoff/pcc_1_2.toml, ``--record``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  macros       7 of 7 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 398 s
   PASS  crossings    14 of 14 items passed, 401 s
   PASS  slack        72 of 72 items passed, 402 s
   PASS  corners      14 of 14 items passed, 402 s
   PASS  bench        18 of 18 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  rtl          7 of 7 items passed, 786 s
   PASS  power        5 of 5 items passed, 1095 s
   PASS  routing      5 of 5 items passed, 1206 s
   PASS  constrained  26 of 26 items passed, 1697 s
   PASS  exceptions   3 of 3 items passed, 1697 s
   PASS  clocks       24 of 24 items passed, 1697 s
   PASS  sdc          32 of 32 items passed, 1697 s
   PASS  ir           2 of 2 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  gatesim      24 of 24 items passed, 2648 s
   PASS  mutants      2 of 2 items passed, 2703 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending is empty. The goals include the five on the frozen figures and the outline and sweep goals of the
locked limits.

On the same layout in the clone (commit d3548b6, with the runs/signoff.csv that the release run wrote), the release
bars ran with ``signoff run signoff/pcc_1_2.toml --release -j 8`` and an output folder of their own, beside the own
scripts of the release run, in 42 minutes 55 seconds. They compared the lock and the recorded figures and ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pcc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R12)
     - Release 1.2
   * - setup in func at SS, TT, FF
     - +30.2, +285.6, +368.7 ps
     - +30.2, +285.6, +368.7 ps
   * - setup in listen at SS, TT, FF
     - +95.0, +392.1, +552.4 ps
     - +95.1, +391.4, +552.4 ps
   * - setup in shift at SS, TT, FF
     - +689.8, +767.5, +808.8 ps
     - +689.8, +767.5, +808.8 ps
   * - hold at SS, TT, FF, every mode
     - +29.2, +19.5, +12.1 ps
     - +29.2, +19.5, +12.1 ps
   * - clk_core insertion from clk_pll, clk_adc (SS)
     - 327.0, 315.7 ps
     - 327.0, 315.7 ps
   * - clk_core skew (SS)
     - 32.6 ps, 14,329 sinks
     - 32.6 ps, 14,331 sinks
   * - selector low phase, func at SS, TT, FF
     - 470.6, 471.1, 470.4 ps
     - 470.6, 471.1, 470.4 ps
   * - standard cells, full rate (TT)
     - 22.57 mW
     - 22.58 mW (clock 5.11, sequential 10.37, combinational 7.09)
   * - standard cells, listen (TT)
     - 10.75 mW
     - 10.75 mW (clock 2.46, sequential 4.90, combinational 3.40)
   * - total with the SRAMs, full rate and listen
     - 58.65, 37.69 mW
     - 58.65, 37.69 mW
   * - static IR drop, VDD and VSS
     - 2.00%, 1.96%
     - 2.01%, 1.96%
   * - utilization at the end, placed logic cells
     - 49.4%, 57,263
     - 49.4%, 57,268
   * - SLVT share
     - 9.1%
     - 9.1%
   * - bench simulation, runs
     - 17.2 s, 12
     - 16.9 s, 12
   * - mutants caught, all and control
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - V0.S.1 markers a draw
     - 86 to 151
     - 86 to 154

The standard cells' power rose by 0.02% in both modes (22.5745 to 22.5779 mW at full rate, 10.7533 to 10.7549 mW in
listen mode), inside 1% of release 1.1's. Every timing
figure is release 1.1's or within 0.7 ps of it; the worst paths are not on the patched logic.

Own scripts
-----------

The listen-mode power check (``signoff run signoff/pcc_listen.toml --only power -j 8``) passed its 5 items (37.689 mW).
``make power-units`` split it as clock network 2.46, register clock pins 3.20, register data 1.69 and combinational
3.40 mW of the standard cells in listen mode, and 5.11, 6.80, 3.58 and 7.09 mW at full rate. ``make measures`` and
``make phase`` gave the figures of the table above. ``make mode-switch`` passed: three switches, 0 clk_core phases
under 470 ps in 68,765 edges, and the exact decision after the last. ``make eco-equiv`` proved the routed netlist
equal to the patched RTL (EQUIVALENT, exit 0). ``make eco-xcheck`` passed (285 samples, none unknown). ``make
check-floorplan`` on the patched DEF and its chain list gave 0 failures (eight chains of 1,843 or 1,844 flops, 14,747
of 14,747 scan flops in chains, no chain changing clock domain); the two new flops are reset-synchronizer flops with no
scan twin and stand outside the chains, as the other reset synchronizers do. ``make scan-flush`` on the routed netlist
passed all eight chains with 0 mismatches.

DRC draws
---------

The default draw ran in the release run; seeds 1 to 18 ran on the working build's layout, whose DEF equals the release
run's (MD5 c4cea3a6) and whose GDS differs from it only in the date that the stream writes, each with
``signoff run signoff/pcc_1_2.toml --only drc --seed N -j 2`` and an output folder of its own. Every draw passed with
no marker outside the rules that stock blocks break. The windows that each draw took were found from the extent of the
via shapes in its window files on the die's grid of 21 x 16 windows. The ECO changed cells or wires in six windows,
(3, 11), (3, 12), (4, 11), (4, 12), (7, 14) and (7, 15) by column and row from the southwest, found by comparing the
nets and cells of the two DEF files. Each was drawn at least twice, so no extra draw was needed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Other markers
     - Stock markers
     - M1.S.2
     - LIG.S.4-5
     - V2.M3.AUX.2
     - V4.M5.AUX.2
     - V5.M6.AUX.2
     - M4.S.5
     - M5.S.5
     - V0.S.1
     - Rest
     - ECO windows drawn
   * - default (release run)
     - PASS
     - 0
     - 31,083
     - 4,792
     - 4,712
     - 4,315
     - 8,630
     - 6,596
     - 1,609
     - 271
     - 86
     - 72
     - (4, 11)
   * - seed 1
     - PASS
     - 0
     - 32,036
     - 5,111
     - 5,047
     - 4,272
     - 8,584
     - 6,972
     - 1,513
     - 344
     - 105
     - 88
     - none
   * - seed 2
     - PASS
     - 0
     - 31,483
     - 4,786
     - 4,733
     - 4,109
     - 8,322
     - 7,276
     - 1,666
     - 352
     - 131
     - 108
     - (3, 11)
   * - seed 3
     - PASS
     - 0
     - 32,231
     - 5,145
     - 5,112
     - 4,526
     - 9,060
     - 6,298
     - 1,638
     - 261
     - 131
     - 60
     - (4, 11), (7, 14)
   * - seed 4
     - PASS
     - 0
     - 31,348
     - 5,011
     - 4,937
     - 4,068
     - 8,280
     - 6,883
     - 1,584
     - 327
     - 124
     - 134
     - (7, 15)
   * - seed 5
     - PASS
     - 0
     - 29,599
     - 4,603
     - 4,513
     - 4,026
     - 8,156
     - 6,372
     - 1,420
     - 283
     - 126
     - 100
     - (3, 11), (3, 12), (4, 11)
   * - seed 6
     - PASS
     - 0
     - 29,605
     - 4,260
     - 4,206
     - 4,062
     - 8,348
     - 6,523
     - 1,626
     - 298
     - 131
     - 151
     - (4, 11)
   * - seed 7
     - PASS
     - 0
     - 31,448
     - 5,175
     - 5,091
     - 4,083
     - 8,270
     - 6,718
     - 1,669
     - 259
     - 102
     - 81
     - (4, 12), (7, 14)
   * - seed 8
     - PASS
     - 0
     - 30,849
     - 4,947
     - 4,858
     - 4,159
     - 8,358
     - 6,403
     - 1,502
     - 294
     - 140
     - 188
     - (4, 11), (7, 15)
   * - seed 9
     - PASS
     - 0
     - 31,535
     - 5,190
     - 5,096
     - 4,327
     - 8,694
     - 6,356
     - 1,377
     - 260
     - 113
     - 122
     - (3, 11)
   * - seed 10
     - PASS
     - 0
     - 30,303
     - 4,577
     - 4,504
     - 4,258
     - 8,596
     - 6,346
     - 1,510
     - 296
     - 111
     - 105
     - (4, 11)
   * - seed 11
     - PASS
     - 0
     - 29,373
     - 4,512
     - 4,495
     - 3,933
     - 8,078
     - 6,311
     - 1,525
     - 248
     - 134
     - 137
     - (3, 11), (4, 12), (7, 14), (7, 15)
   * - seed 12
     - PASS
     - 0
     - 31,221
     - 5,155
     - 5,090
     - 4,186
     - 8,472
     - 6,264
     - 1,492
     - 312
     - 109
     - 141
     - (7, 14)
   * - seed 13
     - PASS
     - 0
     - 32,038
     - 5,027
     - 4,997
     - 4,304
     - 8,768
     - 6,734
     - 1,606
     - 308
     - 121
     - 173
     - (3, 12), (7, 15)
   * - seed 14
     - PASS
     - 0
     - 31,064
     - 4,883
     - 4,826
     - 4,147
     - 8,294
     - 6,634
     - 1,663
     - 319
     - 139
     - 159
     - (4, 12)
   * - seed 15
     - PASS
     - 0
     - 30,766
     - 4,423
     - 4,372
     - 4,282
     - 8,772
     - 6,778
     - 1,570
     - 354
     - 107
     - 108
     - (4, 12), (7, 14)
   * - seed 16
     - PASS
     - 0
     - 30,633
     - 4,797
     - 4,688
     - 3,966
     - 8,280
     - 6,893
     - 1,520
     - 330
     - 119
     - 40
     - (3, 11), (4, 11)
   * - seed 17
     - PASS
     - 0
     - 31,750
     - 5,097
     - 5,056
     - 4,131
     - 8,470
     - 6,747
     - 1,600
     - 304
     - 150
     - 195
     - (4, 11), (4, 12), (7, 15)
   * - seed 18
     - PASS
     - 0
     - 30,464
     - 4,657
     - 4,642
     - 3,904
     - 8,472
     - 6,506
     - 1,643
     - 280
     - 154
     - 206
     - (3, 11), (4, 11), (4, 12), (7, 15)

The other stock markers are GATE.S.1, LIG.LISD.S.7, LIG.SDT.S.8, M4.S.3, M4.S.4 and V1.S.4. The 19 draws took 240
distinct windows of 336, 232 of the 258 that hold logic cells; the 26 that no draw took hold 837 of the 57,268 logic
cells (1.5%). The draws are not independent or uniform, since they favour windows with more wire.

V0.S.1
------

V0.S.1 gave 5 to 23 markers a draw at release 1.0 and 86 to 151 at release 1.1. Every marker of 25 draws (6 of release
1.0, 19 of release 1.1, 2,385 markers) was traced to its cell. Each lies inside one stock cell, none between two
cells, and none on a supply net. The rule (ASAP7 design rule manual, V0 rules) asks 27 nm between V0 cuts on parallel
M1 tracks that are not aligned, and the deck checks it corner to corner. Every clock gate of the kit (ICGx1 to ICGx8DC,
every flavour), DFFASRHQNx1, TIEHIx1 and TIELOx1 holds a gate-contact cut and a diffusion-contact cut 26.6 to 26.9 nm
apart corner to corner, so each instance carries exactly one marker wherever it is placed and however it is turned.
The same three lines of the deck run on the kit's own cell libraries flag exactly these cells, one marker each, and
nothing else.

Release 1.0 had 59 such cells on the whole die (28 tie cells, 21 reset and selector flops, the selector's three
gates); release 1.1 has 361, the 299 clock gates from synthesis among them (189 ICGx8DC on the correlator lanes, 68
ICGx3 and 42 ICGx5). The count rose with the gates, not with the windows: release 1.0's windows on release 1.1's
layout give 100 to 143 markers, and release 1.1's windows on release 1.0's layout 0 to 22. The draw favours windows
with more wire, where the gates sit among their registers, so release 1.1's draws averaged 121.8 markers against 73.5
for a uniform draw. Release 1.2 adds two DFFASRHQNx1 and one TIEHIx1, so three more.

The markers are the kit's cell layout, which placement, padding or a different gate size cannot change, because every
clock gate of the kit has the same pair of cuts. A later implementation would lower the count only by taking more
registers behind each gate (a higher least number of bits, no split copies), which trades clock power, or remove it by
barring the kit's clock gates and returning to enable multiplexers, which gives up release 1.1's power. The rule is
one that stock blocks break too, so the sign-off allows these markers; the analysis ran on the releases' GDS with the
deck's V0.S.1 lines in KLayout, outside the project.

Hand-off views
--------------

In release 1.1's build the views' read-back gave +22.7 ps of setup in func at SS and +92.2 ps in listen, where the
sign-off gave +30.2 and +95.0 ps. Two settings made the difference. The views' SPEF came from the layout tool's own
extractor on the database, while the sign-off extracts with OpenROAD's extractor on the DEF, with the platform's via
resistances: the two gave 90.4 and 83.7 pF of net capacitance. On the worst path
(``u_search.g_lane[0].u_stat.magnitude[22]`` to ``partial_high[19]``) the views' data path was 7.5 ps slower and the
clock tree about 4 ps faster. Swapping only the SPEF gave the sign-off's +30.2 ps. The views' constraints were
resolved once a mode at TT by the layout tool's timer, which refers the port delays to other register pins than the
sign-off, which resolves them at each corner; that moved the listen input path by a fraction of a picosecond.

The views now take their SPEF from OpenROAD's extractor as the sign-off does (flow/pcc/views_spef.tcl) and write the
constraints for each mode and corner with OpenROAD (flow/pcc/views_sdc.tcl). In the release run the read-back gives the
sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Views setup (ps)
     - Sign-off setup (ps)
     - Views hold (ps)
     - Sign-off hold (ps)
   * - func
     - SS, TT, FF
     - +30.2, +285.6, +368.7
     - +30.2, +285.6, +368.7
     - +29.2, +19.5, +12.1
     - +29.2, +19.5, +12.1
   * - listen
     - SS, TT, FF
     - +95.1, +391.4, +552.4
     - +95.1, +391.4, +552.4
     - +29.2, +19.5, +12.1
     - +29.2, +19.5, +12.1
   * - shift
     - SS, TT, FF
     - +689.8, +767.5, +808.8
     - +689.8, +767.5, +808.8
     - +29.2, +19.5, +12.1
     - +29.2, +19.5, +12.1

The hand-off now holds nine constraint files, one for each mode and corner, since a port's reference pin can differ
between corners. The timing models are written from the new SPEF; they were read back by the existing pin check
only.

Not checked
-----------

- The short reset cases run without cell and wire delays (RTL, and the sign-off's gate simulation of the netlists).
- The minimum pulses rest on the kit's pulse-width tables, read on release 1.1's layout; the timer's own pulse-width
  report covers clock pins only.
- The extra DRC draws ran on the working build's GDS, which differs from the release run's in its date only; 26
  windows holding 1.5% of the logic cells were drawn by none of the 19 draws.
- The timing models of the views were read back by the pin check and the timer only, not against another tool.
