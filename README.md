# Aalenian-PCC

Aalenian-PCC is a blind preamble-code and PRF classifier for the listen-mode receiver of a UWB combo chip. It folds
5-bit I/Q ADC samples modulo the symbol length of both IEEE 802.15.4 HRP PRFs, correlates two consecutive folds
against all 24 ternary preamble codes at every code phase and sample offset in an array of 96 correlator cells, and
raises `wake` with the code, PRF, phase and score when one code's peak-to-mean ratio stands out and the two folds agree
at its peak. It is one flat block, `pcc`, in ASAP7: about 57,580 placed cells and six fakeram_256x64 SRAMs, with the core at 1.06 GHz from the PLL at
full rate and at 499.2 MHz from the ADC clock in listen mode, on one layout with three modes (func, listen, shift).

<img src="doc/pcc_layout.png" width="420" alt="routed pcc layout">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the review table in [doc/design_review.rst](doc/design_review.rst),
and the runs in [runs/](runs/).

## Releases

| Release | Design commit | Release run and record | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | d62d43d | `make signoff` on a fresh clone of d62d43d, R09; documents up to f42d979 | SIGNOFF PASS (27 passed; lock compared by the release bars at 87f3c77, 29 passed) | first release |
| 1.1 | fd3a95f | `make signoff` on a fresh clone of fd3a95f, R12 | SIGNOFF PASS (28 passed, lock compared); release bars on its layout, 29 passed | listen-mode power 37% lower: load enables in the correlator cells and clock gates from the registers' enables (R10, R11) |
| 1.2 | d3548b6 | `make signoff` on a fresh clone of d3548b6, R14 | SIGNOFF PASS (29 passed, lock compared); release bars on its layout, 30 passed, record 24 of 24 | a reset pulse of the specified minimum (0.10 to 0.15 ns, from the kit) or longer takes the block through its specified reset at any phase of the clocks, built as a functional ECO on release 1.1's layout (R13, R14) |
| 1.3 | 3a90e95 | `make signoff` on a fresh clone of 3a90e95, R16 | SIGNOFF PASS (29 passed, lock compared); release bars on its layout, 30 passed, record 24 of 24 | the 3% IR limit met on a chip grid of M8 straps every 40 um at any position (2.07% at worst) instead of every 20 um, by M7 supply straps added as a metal-only ECO on release 1.2's layout (R15, R16) |
| 1.4 | 4494f68 | `make signoff` on a fresh clone of 4494f68, R18 | SIGNOFF PASS (29 passed, lock compared); release bars on its layout, 30 passed, record 24 of 24 (R18) | a sweep whose pair holds a preamble's start decides nothing instead of a wrong code, phase or offset: 1 wrong first sweep in 110,016 in the reference model instead of 1,352, by a balance test of the two folds at a code's peak, built as a functional ECO on release 1.3's layout (R17, R18) |
| 1.5 | 55de18b | `make signoff` on a fresh clone of 55de18b, R20 (first at 43c292f, R19, with the same layout and figures) | SIGNOFF PASS (29 passed, lock compared); release bars on its layout, 30 passed, record 24 of 24 (R19) | a reset of one domain reaches the logic of another that it masks only at a clock edge, so a sweep is counted whole or lost whole and the core takes a whole configuration, by seen copies of the reset synchronizers in the receiving clocks, built as a functional ECO on release 1.4's layout (R19) |
| 1.6 | 9c8d6a3 | `make signoff` on a fresh clone of 9c8d6a3, R21 | SIGNOFF PASS (29 passed, lock compared; the record check, which `--record` replaces, was run only on the first 1.6 build, 24 of 24, R21) | the register side takes its own reset at a clk_reg edge, so no read is acknowledged with part of its data and the core never takes a configuration that was not sent whole; the core's configuration load is masked from flops only; the FIFO's read side stays clear until the write pointer is clean; built as a functional ECO on release 1.5's layout (R21) |

Release 1.6 is the current release. Its layout and every figure below come from its release run: `make signoff
THREADS=8` on a fresh clone of commit 9c8d6a3 with an empty `build/` and an empty home folder (runs/r21_release_1_6.rst),
status 0 in 1 hour 32 minutes, ECO DEF MD5 9a5a4ae8e5b227ceacadd00bae68ff42. The release run's `make reset-windows`
ran five scenarios; the sixth (`double`, two register resets close together) was added after it, at the commit that
records the run, and passed 144 of 144 runs on the same routed netlist on a working build (R21). The DRC draws of other
seeds ran on that working build too. The model run is quoted from R17. The commits after 9c8d6a3 change documents,
recorded figures and that sixth scenario only.

