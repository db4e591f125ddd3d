R11: clock gating of the correlator cells and of the registers' own enables
===========================================================================

R10 put 52% of the listen-mode standard-cell power in the correlator cells' sums and results, which have no load
enable. The cell now loads its sums only on a nonzero chip, on the first bin of a pass or in reset, and its results
only on the first bin of a pass, while its own result or the one above is nonzero, or in reset (specification,
Accumulation and unload). Both enables leave every cycle of the cell's behaviour as it was. Synthesis turns them,
and every other load enable of at least 8 bits, into clock gates: 249 gates for 12,437 bits, 192 of them in the
cells. The locked bench passed 18 of 18 on the changed RTL, and ``signoff run --only design,bench,mutants`` with its
own output folder gave 28 of 30 mutants over all modules and 14 of 20 in control logic, against bars of 26 and 14
(release 1.0: 29 and 15), before the change landed. The placed netlist is proved equal to the RTL with the
synthesis hints (``make equiv``: EQUIVALENT, clock gates as enables).

The layout then took five rounds to place the gates in the tree, each judged at clock tree synthesis or on the
sign-off's slack and clocks checks of the routed layout.

.. list-table::
   :header-rows: 1

   * - Round
     - Gates in the tree
     - Result
     - Next
   * - 1
     - the tree builder's default, gates of ICGx1
     - 629 buffers behind the gates, 830 leaf buffers, clk_core latency 295 to 318 ps at clock tree synthesis
     - stopped at clock tree synthesis; build nothing behind a gate
   * - 2
     - trees only on the clock ports and the selector and test-mux outputs, gates sized by load
     - routed. Listen 10.75 mW of standard cells. Hold at FF -18.6 ps from ``scan_in[4]`` to a gated chain head,
       because the flow's constraints cut the scan ports' hold as well as their setup; func setup +29.2 ps at SS;
       the rebuilt clk_pll trunk had two more buffers, and the latest flop was 386 ps after clk_pll at SS
     - the flow cuts only the scan ports' setup; the tree is built as in release 1.0, with the gates' nets held
   * - 3
     - as in release 1.0, the gates' nets held, each gate moved up to its leaf buffer's input net
     - skew 257 ps at clock tree synthesis: the nets above the leaves could not carry the gates' clock pins
     - stopped at clock tree synthesis; the move was taken out
   * - 4
     - as in release 1.0, the gates' nets held
     - routed. Slack passes (func +41.7 ps at SS, hold +10.6 ps at FF); insertion 345.4 ps, skew 69.8 ps. The clocks
       check failed on the clock slew at registers, 107 ps against 60 at TT on 275 pins: the tree builder had sized
       every gate to ICGx8DC, and the CFAR's gates drove registers spread over 60 to 80 um. Listen 10.87 mW of
       standard cells, the figure that the RTL change's commit message quotes as from the first routed layout
     - gates held at their sizes while the tree is built; a gate whose registers span more than 30 um split by place
   * - 5
     - as 4, gates held and split (50 copies)
     - routed. Slack passes (func +46.2 ps, hold +12.1 ps); insertion 340.8 ps, skew 31.7 ps; clock slew still 80.8
       ps on 29 pins, because placement had left some gates up to 40 um from their registers
     - each gate moved to the centre of its registers before the tree is built; the clk_pll trunk's buffer at the
       selector, which the tree builder sized differently once the gates moved, held at release 1.0's BUFx12f
   * - 6
     - as 5, each gate at the centre of its registers
     - routed. Slack 72 of 72, clocks 24 of 24, electrical 19 of 19; listen 10.75 mW of standard cells
     - taken for release 1.1 (R12)

In round 6 the tree builder put 299 gates (249 from synthesis and 50 copies) at the leaf level with nothing behind
them, and 135 clk_core nets against 302 in release 1.0. The selector phase is that of release 1.0 to 0.1 ps, because
the selector, the tree's first buffer and the clk_pll trunk keep their cells and places.

.. list-table:: Release 1.0 against round 6, sign-off checks on each layout
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Round 6
   * - Listen power, standard cells (TT)
     - 17.12 mW
     - 10.75 mW (-37.2%)
   * - Full-rate power, standard cells (TT)
     - 35.88 mW
     - 22.57 mW (-37.1%)
   * - Listen: clock network, register clock pins, register data, logic
     - 3.89, 8.40, 1.54, 3.28 mW
     - 2.46, 3.20, 1.69, 3.40 mW
   * - Listen: correlator sums, results (registers' clock pins)
     - 2.96, 3.17 mW
     - 1.30, 0.50 mW
   * - Setup, func at SS
     - +52.9 ps
     - +30.2 ps
   * - Setup, listen at SS
     - +107.5 ps
     - +95.0 ps
   * - Hold at FF
     - +11.6 ps
     - +12.1 ps
   * - clk_core insertion from clk_pll, skew (SS)
     - 309.1 ps, 22.3 ps
     - 327.0 ps, 32.6 ps
   * - Selector phase, func at FF (high, low)
     - 472.6, 470.4 ps
     - 472.6, 470.4 ps

The worst setup path at SS is the statistic unit's magnitude to its partial product, on one leaf buffer at both ends,
as in release 1.0; the gates cost it nothing in clock skew. Leakage of the standard cells rose from 0.07 to 0.10 mW at
TT with the SLVT gates, and the registers' data power rose by 0.15 mW in listen mode; its cause was not traced.
