# Aalenian-PCC

Aalenian-PCC is a blind preamble-code and PRF classifier for the listen-mode receiver of a UWB combo chip. It folds
5-bit I/Q ADC samples modulo the symbol length of both IEEE 802.15.4 HRP PRFs, correlates two consecutive folds
against all 24 ternary preamble codes at every code phase and sample offset in an array of 96 correlator cells, and
raises `wake` with the code, PRF, phase and score when one code's peak-to-mean ratio stands out. It is one flat block,
`pcc`, in ASAP7: about 55,800 placed cells and six fakeram_256x64 SRAMs, with the core at 1.06 GHz from the PLL at full rate
and at 499.2 MHz from the ADC clock in listen mode, on one layout with three modes (func, listen, shift).

<img src="doc/pcc_layout.png" width="420" alt="routed pcc layout">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the integration
notes in [doc/integration.rst](doc/integration.rst), the review table in [doc/design_review.rst](doc/design_review.rst),
and the runs in [runs/](runs/).

## Targets and results

The figures come from the whole sign-off run made with `signoff run signoff/pcc.toml --record` at commit a2da5d1
(its figures are in runs/signoff.csv and its report excerpt in runs/r06_signoff_final.rst), and from the project's
own scripts on the same layout, unless the row says otherwise.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, full rate | 943 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | setup +35.1 (SS), +271.7 (TT), +358.7 (FF) ps in func | sign-off slack | closed |
| Listen and shift | 2,003 ps and 10 ns | setup +126.1 ps (listen), +685.5 ps (shift) | sign-off slack | closed |
| Hold | every mode at SS and FF, 8 ps uncertainty | +9.7 ps at FF, +27.8 ps at SS, in every mode | sign-off slack | closed |
| Port budgets | 1,000 ps on the sample bus, 4.0 ns on the register port and wake | as specified | sign-off sdc, clocks | closed |
| clk_core insertion | at most 350 ps from either source, func and listen | 270.5 ps from clk_pll, 288.6 ps from clk_adc (SS) | make measures | closed |
| clk_core skew | at most 80 ps | 22.8 ps (SS, 14,329 sinks including the six SRAMs) | make measures | closed |
| Outline | 1.3:1, 47% starting utilization | 196.7 x 150.9 um core (1.30:1), 47.1% at the start, 48.8% at the end | floorplan check, make measures | closed |
| PLL keep-out | 20 x 24 um at the southeast corner, no cells, no routing below M5 | as required | floorplan check | closed |
| Pins | ADC west, clk_pll south beside the keep-out, the rest north | as required | floorplan check | closed |
| Routing layers | M1 to M7 | M1 to M7 | sign-off routing | closed |
| SLVT share | at most 35% of cells | 12.2% | make measures | closed |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 1.20% (VDD), 1.12% (VSS) | sign-off ir | closed |
| DRC, LVS, antennas | no marker beyond a stock block's; LVS clean | 1 marker of V0.M1.AUX.3 (68 of 336 windows checked); LVS passes; ASAP7 has no antenna rules | sign-off drc, lvs | open |
| Correlators | 96 to 160, nearest 50,000 placed cells | 96 (51,180 synthesized, 55,813 placed logic cells) | synthesis, sign-off placement | closed |
| Sweep, full rate | at most 19,100 cycles scaled to 128 | 25,392 cycles, 19,044 scaled | bench FIGURE, sign-off goals | closed |
| Sweep, listen | at most 9,600 cycles scaled to 128 | 12,728 cycles, 9,546 scaled | bench FIGURE, sign-off goals | closed |
| Decision latency | within 27 symbols at 128 correlators | 25.6 (full rate), 27.2 (listen) at 96 | bench, reference model | open: 0.2 over at 96, accepted for the smaller array |
| Mode switch | no clk_core phase under 470 ps, correct decision after the second | 471.5 ps shortest, exact decision | make mode-switch (zero-delay netlist) | closed |
| Function | bench, coverage 90%, mutants 26/30 and 14/20 | 12 runs pass; 100% of lines, 99.7% of branches; 27 of 30 and 15 of 20 mutants caught | sign-off bench, coverage, mutants | closed |
| Netlists | equal to the RTL; bench on netlists from random starts | equiv, rtl and gatesim pass | sign-off equiv, rtl, gatesim | closed |
| Scan | eight chains, flush through every chain | 8 chains of 1,843 or 1,844 flops, flush passes | make scan-flush, floorplan check | closed |
| Reset | no control output unknown after reset | none in 285 samples | make xcheck | closed |


### What is closed and what is open

**The block is not signed off.** The whole sign-off at a2da5d1 gave SIGNOFF FAIL: 27 checks pass and drc fails on one
deck marker (rule V0.M1.AUX.3, at the B2 pin of one OAI22x1 cell), which now stands in signoff/pending; with it
listed, such a result is SIGNOFF OPEN. An ECO that mirrored the cell and rerouted its nets left 5 router violations,
so it was not kept (runs/r06_signoff_final.rst). Every timing, electrical, layout, function and logic
check passes in all three modes at SS, TT and FF, and so do the project's own scripts listed in the table.

Other open items:

- The listen-mode decision takes 27.2 symbol periods at the chosen 96 correlators, 0.2 over the 27 stated for the
  planned 128. The requirements accept the slower sweep of a smaller array, and 96 is the size that comes nearest the
  planned 50,000 cells (R01).
- A preamble that begins inside a pair of folds can still be decided wrongly by that pair's sweep in a few percent
  of arrival times, mostly the right code at a wrong phase or offset (specification, CFAR; review S6).
- The mode-switch simulation is zero-delay: it shows the selector's sequencing on the routed netlist, not runts that
  only cell delays could cause (tests/mode_switch/README.rst). The clock gates' enable timing is checked by static
  timing.

The RTL is frozen at commit f8e7df7 (the crossing toggles take a reset). Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The bench's model of the SRAM is the sign-off command's corrected one; the project's own netlist simulations use
tests/models/fakeram_256x64.v, because the kit's Verilog model ORs each write into the old word. The sweep's shadow
store was rewritten from an indexed part-select into two plain selects, because the sign-off command's mutation
reading misread the indexed form. The two forms describe the same store, and the sign-off's rtl and equiv checks prove
the layout netlist against the plain one.


## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It lints the RTL at 96, 128 and 160 correlators, runs the reference model's tests, runs the sign-off command's
function checks (lock, design, bench, coverage, mutants), synthesizes, takes the layout through scan stitching and
detailed placement, runs `signoff run --early` on the placed DEF, proves the placed netlist equal to the RTL, and holds
the layout to the floorplan and scan targets. `make signoff` rebuilds everything from a clean checkout to the routed
layout and GDS, ECO included, and runs the whole sign-off and the project's own measures (`make measures`,
`make scan-flush`, `make xcheck`, `make mode-switch`).

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route,
simulation, equivalence), OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the block off. `build/` holds every result and is never committed.