Release 1.6 is kept as a functional ECO on release 1.5. `make eco-1-6` stops unless release 1.5's rebuilt ECO DEF has
the MD5 of release 1.5's release run (393c302a39b7151ba2e412461ca42633). The RTL and bench changes are
eco/rtl_1_6.patch and eco/bench_1_6.patch, which `make eco-source-1-6` applies after the earlier patches to a copy in
`build/eco_1_6/`. flow/pcc/eco_1_6_cone.tcl and flow/pcc/eco_1_6.tcl add the register side's second reset
synchronizer, the NOR that holds the FIFO's read side after either reset, and move the core's configuration load to
the seen copy of the register reset alone, on release 1.5's database with the base cells locked (5 cells added, 2
removed, none moved or resized); signoff/pcc_1_6.toml signs the result off with the block's limits, a frozen table
that starts at release 1.5's ECO DEF and goals set before the first trial; signoff/pcc_1_5.toml still signs off
release 1.5.

Release 1.5 is kept as a functional ECO on release 1.4. `make eco-1-5` stops unless release 1.4's rebuilt ECO DEF
has the MD5 of release 1.4's release run (73d3798233c24bda6421e8e3e740fa07). The RTL change is eco/rtl_1_5.patch,
which `make eco-source-1-5` applies after the patches of releases 1.2 and 1.4 to a copy in `build/eco_1_5/`, with
release 1.4's bench and cases; eco/bench_1_5.patch only points the bench at the copy's own cases. flow/pcc/eco_1_5_cone.tcl and flow/pcc/eco_1_5.tcl add the seven new flops
and their gates to release 1.4's database with the base cells locked and move the loads of the reset synchronizers'
outputs to the seen copies (21 cells added, 3 removed, none moved or resized), and signoff/pcc_1_5.toml signs the
result off with the block's limits, a frozen table that starts at release 1.4's ECO DEF and goals on the frozen
figures; signoff/pcc_1_4.toml still signs off release 1.4.

Release 1.4 is kept as a functional ECO on release 1.3. `make eco-1-4` stops unless release 1.3's rebuilt ECO DEF
has the MD5 of release 1.3's release run (23759b777f1934ce55f3ba6da2567f2c). The RTL and bench changes are
eco/rtl_1_4.patch and eco/bench_1_4.patch, which `make eco-source-1-4` applies with release 1.2's patches to a copy
in `build/eco_1_4/`, together with the bench cases that `python3 model/gen_cases.py --rule 1.4` writes; the reference
model keeps release 1.3's rule beside the new one. flow/pcc/eco_1_4_cone.tcl and flow/pcc/eco_1_4.tcl copy the 13
new registers and their logic into release 1.3's database with the base cells locked (291 cells added, 5 removed,
none moved or resized), and signoff/pcc_1_4.toml signs the result off with the block's limits, a frozen table that
starts at release 1.3's ECO DEF and goals on the frozen figures; signoff/pcc_1_3.toml still signs off release 1.3.

Release 1.3 is kept as a metal-only ECO on release 1.2, which is kept as an ECO on release 1.1. `make eco-1-3` stops
unless release 1.2's rebuilt ECO DEF has the MD5 of release 1.2's release run (c4cea3a6b9ef1d207565e448f5226e27), and
flow/pcc/eco_1_3.tcl then adds 81 pieces of M7 supply strap (2,788 um) and 575 V6 arrays, only where M7 is free of
signal and clock wires; no cell and no signal or clock wire changes. signoff/pcc_1_3.toml signs it off with the
block's limits, a frozen table that starts at release 1.2's ECO DEF and keeps everything below M6, and the feed of the
40 um chip grid; signoff/pcc_1_2.toml with its 20 um feed still signs off release 1.2.

