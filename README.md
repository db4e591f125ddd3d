# Aalenian-PCC

Aalenian-PCC is a blind preamble-code and PRF classifier for the listen-mode receiver of a UWB combo chip. It folds
5-bit I/Q ADC samples modulo the symbol length of both IEEE 802.15.4 HRP PRFs, correlates two consecutive folds
against all 24 ternary preamble codes at every code phase and sample offset in an array of 96 correlator cells, and
raises `wake` with the code, PRF, phase and score when one code's peak-to-mean ratio stands out. It is one flat block,
`pcc`, in ASAP7: about 57,270 placed cells and six fakeram_256x64 SRAMs, with the core at 1.06 GHz from the PLL at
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

Release 1.3 is the current release. Its layout and every figure below come from its release run: `make signoff
THREADS=8` on a fresh clone of commit 3a90e95 with an empty `build/` and an empty home folder (runs/r16_release_1_3.rst),
save the DRC draws of seeds 1 to 18, which ran on working builds of the same layout (DEF MD5 equal to the release
run's, R16). The commits after 3a90e95 change documents, the recorded figures and the summary lines that `make
ir-positions` prints, only; that target, run again at a0a9d01 on a rebuilt layout with the release run's DEF MD5,
printed every drop of the release run (R16).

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
| Core clock, full rate | 943 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup +30.2 (SS), +285.6 (TT), +368.7 (FF) ps in func | sign-off slack | closed |
| Listen and shift | 2,003 ps and 10 ns | setup +95.0 ps (listen), +689.8 ps (shift) at SS | sign-off slack | closed |
| Hold | every mode at SS and FF, 8 ps uncertainty | +12.1 ps at FF, +29.3 ps at SS, in every mode | sign-off slack | closed |
| Port budgets | 1,000 ps on the sample bus, 4.0 ns on the register port and wake | as specified, port skew within its limits | sign-off sdc, clocks | closed |
| clk_core insertion | at most 350 ps from either source, func and listen | 327.2 ps from clk_pll, 315.9 ps from clk_adc (SS) | make measures | closed |
| clk_core skew | at most 80 ps | 32.6 ps (SS, 14,331 sinks including the six SRAMs, an estimate; the 284 clock gates' pins apart) | make measures | closed |
| clk_core phase in a mode switch | none under 470 ps | 470.4 ps at the selector output (func, FF) with the layout's delays; 985.1 ps in listen; 471.5 ps in the zero-delay mode-switch simulation | make phase, make mode-switch | closed, see weaknesses |
| Power, listen mode | standard cells at least 15% under release 1.0's 17.12 mW, and within 1% of release 1.2's 10.7549 mW (TT, listen run, clk_adc at 2,003 ps) | 10.7558 mW of standard cells (release 1.2 +0.008%, 37.2% under release 1.0); 37.69 mW with the SRAMs | sign-off power with signoff/pcc_listen.toml | closed |
| Power, full rate | standard cells no higher than release 1.0's 35.88 mW, and within 1% of release 1.2's 22.5779 mW (TT, workload run, clk_pll at 943 ps) | 22.5796 mW of standard cells (release 1.2 +0.008%, 37.1% under release 1.0); 58.65 mW with the SRAMs | sign-off power | closed |
| Outline | 1.3:1, 47% starting utilization | 196.7 x 150.9 um core (1.30:1), 31,868 um2 die, 47.3% at the start, 49.4% at the end | floorplan check, make measures, sign-off goals | closed |
| PLL keep-out | 20 x 24 um at the southeast corner, no cells, no routing below M5 | as required | floorplan check | closed |
| Pins | ADC west, clk_pll south beside the keep-out, the rest north | as required | floorplan check | closed |
| Routing layers | M1 to M7 | signals on M2 to M7, clocks on M5 to M7, supply pins on M7 | sign-off routing, floorplan check | closed |
| SLVT share | at most 35% of cells | 9.1% | make measures | closed |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 2.07% (VDD), 1.98% (VSS) on a chip grid of M8 straps of each net every 40 um at the worst of six positions (1.71% to 2.07% at the others, `make ir-positions`); 1.15% and 1.27% with M8 every 20 um | sign-off ir | closed |
| DRC, LVS, antennas | no marker beyond a stock block's; LVS clean | no such marker in the default draw and seeds 1 to 18 (the budget), 68 of 336 windows each; seeds 13 to 18 ran on the layout rebuilt at 3a8d34d, whose DEF has the release run's MD5; the ECO changed 189 windows, 147 of them drawn, 42 unchecked (R16 lists them); LVS passes; ASAP7 has no antenna rules | sign-off drc, lvs | closed for the drawn windows; 42 changed windows unchecked (weaknesses) |
| Correlators | 96 to 160, nearest 50,000 placed cells | 96 (51,187 synthesized at release 1.1, 57,268 placed logic cells) | synthesis, make measures | closed |
| Sweep, full rate | at most 19,100 cycles scaled to 128 | 25,392 cycles, 19,044 scaled | bench FIGURE, sign-off goals | closed |
| Sweep, listen | at most 9,600 cycles scaled to 128 | 12,728 cycles, 9,546 scaled | bench FIGURE, sign-off goals | closed |
| Decision latency | within 27 symbols at 128 correlators | 25.6 (full rate), 27.2 (listen) at 96 for a preamble at a frame start; worst over arrival time 52.7 in the bench's listen run against the specification's 54.2 (50.6 at full rate) | bench, reference model | open: 0.2 over at 96, accepted for the smaller array |
| Mode switch | a switch each way under traffic, correct decision after the second | three switches, STATUS.FULL_RATE after 60 ns each; exact code, phase, offset and score after the last | make mode-switch (zero-delay routed netlist) | closed |
| Function | bench, coverage 90%, mutants 85% and 70% | 18 bench items pass, with release 1.2's short reset cases; 100% of lines, 99.7% of branches; 28 of 30 and 14 of 20 mutants caught | sign-off bench, coverage, mutants | closed |
| Netlists | equal to the RTL; bench on netlists from random starts | equiv, rtl and gatesim pass against the patched RTL and its synthesis; the routed netlist is proved equal to the patched RTL | sign-off equiv, rtl, gatesim; make eco-equiv | closed |
| Scan | eight chains, flush through every chain | 8 chains of 1,843 or 1,844 flops, flush passes | make scan-flush, floorplan check | closed |
| Reset | no control output unknown after reset | none in 285 samples | make eco-xcheck | closed |
| Reset pulses | any pulse that the reset pins see takes the block through its specified reset | minimum pulses 0.10, 0.15 and 0.10 ns from the kit's limits at SS; 14 short pulse cases pass (9 of their checks fail on release 1.1's RTL) | bench reset runs, R13 | closed |
| ECO | release 1.1's layout kept: no base cell moved or resized, changes within the planned size | 0 moved, 0 resized, 8 added (12 planned), 3 removed (6), 16 nets routed again (24); pins, pin order, outline and the clock tree kept, two new sinks listed | sign-off frozen, goals of release 1.2 (R14) | closed |
| Metal-only ECO | release 1.2's layout kept: no cell added, removed, moved or resized; only supply metal added | 0 cells added, removed, resized or moved; 2 nets changed (VDD, VSS), none under except; frozen 17 of 17 (8 kept items, M1 to M5 with V1 to V4) | sign-off frozen, goals of release 1.3 | closed |
| Hand-off views | GDS, netlists, LEF, Liberty, SPEF, SDC | all built and read back by `make views`; the read-back gives the sign-off's worst slack in every mode and corner (+30.2 ps in func at SS, +95.0 ps in listen; release 1.1's views read +22.7 and +92.2); the LEF's VDD and VSS pins cover all 81 added M7 pieces | make views | closed |

### What is closed and what is open

Every check of the sign-off passes in func, listen and shift at SS, TT and FF, and so do the project's own scripts in
the table. signoff/pending is empty. The DRC row is closed for the windows that the budget of 19 draws took; 42
windows that the ECO changed were taken by none (below).

Open items and known weaknesses:

- DRC of release 1.3: the default draw and seeds 1 to 18, the budget, ran and passed. The ECO changed 189 of the 336
  windows and 42 of them, mostly at the die's south edge (row 0, which no draw took) and west edge (column 0), were
  taken by no draw and are unchecked (R16 lists them). The new metal there is the same 0.288 um M7 strap and via array
  as in the 147 drawn windows.

- The listen-mode decision takes 27.2 symbol periods at the chosen 96 correlators, 0.2 over the 27 stated for the
  planned 128. The requirements accept the slower sweep of a smaller array, and 96 is the size that comes nearest the
  planned 50,000 cells (R01).
- A preamble that begins inside a pair of folds can be decided wrongly by that pair's sweep: the reference model
  gives 1 to 16 wrong decisions in 508 sweeps for some codes (up to 3.1%), mostly the right code at a wrong phase or
  offset (specification, CFAR; review S6).
- The selector's full-rate phases are within about 1 ps of 470 ps (470.4 ps low at FF at the narrowest). They assume a
  clk_pll port with a 50% duty cycle driven as the constraints state, so the chip's PLL must hold each phase within
  0.4 ps of half the period (integration notes, Clocks; review L2). At the register and SRAM clock pins the low
  phase is 459.8 ps at the narrowest (SS), under 470 ps, which the registers' pulse-width checks allow (review L3).
  The selector phases are those of release 1.0, because the selector, the tree's first buffer and the clk_pll trunk
  keep release 1.0's cells and places (review P5); a change above the tree's first buffer must measure them again.
- A core reset at full rate can end one clk_core low phase early, at the next clk_adc edge, while the core is in reset
  (specification, Clocks; review L5).
- The short reset cases of release 1.2 run in zero-delay simulation of the RTL and of the netlists; the minimum
  pulses (0.10, 0.15 and 0.10 ns) rest on the kit's pulse-width tables read at the reset pins' transitions on release
  1.1's layout, because the timer's pulse-width report covers clock pins only. A sweep that completes in the last three
  clk_reg cycles before a core reset is not counted (interface specification, Resets).
- A short register reset can make the core take the configuration that it was last sent once more, and ``wake``
  falls only at the first clk_reg edge after ``rst_reg_n`` falls (interface specification, Resets).
- The IR figure holds for the chip grid that the integration notes require (M8 straps of each net at most 40 um
  apart, meeting every M7 strap and piece of the net that they cross). The positions of that grid were sampled at
  p = 0, 10, 20, 30, 35 and 39 um above the straps' south end, not swept; the sign-off feeds the worst sample.
- Figures that include an SRAM path or SRAM clock pin at SS or FF rest on the SRAM's typical-only timing view and are
  estimates. The SRAMs are empty cells in the GDS, because the kit has no layout for them.
- The mode-switch simulation is zero-delay. It shows the selector's sequencing on the routed netlist; the phase
  with cell and wire delays is the static figure of `make phase`.
- Two mutants of 30 over all modules and 6 of 20 in control logic survive the bench, the survivors of release 1.1
  (tb/README.rst lists them with the reason each changes nothing that the interface specification fixes; 19 and 94
  were traced in simulation at release 1.2). The control figure is at its bar of 14.
- The clock gates' timing margins are narrower than release 1.0's: setup in func at SS is +30.2 ps (+52.9 at 1.0,
  +25 allowed), and hold at FF +12.1 ps against a floor of +10.

The RTL is frozen at commit f8e7df7 (the crossing toggles take a reset). Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Release 1.1 changed the correlator cell after the
freeze, for its load enables, with the power report of R10 as the reason (commit 4ac8970); the mutation check ran on
the changed RTL before it landed. Release 1.2 leaves the RTL as released and changes it only through
eco/rtl_1_2.patch, whose commit (df163e9) names the failing cases that are its reason.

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
eco/ to a copy and runs the same checks of release 1.2 (signoff/pcc_1_2.toml, `make eco-function`), synthesizes, takes
the layout through scan stitching and detailed placement, runs `signoff run --early` on the placed DEF, proves the
placed netlist equal to the RTL, and holds the layout to the floorplan and scan targets.

`make signoff` rebuilds release 1.1's database from a clean checkout to the routed, filled and streamed layout, ECO
included, checks its MD5, runs release 1.2's functional ECO on it (`make eco-1-2`), checks the MD5 of that ECO's DEF,
runs release 1.3's metal-only ECO (`make eco-1-3`), builds the hand-off views from the new layout (`make views`), runs
release 1.3's whole sign-off with `--record` (signoff/pcc_1_3.toml), its listen-mode power check (`signoff run
signoff/pcc_listen.toml --only power`, which takes the bench's listen run as its workload), the IR runs of six
positions of the 40 um chip grid and of the 20 um grid side by side (`make ir-positions`), and the project's own
scripts on the new layout: `make power-units` (both power checks by unit and kind, with the registers' clock pins
apart), `make measures` (clk_core insertion and skew, utilization, SLVT share), `make phase` (the narrowest clk_core
phase), `make mode-switch`, `make eco-equiv` (the routed netlist against the patched RTL), `make eco-xcheck`, `make
check-floorplan` and `make scan-flush` on the new layout and its chain list. The release run took 2 hours 11 minutes
on 8 threads, with DRC draws of other seeds sharing the machine. `make views` writes the GDS, the netlists, the LEF
abstract, the Liberty models, the SPEF and the standalone constraints of each mode and corner into
build/pcc_1_3/views/ (integration notes, Delivered views).

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation, equivalence), OpenROAD, OpenSTA, KLayout, Verilator, Yosys, Python 3 with NumPy and pytest, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.