Release 1.2 is kept as an ECO on release 1.1. The RTL, design.json, the bench and release 1.1's flow stay as
released, so `make` rebuilds release 1.1's database from this checkout, and the ECO stage (`make eco-1-2`) stops
unless the rebuilt ECO DEF has the MD5 of release 1.1's release run (5ce7d019). The RTL and bench changes are the
patches eco/rtl_1_2.patch and eco/bench_1_2.patch, which `make eco-source` applies to a copy in `build/eco_1_2/`. The
patched RTL is synthesized by the same script, the ECO scripts (flow/pcc/eco_1_2_cone.tcl, flow/pcc/eco_1_2.tcl) copy
the changed and new registers' logic into the base database with the base cells locked, and signoff/pcc_1_2.toml
signs the result off with the block's limits, a frozen table that starts at release 1.1's ECO DEF and goals on the
frozen figures (specification, Functional ECO of release 1.2). signoff/pcc_1_1.toml still signs off release 1.1's
database. Release 1.0 and 1.1 were built in their own release runs (R09, R12) and not rebuilt since, beyond release
1.1's database and release 1.2's ECO, which every release 1.3 run rebuilds.

## Targets and results

| Target | Required | Measured in the release run | Source | State |
|---|---|---|---|---|
| Core clock, full rate | 943 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup +28.8 (SS), +285.2 (TT), +368.7 (FF) ps in func | sign-off slack | closed |
| Listen and shift | 2,003 ps and 10 ns | setup +94.9 ps (listen), +689.8 ps (shift) at SS | sign-off slack | closed |
| Hold | every mode at SS and FF, 8 ps uncertainty | +11.7 ps at FF, +27.3 ps at SS, in every mode | sign-off slack | closed |
| Port budgets | 1,000 ps on the sample bus, 4.0 ns on the register port and wake | as specified, port skew within its limits | sign-off sdc, clocks | closed |
| clk_core insertion | at most 350 ps from either source, func and listen | 327.4 ps from clk_pll, 316.1 ps from clk_adc (SS) | make measures | closed |
| clk_core skew | at most 80 ps | 32.6 ps (SS, 14,346 sinks including the six SRAMs, an estimate; the 284 clock gates' pins apart) | make measures | closed |
| clk_core phase in a mode switch | none under 470 ps | 470.4 ps at the selector output (func, FF) with the layout's delays; 985.1 ps in listen; 471.5 ps in the zero-delay mode-switch simulation | make phase, make mode-switch | closed, see weaknesses |
| Power, listen mode | standard cells at least 15% under release 1.0's 17.12 mW, and within 1% of release 1.3's 10.7558 mW (TT, listen run, clk_adc at 2,003 ps) | 10.7789 mW of standard cells (release 1.3 +0.21%, 37.0% under release 1.0); 37.71 mW with the SRAMs | sign-off power with signoff/pcc_listen_1_6.toml | closed |
| Power, full rate | standard cells no higher than release 1.0's 35.88 mW, and within 1% of release 1.3's 22.5796 mW (TT, workload run, clk_pll at 943 ps) | 22.6257 mW of standard cells (release 1.3 +0.20%, 36.9% under release 1.0); 58.70 mW with the SRAMs | sign-off power | closed |
| Outline | 1.3:1, 47% starting utilization | 196.7 x 150.9 um core (1.30:1), 31,868 um2 die, 47.3% at the start, 49.5% at the end | floorplan check, make measures, sign-off goals | closed |
| PLL keep-out | 20 x 24 um at the southeast corner, no cells, no routing below M5 | as required | floorplan check | closed |
| Pins | ADC west, clk_pll south beside the keep-out, the rest north | as required | floorplan check | closed |
| Routing layers | M1 to M7 | signals on M2 to M7, clocks on M5 to M7, supply pins on M7 | sign-off routing, floorplan check | closed |
| SLVT share | at most 35% of cells | 9.1% | make measures | closed |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 2.07% (VDD), 1.98% (VSS) on a chip grid of M8 straps of each net every 40 um at the worst of six positions (1.71% to 2.03% at the others, `make ir-positions`); 1.15% and 1.27% with M8 every 20 um | sign-off ir | closed |
| DRC, LVS, antennas | no marker beyond a stock block's; LVS clean | no such marker in the default draw and seeds 1 to 8, 68 of 336 windows each; release 1.6's ECO changed 13 windows, all of them drawn (R21); release 1.4's 10 and release 1.3's 42 unchecked windows stay unchecked (R18, R16); LVS passes; ASAP7 has no antenna rules | sign-off drc, lvs | closed; release 1.4's and 1.3's unchecked windows stay unchecked |
| Correlators | 96 to 160, nearest 50,000 placed cells | 96 (51,187 synthesized at release 1.1, 57,575 placed logic cells at release 1.6) | synthesis, make measures | closed |
| Sweep, full rate | at most 19,100 cycles scaled to 128 | 25,392 cycles, 19,044 scaled | bench FIGURE, sign-off goals | closed |
| Sweep, listen | at most 9,600 cycles scaled to 128 | 12,728 cycles, 9,546 scaled | bench FIGURE, sign-off goals | closed |
| Decision latency | within 27 symbols at 128 correlators | 25.6 (full rate), 27.2 (listen) at 96 for a preamble at a frame start; worst over arrival time 53.7 in the bench's listen run against the specification's 54.2 (50.6 at full rate), the second sweep deciding every arrival that the model decides (R17) | bench, reference model | open: 0.2 over at 96, accepted for the smaller array |
| Mode switch | a switch each way under traffic, correct decision after the second | three switches, STATUS.FULL_RATE after 60 ns each; exact code, phase, offset and score after the last | make mode-switch (zero-delay routed netlist) | closed |
| Function | bench, coverage 90%, mutants 85% and 70% | 18 bench items pass, with release 1.2's short reset cases and release 1.4's cases (nine of their checks fail on release 1.3's RTL); 100% of lines, 99.7% of branches; 27 of 30 and 14 of 20 mutants caught | sign-off bench, coverage, mutants | closed |
| Netlists | equal to the RTL; bench on netlists from random starts | equiv, rtl and gatesim pass against the patched RTL and its synthesis; the rtl check's compare of the patched RTL with its synthesis rests on 20,000 random cycles for 78 of 44,881 points (the statistic unit's partial products), and `make eco-equiv-1-6` proves the routed netlist equal to the patched RTL in full | sign-off equiv, rtl, gatesim; make eco-equiv-1-6 | closed |
| Scan | eight chains, flush through every chain | 8 chains of 1,845 flops, flush passes; the nine flops that releases 1.5 and 1.6 add are not scan flops | make scan-flush, floorplan check | closed, see weaknesses |
| Reset | no control output unknown after reset | none in 285 samples | make eco-xcheck-1-6 | closed |
| Reset pulses | any pulse that the reset pins see takes the block through its specified reset | minimum pulses 0.10, 0.15 and 0.10 ns from the kit's limits at SS; 14 short pulse cases pass (9 of their checks fail on release 1.1's RTL) | bench reset runs, R13 | closed |
| ECO | release 1.1's layout kept: no base cell moved or resized, changes within the planned size | 0 moved, 0 resized, 8 added (12 planned), 3 removed (6), 16 nets routed again (24); pins, pin order, outline and the clock tree kept, two new sinks listed | sign-off frozen, goals of release 1.2 (R14) | closed |
| Functional ECO of release 1.4 | release 1.3's layout kept: no base cell moved or resized, changes within the planned size | 0 moved, 0 resized, 291 added (304 planned), 5 removed (5), 612 nets routed again (624, raised from the first plan's 573, see below); pins, pin order, outline and the clock tree kept, 13 new sinks listed | sign-off frozen, goals of release 1.4 (R18) | closed |
| Resets in setup windows | a read never acknowledged with part of its data; the core takes only whole configurations; a sweep counted whole or lost whole; the FIFO emptied as a whole | resets 30 ps before the edges where they matter, on the routed netlist with window-aware flops and clock gates: 120 of 120 runs pass in the release run (read, send, fifo, sweep, config), 144 of 144 with the double-pulse scenario on the same netlist; release 1.5's routed netlist fails 9 of 120 and 15 of 144 (R21); sweeps lost under 0.8 clk_reg cycles before a core reset and counted over 2.2 (interface specification, Resets) | make reset-windows, R21 | closed |
| Functional ECO of release 1.5 | release 1.4's layout kept: no base cell moved or resized | 0 moved, 0 resized, 21 added, 3 removed, 45 nets routed again, the goals being the trial's figures; pins, pin order, outline and the clock tree kept, 7 new sinks listed | sign-off frozen, goals of release 1.5 (R19) | closed |
| Functional ECO of release 1.6 | release 1.5's layout kept: no base cell moved or resized, changes within goals set before the first trial | 0 moved, 0 resized, 5 added (8), 2 removed (2), 11 nets routed by the script; pins, pin order, outline and the clock tree kept, 2 new sinks listed | sign-off frozen, goals of release 1.6 (R21) | closed |
| Decisions from a pair that holds a preamble's start | no wrong code, PRF, phase or offset | 1 wrong first sweep in 110,016 in the reference model (1,352 under release 1.3's rule); the bench's five wrong-decision cases and full_midpair_code02 decide nothing | reference model (R17), bench | open: 1 wrong decision on the held-out draws |
| Metal-only ECO | release 1.2's layout kept: no cell added, removed, moved or resized; only supply metal added | 0 cells added, removed, resized or moved; 2 nets changed (VDD, VSS), none under except; frozen 17 of 17 (8 kept items, M1 to M5 with V1 to V4) | sign-off frozen, goals of release 1.3 | closed |
| Hand-off views | GDS, netlists, LEF, Liberty, SPEF, SDC | all built and read back by `make views`; the read-back gives the sign-off's worst slack in every mode and corner (+28.8 ps in func at SS, +94.9 ps in listen; release 1.1's views read +22.7 and +92.2); release 1.3's LEF was compared with its 81 added M7 supply pieces (R16), and that comparison was not repeated on releases 1.4 to 1.6 | make views | closed |

### What is closed and what is open

Every check of the sign-off passes in func, listen and shift at SS, TT and FF (SIGNOFF PASS, 29 passed, in the
release run of release 1.6), and so do the project's own scripts in the table, `make reset-windows` among them.
signoff/pending is empty. Open: one wrong decision remains in the model run, and the windows that the ECOs of releases
1.3 and 1.4 changed and no DRC draw took stay unchecked.

Open items and known weaknesses:

- A register reset while clk_adc is stopped in listen mode can make the core lose the resend of the reset
  configuration, or take a mix of it and the configuration sent before the reset, because the register side clears
  its send toggle while the core may still hold an older change (review W2, and V1's case now that the load's mask is
  the seen copy alone). The integration notes (Resets) therefore require clk_adc to run in listen mode from the fall
  of `rst_reg_n` until the core has taken the reset configuration. A register reset that kept the toggle while a send
  is in flight would leave it unknown after power-up in four-state simulation, and was not made.
- The register side now enters reset at the third clk_reg edge after `rst_reg_n` falls and leaves it four edges after
  the rise, so it answers requests for two or three cycles after the fall, with whole values, and at power-up
  `reg_ack` and `wake` hold their initial state until the third edge with `rst_reg_n` low (interface specification,
  Resets).
- A core reset released while clk_adc is stopped counts sweeps that did not happen; the integration notes (Resets)
  therefore require clk_adc to run while `rst_core_n` rises (review V4).
- The nine flops that releases 1.5 and 1.6 add (the seen copies, the result toggle's third stage and the register
  side's second reset synchronizer) are not scan flops, so their stuck-at faults are not covered by scan test; the
  chains stay release 1.4's.
- `make reset-windows` places the window wholly before the edge, uses 56 ps for every cell (the kit's ICGx8DC has a
  60.1 ps enable window) and simulates no delay beyond it, so the FIFO scenario passes on release 1.5 too; the FIFO
  mend rests on the margin derived in the specification (Resets and crossings), now about 1.9 ns (R21).
- Release 1.5's frozen goals (21 cells added, 45 nets) are the figures of its final trial, set after it; the first
  plan (15 cells) had not seen that the lost mark shares a gate with the FIFO pointer's clear in the layout (R19).
- DRC: the release run's default draw and seeds 1 to 8 on the working build passed. Release 1.6's ECO changed 13
  windows, all of them drawn in these nine draws (R21).
  Release 1.5's 12 changed windows were all drawn (R19). Release 1.4's 10 and release 1.3's 42 unchecked windows
  (R18, R16) stay unchecked.
- The listen-mode decision takes 27.2 symbol periods at the chosen 96 correlators, 0.2 over the 27 stated for the
  planned 128. The requirements accept the slower sweep of a smaller array, and 96 is the size that comes nearest the
  planned 50,000 cells (R01).
- The balance test leaves one wrong decision in the reference model run of R17: 1 first sweep of 110,016 (code 10 at
  amplitude 2.25, arrival 0.43 of the way into the pair, the right code at the neighbouring offset, fold magnitudes
  48 and 85), on the noise draws that did not choose the constant. Release 1.3's rule gave 1,352. The rule met every
  other criterion on all four draws but one: at amplitude 2.25 (the lowest at which every code is decided when the
  preamble fills the pair) 140 of 27,648 arrivals are decided by neither of the first two sweeps, under either rule
  (specification, CFAR; R17).
- The balance test leaves almost every preamble that starts after the middle of a pair's first frame to the next
  sweep: 37,784 of release 1.3's 65,677 right first-sweep decisions in the model run move to the second sweep, which
  decides them all. 14,230 of them came from fold A holding only noise, right by chance. The worst latency over
  arrival stays the specified two sweeps (53.7 symbol periods in the bench's listen run against 54.2).
- Release 1.4's frozen goal on nets routed again was set before the first trial at 573 and raised to 624 after the
  trials showed that 17 flops of the layout must change chains to keep every chain at 1,845 (three nets each), a cost
  that the first plan did not count (R18). Its 13 new scan flops sit in chains 2, 3, 5 and 6, not in all eight.
- A fault that sets the balance bit's reset value to 1 instead of 0 is caught by no bench run; it matters only while a
  lane's peak is zero, where PEAK_FLOOR or a ratio of 0 already stops the code (R18). The bench's README (tb/, locked
  at release 1.1) still names full_midpair_code02 as the case of the exact THRESHOLD and PEAK_FLOOR checks, which
  release 1.4's bench runs on full_weak_code11. The patched bench takes 26 s on a lightly loaded machine and up to 48 s
  under load, against the 40 s that the sign-off asks for and notes.
- The selector's full-rate phases are within about 1 ps of 470 ps (470.4 ps low at FF at the narrowest). They assume a
  clk_pll port with a 50% duty cycle driven as the constraints state, so the chip's PLL must hold each phase within
  0.4 ps of half the period (integration notes, Clocks; review L2). At the register and SRAM clock pins the low
  phase is 459.7 ps at the narrowest (SS), under 470 ps, which the registers' pulse-width checks allow (review L3).
  The selector phases are those of release 1.0, because the selector, the tree's first buffer and the clk_pll trunk
  keep release 1.0's cells and places (review P5); a change above the tree's first buffer must measure them again.
- A core reset at full rate can end one clk_core low phase early, at the next clk_adc edge, while the core is in reset
  (specification, Clocks; review L5).
- The short reset cases of release 1.2 run in zero-delay simulation of the RTL and of the netlists; the minimum
  pulses (0.10, 0.15 and 0.10 ns) rest on the kit's pulse-width tables read at the reset pins' transitions on release
  1.1's layout, because the timer's pulse-width report covers clock pins only.
- A short register reset can make the core take the configuration that it was last sent once more, which is whole
  (interface specification, Resets).
- The IR figure holds for the chip grid that the integration notes require (M8 straps of each net at most 40 um
  apart, meeting every M7 strap and piece of the net that they cross). The positions of that grid were sampled at
  p = 0, 10, 20, 30, 35 and 39 um above the straps' south end, not swept; the sign-off feeds the worst sample.
- Figures that include an SRAM path or SRAM clock pin at SS or FF rest on the SRAM's typical-only timing view and are
  estimates. The SRAMs are empty cells in the GDS, because the kit has no layout for them.
- The mode-switch simulation is zero-delay. It shows the selector's sequencing on the routed netlist; the phase
  with cell and wire delays is the static figure of `make phase`.
- Three mutants of 30 over all modules (6, 9, 19) and 6 of 20 in control logic survive the bench, the same draw as
  release 1.5's. Mutant 6 inverts the register side's reset as the condition that sets `send_pending`, which makes
  the register side resend the same configuration whenever the core has acknowledged the last one; the core then
  loads the values that it holds, which no port shows. The control survivors, 6 and 19 are those of releases 1.1
  and 1.2, and tb/README.rst gives for each the reason why it changes
  nothing that the interface specification fixes; 19 is again bit 2 of lane 0's held offset in the CFAR, which the
  merge reads only in the cycle after the load (R19). 9, the core reset's synchronizer on the register side releasing
  one edge early, was caught at release 1.4 and now only moves the resend after a core reset by one clk_reg cycle,
  which no port shows (reasoned from the RTL, R19). No test was added for them, since none of the three changes a
  port beyond what the interface specification allows. The control figure is at its bar of 14.
- The timing margins are narrower than release 1.0's: setup in func at SS is +28.8 ps (+52.9 at 1.0, +30.2 at 1.3,
  +25 allowed), on the statistic unit's magnitude into its partial products, which one of release 1.4's buffers loads,
  and hold at FF +11.7 ps (on a new scan hop) against a floor of +10.

The RTL is frozen at commit f8e7df7 (the crossing toggles take a reset). Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Release 1.1 changed the correlator cell after the
freeze, for its load enables, with the power report of R10 as the reason (commit 4ac8970); the mutation check ran on
the changed RTL before it landed. Release 1.2 leaves the RTL as released and changes it only through
eco/rtl_1_2.patch, whose commit (df163e9) names the failing cases that are its reason. Release 1.4 changes it only through
eco/rtl_1_4.patch (commit 1da9a49), whose reason is the wrong decisions of the model rows in R17 and the bench case
full_midpair_code02 (code 5 decided where code 2 was sent); that commit's message names the rule but not those rows,
which R17 and R18 give. Release 1.5 changes it only through eco/rtl_1_5.patch (commits 99995d1 and 6e95dc9), whose
messages name the half-updated registers and the lost resend that are its reasons. Release 1.6 changes it only through
eco/rtl_1_6.patch (commits 29bb027 and 9c8d6a3), whose messages name the half-updated read, the mixed configuration
and the double-pulse case of the review that are its reasons.

The bench's model of the SRAM is the sign-off command's corrected one; the project's own netlist simulations use
tests/models/fakeram_256x64.v, because the kit's Verilog model ORs each write into the old word. The sweep's shadow
store was rewritten from an indexed part-select into two plain selects, because the sign-off command's mutation
reading misread the indexed form. The two forms describe the same store, and the sign-off's rtl and equiv checks prove
the layout netlist against the plain one.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It lints the RTL at 96, 128 and 160 correlators, runs the reference model's tests, runs the sign-off command's
function checks (lock, design, bench, coverage, mutants) of release 1.1 (signoff/pcc_1_1.toml), applies the patches of
eco/ to a copy and runs the same checks of the current release with release 1.4's cases generated into that copy
(signoff/pcc_1_6.toml, `make eco-function-1-6`) and its four-state check (`make eco-xcheck-1-6`), synthesizes, takes the layout through scan
stitching and detailed placement, runs `signoff run --early` on the placed DEF, proves the placed netlist equal to the
RTL, and holds the layout to the floorplan and scan targets. The function checks of releases 1.2 and 1.4 (`make
eco-function`, `make eco-function-1-4`, `make eco-function-1-5`) left CI at releases 1.5 and 1.6, which kept it near
its aim of 20 minutes; they run by hand. On a fresh clone of 63ddfad with an empty `build/` and no home folder,
`.ci/run` passed in 18 minutes on 8 threads (R21).

`make signoff` rebuilds release 1.1's database from a clean checkout to the routed, filled and streamed layout, ECO
included, checks its MD5, runs release 1.2's functional ECO (`make eco-1-2`), release 1.3's metal-only ECO (`make
eco-1-3`) and the functional ECOs of releases 1.4 and 1.5 (`make eco-1-4`, `make eco-1-5`), checking the MD5 of each
ECO's DEF, runs release 1.6's functional ECO (`make eco-1-6`), builds the hand-off views from the new layout (`make
views`), runs release 1.6's whole sign-off with `--record` (signoff/pcc_1_6.toml), its listen-mode power check
(`signoff run signoff/pcc_listen_1_6.toml --only power`, which takes the bench's listen run as its workload), the IR runs of six
positions of the 40 um chip grid and of the 20 um grid side by side (`make ir-positions`), and the project's own
scripts on the new layout: `make power-units` (both power checks by unit and kind, with the registers' clock pins
apart), `make measures` (clk_core insertion and skew, utilization, SLVT share), `make phase` (the narrowest clk_core
phase), `make mode-switch`, `make reset-windows` (resets falling in the setup windows of the clocks that they reach,
on the routed netlist), `make eco-equiv-1-6` (the routed netlist against the patched RTL), `make eco-xcheck-1-6`, `make
check-floorplan` and `make scan-flush` on the new layout and its chain list.
The release run took 1 hour 32 minutes on 8 threads (R21). `make views` writes the GDS, the netlists, the LEF
abstract, the Liberty models, the SPEF and the standalone constraints of each mode and corner into build/pcc_1_6/views/ (integration notes, Delivered views).
`python3 model/arrival_table.py` repeats the model run of R17 (17 minutes on 8 processes).

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation, equivalence), OpenROAD, OpenSTA, KLayout, Verilator, Yosys, Python 3 with NumPy and pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.
