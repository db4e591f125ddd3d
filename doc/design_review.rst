Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was worked through the
plan later. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Run names are those of the testbench (tb/README.rst) and of runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sized from the cell estimate, a 3-lane array sweeps in 25,392 cycles at full rate and 12,728 in listen mode,
       over a throughput bound set for 128 cells.
     - high
     - The bounds are 19,100 and 9,600 cycles scaled to 128 cells, which cover the idle lanes of a 3- or 5-lane
       schedule. The listen decision of 27.2 symbol periods at 96 cells is stated.
     - bench FIGURE lines and the exact sweep count for the built N_CORR; model sweep counts at 96, 128 and 160
   * - R2
     - A preamble that starts as a sweep starts is decided about two sweeps later, and a released pair could be swept
       again instead of a newer one.
     - high
     - A sweep takes only folds that no sweep has read. Latency is counted from the start of the decided pair's first
       frame, and the worst case over arrival time is stated.
     - bench arrival-time run; model latency per arrival time
   * - R3
     - A coherent fold of four symbols at a large carrier offset on channel 9 keeps a few percent of the signal.
     - high
     - FOLD_SYMBOLS resets to 1, and the specification gives the amplitude kept per offset and fold length.
     - model and bench case with 40 ppm on channel 9 at the reset value
   * - R4
     - Holding ``scan_en`` by case analysis in every mode leaves the enable net untimed and hides chain-hop hold.
     - high
     - In shift only ``scan_mode`` is held, and ``scan_en`` is timed on scan_clk. The flow's SDC leaves ``scan_en``
       free.
     - sign-off timing in shift; scan flush simulation on the routed netlist
   * - R5
     - Phase 0 of every length-127 code would be scored twice (cell 31 of quarter 3).
     - medium
     - Cell 31 of quarter 3 is idle and kept out of the CFAR, so every code scores exactly L x D hypotheses.
     - model hypothesis count; bench check of RESULT.HYPOTHESES
   * - R6
     - A silent input makes every code pass a non-strict test, and wake rises each sweep.
     - medium
     - The test is strict and needs a peak of at least PEAK_FLOOR. No wake when no code passes.
     - bench silent-input run; model case
   * - R7
     - A core reset alone returns the result toggle to 0, so the register side raises a stale decision, and the core
       can run on reset configuration while the port reads programmed values.
     - medium
     - Each side's reset reaches the other side of every toggle crossing, and the configuration is sent again after
       each core reset.
     - bench core-reset run with an access right after the reset
   * - R8
     - An ingress reset alone drops FIFO words while the bin counters carry on, so later folds sit off the earlier ones.
     - medium
     - An ingress reset, a dropped word and a gap in ``adc_valid`` restart the folds and drop the sweep in progress.
     - bench ingress-reset run expecting a correct decision afterwards
   * - R9
     - A core clock mux of ICG, OR2 and test mux in LVT and RVT takes 85 to 106 ps at SS, over the insertion budget.
     - medium
     - Three ICGs into one OR3, SLVT on selector, trunks and tree top, clocks on M5 and above, budget 50 + 90 + 180
       ps with 30 ps of margin.
     - the project's insertion and skew script on the routed layout, func and listen, every corner
   * - R10
     - The clk_adc limit named only func and listen, so shift took the catch-all 28 ps uncertainty.
     - medium
     - Every source clock's limit names all three modes.
     - sign-off sdc check in shift
   * - R11
     - A cell ceiling of 100,000 lets a netlist three times the estimate pass the size check.
     - medium
     - Not changed: the ceiling allows for synthesis settings, and N_CORR keeps the placed count near 50,000. The
       README reports the count.
     - first synthesis count and the placed count in the README
   * - R12
     - With two folds of four symbols, the listen bound of 9,500 cycles decides after 27.15 symbols.
     - medium
     - With FOLD_SYMBOLS at 1 the decision takes two symbols plus the sweep, under 21 symbols at 128 cells.
     - bench latency figure in listen mode

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Folds of the two PRFs ran on their own symbol lengths, so a sweep's length-31 and length-127 pairs covered
       different times, and a strong length-31 preamble that filled only the length-127 folds was reported as a
       length-127 code.
     - high
     - Both PRFs fold over common frames of 1,016 x F samples (508 x F in listen mode). The length-31 fold takes the
       first 992 x F samples of each frame, with its bins counted from the restart so that every fold keeps the same
       bin phase.
     - model and bench case with a length-31 preamble starting within a pair
   * - S2
     - The clock selector's reset was not named, and an ingress or register reset could clear a running enable in
       the gate's setup window.
     - high
     - The selector registers are reset by the core reset only, the clk_adc enable resetting to on. A register reset
       changes the mode through a normal switch.
     - bench ingress- and register-reset runs under traffic; mode-switch netlist simulation
   * - S3
     - A stopped clk_pll or scan_clk that rests high holds its gate's latch open and clk_core high.
     - medium
     - The interface requires both clocks low whenever stopped and scan_clk low around the fall of ``scan_mode``. The
       integration notes repeat it, and the bench keeps them so.
     - bench assertion on the resting level of clk_pll and scan_clk
   * - S4
     - After a register reset alone the core kept the old configuration while the registers read reset values.
     - medium
     - The register side sends the whole configuration after its own reset as well as after a core reset.
     - bench register-reset run with non-default FOLD_SYMBOLS, THRESHOLD and PEAK_FLOOR
   * - S5
     - A cycle without ``adc_valid`` shifted the fold phase by two samples without a restart.
     - medium
     - A cycle with ``adc_valid`` low after the first valid word is lost sample time. The next word restarts the folds
       and drops the sweep, as a dropped FIFO word does.
     - bench gap run with a source that keeps running
   * - S6
     - With the common frames of S1, a preamble that begins inside a pair still leaves fold A with little or no
       preamble. Every score is then fold-A noise times a fold-B sum, and choosing the passing code with the highest
       peak decided a wrong code or PRF at up to 19 of 64 arrival times in the reference model.
     - high
     - The sweep decides on the highest peak-to-mean ratio Q, only with a margin of 1.5 over every other code, and
       from release 1.4 only if the two fold magnitudes at the code's peak are within a factor of 2 (specification,
       CFAR). Release 1.3's rule left 1,352 wrong first-sweep decisions in 110,016 over arrival time; the balance rule
       leaves 1, at amplitude 2.25, which stays listed as a weakness (R17).
     - model run over arrival time (R17); model tests of both rules; bench cases full_midpair_code02 and the five
       wrong-decision cases of release 1.4, which decide nothing on the patched RTL and fail on release 1.3's (R18)

Faults found since
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A mode request synchronized into each selector side on its own and reversed during a switch can start both
       clock gates.
     - high
     - The clk_pll side arbitrates and grants the clk_adc side through a synchronizer, changing the grant only after
       the other side has answered.
     - bench mode_switch run with reversed requests; mode-switch netlist simulation
   * - F2
     - STATUS.FULL_RATE read 0 in the first access after a register reset while the core still ran on clk_pll.
     - low
     - The synchronizer of the selector state into the register domain takes no reset.
     - bench reset_reg run
   * - F3
     - The toggles of the crossings had no reset, so in a four-state simulation DECIDED and ``wake`` stayed unknown
       after reset.
     - medium
     - Both toggles reset in their own domain; the receivers follow them while either side is in reset.
     - make xcheck

Review of the late layout changes
---------------------------------

Signal routing from M2, the M7 supply pins and the duty-cycle balance of the clock selector were reviewed against the
requirements and the plan by working the same kind of cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The IR sources stood at every crossing of the M7 and M6 straps, 5.4 um apart along each M7 strap, so the M7
       and M5 straps carried almost no current in the analysis, and the integration notes let the chip feed the M7
       straps at their ends alone. Fed at both ends, the straps' resistance alone gives a drop of about 16%.
     - high
     - The feed is a chip grid of M8 straps every 20 um meeting each M7 strap, and the integration notes require it.
       Fed every 40 um instead, the drop was 3.49%, over the limit.
     - sign-off ir with the 40 feed points a net (R09)
   * - L2
     - The selector's full-rate phases lie within about 1 ps of 470 ps for a 50% clk_pll driven by the constraints'
       BUFx2, whose rise is about 4 ps slower than its fall at SS. A PLL with equal edges gives a low phase of about
       469.5 ps at SS.
     - medium
     - None in the layout, since the window of 1.5 ps is smaller than any PLL's duty-cycle tolerance. The integration
       notes state the assumed driver and the duty-cycle accuracy that the chip must hold, and the README lists it as a
       weakness.
     - make phase
   * - L3
     - Every register and SRAM clock pin has a low phase under 470 ps (462 to 465 ps at SS), because the tree narrows
       it, and no balance at the selector can move them all over 470 ps.
     - medium
     - The plan holds the 470 ps at the selector output, where clk_core is defined and the mode-switch simulation
       probes it. The registers need their own pulse width, which the sign-off checks.
     - make phase (sinks as information); sign-off slack, pulse width
   * - L4
     - The plan still gave the selector 50 ps, SLVT cells only and a 30 ps rise-fall difference, while the layout has
       about 150 ps from the clk_pll port to the selector output and an RVT AND3.
     - low
     - The plan states the measured split and the AND3.
     - make measures
   * - L5
     - A core reset at full rate clears the clk_pll enable and sets the clk_adc enable at once, so the clk_core low
       phase in which it falls can end at the next clk_adc edge, as early as 228 ps after it began.
     - low
     - None in the frozen RTL. The plan states the exception: it occurs only while ``rst_core_n`` is low, when every
       clk_core register is held in reset or is loaded before use.
     - bench reset_core run (core reset at full rate, correct decision after it)
   * - L6
     - The database after the ECO's hold round had not been through the sign-off when it was reviewed.
     - low
     - The release run signs off that database.
     - R09

Review of the release 1.1 plan
------------------------------

The plan to measure listen-mode power and bring it down by clock gating was reviewed against the requirements, this
specification, the RTL, the clock and scan scripts and the release 1.0 run, for ways in which the work would break
the signed-off block or leave its figures untrue. The plan was changed as stated, and each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock-gate wrapper ties the gate's test enable to 0 and the scan stage wires ``scan_en`` to the flops
       only, so in shift a gate whose enable comes from shifting flops stops its flops; the stitcher takes each gate
       as a clock domain of its own and fails a chain with two.
     - high
     - The scan stage drives the test enable of every gate that synthesis adds from ``scan_en`` (the selector's three
       keep theirs at 0), no enable is held by case analysis, and the stitcher and the floorplan check trace a gated
       register through its gate to the clock ahead of it.
     - make scan-flush on the routed netlist; make check-floorplan (chain domains)
   * - P2
     - A gate whose enable comes from sweep activity closes when a core reset clears that activity, so synchronously
       reset registers behind it keep old values, and an enable register behind its own gate is never reset.
     - high
     - Every enable comes from existing registers. Registers with a reset take it inside their load condition, so
       their inferred gate is open during the synchronized core reset; the correlator cell's two enables name the
       reset too. The gating is proved equal to the RTL with the synthesis hints.
     - bench reset_core run; sign-off gatesim from random starts; make xcheck; make equiv
   * - P3
     - Gates in the clk_core tree are sinks that the clock script does not handle, the skew measure counted a gate's
       clock pin as a sink, and an SRAM clock gate would be undone by the clock stage; insertion has 41 ps and FF
       hold 1.6 ps over the floor.
     - high
     - Gates stand at the leaf level with nothing behind them, sized by their load and split where their registers
       spread wide; the skew measure counts registers and SRAM clock pins and reports the gates apart; no SRAM clock
       is gated; hold at FF is held at 10 ps or more.
     - make measures in func and listen at every corner; sign-off slack and clocks
   * - P4
     - With the bench locked no test can be added, and the control-mutant figure is 15 of 20 against 14 needed; new
       enables are control logic whose stuck-open mutants the proof of equal outputs may not set aside on a block of
       this size.
     - high
     - Gating first as synthesis infers it, leaving the RTL and the draw as they are; an RTL change runs the mutation
       check first and does not land if it takes a figure under its bar.
     - ``signoff run --only mutants`` before the RTL change landed (R11)
   * - P5
     - The selector's low phase is 470.4 ps against 470 at full rate, set by the OR3's load, which tree changes
       would move.
     - high
     - The selector, its duty-balance AND3, the tree's first buffer after the OR3 and the clk_pll trunk ahead of
       the selector keep release 1.0's cells and places; tree changes stay below them.
     - make phase at SS, TT and FF after every change to the clock tree

Review of the release 1.2 plan
------------------------------

The plan to find why a short core reset can raise a sweep event, fix it and build the fix into release 1.1's layout as
a functional ECO was reviewed against the requirements, this specification, the reset and crossing RTL, the Makefile,
the clock, scan and ECO scripts, the sign-off configuration and the release 1.1 run, for ways in which the job would
fail or leave a figure untrue. The plan was changed as stated, and each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench already has twelve runs, the most that the sign-off takes, within 40 s, so new runs fail the design
       check. The failing window is narrow (the result toggle high after an odd number of sweeps, both edges of the
       pulse between two clk_reg edges, while a pulse just under two clk_reg cycles never fails), so a misplaced
       case passes on release 1.1 and the fault would be released as a change of the specification. One expected
       outcome for all three resets is wrong for ``rst_reg_n`` and ``rst_adc_n``.
     - high
     - The new cases go into the existing reset runs, aimed at that window, and each reset's cases assert that
       reset's own row of the reset table, in under 40 s for all runs.
     - the patched bench on release 1.1's RTL, which fails, and on the patched RTL, which passes (R13)
   * - E2
     - Editing the RTL and the bench in place, and rebuilding the base from an old commit, goes against the ECO rule
       of the requirements and needs the repository's history; a home-made comparison of DEF files with its own
       trial would be an own sign-off checker.
     - high
     - The RTL, design.json and the bench stay as released; make rebuilds the base from this checkout and checks
       its MD5; RTL and bench changes are patches in eco/ applied to a copy; the ECO has a sign-off configuration of
       its own (signoff/pcc_1_2.toml) with a frozen table and goals on its figures.
     - ``signoff lock``; the frozen check and goals of signoff/pcc_1_2.toml (R14)
   * - E3
     - The flow's timing ECO rounds work over the whole block (repair, detailed placement, refill of the whole die),
       so hold buffers on new paths would move and resize base cells and every attempt would fail the frozen
       placement.
     - high
     - Base cells are locked around detailed placement, fill comes out only around the new cells, hold buffers go on
       the new paths by name, and what the ECO removes or adds beyond its gates is listed under except.
     - the frozen check, cells_moved 0 (R14)
   * - E4
     - A new synchronizer stitched into the nearest chain makes it 1,845 flops long against 1,843, and a clk_reg flop
       among clk_core flops adds a domain change that fails hold in shift; the floorplan check and the scan flush
       read the base's files and would not see it.
     - high
     - New flops are non-scan like the reset synchronizers, or join the tail of a chain of their own domain with the
       lengths within one; both checks run on the patched layout and its chain list.
     - make check-floorplan and make scan-flush on the patched layout (R14)
   * - E5
     - The sign-off's equiv and gatesim take the base's netlist of release 1.1's RTL, so the ECO would fail equiv and
       run the new cases on the old logic; make equiv reads the base's placed netlist.
     - high
     - The ECO configuration names the patched design and the patched RTL resynthesized as its synthesis netlist;
       make eco-equiv proves the patched netlist equal to the patched RTL.
     - sign-off equiv, rtl and gatesim of signoff/pcc_1_2.toml; make eco-equiv (R14)

Review of the release 1.3 plan
------------------------------

The plan to bring the static drop under the limit on a chip grid of M8 straps every 40 um, as a metal-only ECO on
release 1.2's layout, was reviewed against the requirements, the sign-off configurations, the power grid script, the
sign-off command's configuration reader, frozen check and DRC draws, and release 1.2's runs, for ways in which the job
would fail or leave a figure untrue. The plan was changed as stated, and each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - signoff/pcc.toml sets the 20 um feed as the IR check's sources and the synthesis netlist as the layout
       folder's; the configuration reader refuses a key that an included file already sets to another value, so a
       release 1.3 or position configuration that includes it and sets its own feed ends in an error.
     - high
     - The 20 um feed moves into signoff/feed/pcc_1_2_20um.toml, which the release 1.1 and 1.2 configurations
       include, with their merged configurations unchanged; release 1.3 and each position have a feed file of their
       own; make copies release 1.2's synthesis netlist into build/pcc_1_3/.
     - the merged release 1.1 and 1.2 configurations compared with the previous ones (commit b833ff5); the whole
       sign-off of signoff/pcc_1_3.toml and the IR runs of every position (R15, R16)
   * - G2
     - Positions counted from the die edge put a row at y = 0, where no M7 strap lies, so that run places no source;
       a grid whose first row lies 31 to 40 um above the straps' south end crosses them three times only, with an
       unfed end of almost 40 um that no sampled position would show.
     - high
     - Positions p are measured from the straps' south end, sources lie only where a row crosses a strap of its
       net (p = 0 is taken 0.144 um inside the strap), and p = 0, 10, 20, 30, 35 and 39 um cover the four-row and
       three-row extremes (flow/pcc/feed_points.tcl).
     - ``signoff run --only ir`` at each position on release 1.2's and release 1.3's layouts (R15, R16)
   * - G3
     - The frozen check reads the special nets, so VDD and VSS always count as routed again; it records a via on
       every layer from its bottom to its top metal, so new V6 arrays change the supply nets on M6; a ripped-up signal
       net changes its lower layers; and its pins item compares signal pins only, so a supply pin under except fails
       that item.
     - high
     - nets_rerouted is planned as the moved signal nets plus two (none moved, so two); ``layers`` names M1 to M5 and
       V1 to V4, below M6, the lowest metal that a new via lands on; no net and no supply pin under except.
     - the frozen check and goals of signoff/pcc_1_3.toml (R16)
   * - G4
     - The DRC draws are weighted by signal wires: release 1.2's 19 draws took 232 of the 258 windows with logic but
       8 of the 78 without, mostly over the SRAMs, where the existing M7 straps run; a change there may never be
       drawn.
     - medium
     - A budget of the default draw and 18 seeds; new metal over the logic wherever M7 leaves room; every changed
       window that no draw took is listed as unchecked in the run record and the README.
     - the draws' windows against the windows that the ECO changed (flow/pcc/drc_windows.py, R16); the default draw
       and seeds 1 to 18 ran and passed and took 147 of the 189 changed windows; 42, mostly in row 0 and column 0,
       are listed as unchecked in R16 and the README
   * - G5
     - If only some positions met the limit and the notes fixed a placement rule, a make target that runs every
       position would fail on those outside it, so the release run would never end with status 0.
     - medium
     - ``make ir-positions`` runs the positions side by side, each with its own power workload and output folder,
       and only the positions that the integration notes allow (IR_ALLOWED, all six, since no rule is needed) decide
       its status.
     - ``make ir-positions`` within ``make signoff`` on a clean checkout (R16)

Review of the release 1.4 plan
------------------------------

The plan to stop the wrong decisions of a sweep whose pair holds a preamble's start, as a functional ECO on release
1.3's layout, was reviewed against the specification (CFAR, Statistic, Decision latency, Buffer rotation, Sweep
length and the ECOs of releases 1.2 and 1.3), the reference model and its tests, the statistic, CFAR and search RTL,
the bench and its cases, eco/, the Makefile, the ECO scripts and sign-off configurations, and the run records of
releases 1.2 and 1.3, for ways in which the job would fail or leave a figure untrue. The plan was changed as stated,
and each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - full_arrive_frame1 and full_arrive_late, like full_midpair_code02, have only noise in fold A, and release
       1.3 decides them rightly by chance (Q 653 against 429, 477 against 247), so a rule that stops midpair stops
       them too; the model's tests hold every locked case and the generator byte for byte, so a model changed in
       place fails CI. "A preamble that starts at a frame start" also takes in frame 1's start.
     - high
     - The model keeps release 1.3's rule beside the new one (``rule`` argument, ``--rule`` of the generator); the
       generator writes every release 1.4 case with the new rule into the patched copy; every case whose result
       changes is listed with both results; the criterion is a preamble at the start of the pair's first frame; the
       arrivals that move to the second sweep are counted.
     - model tests of both rules and of the generator's release 1.4 cases (138 pass); the patched bench fails 9 checks
       on release 1.3's RTL and passes on the patched RTL; the first-sweep table by arrival and the moved arrivals
       (R17); the changed cases with both results (R18)
   * - H2
     - The bench's exact THRESHOLD and PEAK_FLOOR checks run only on the first case that decides with Q at most
       0xFFF, and only midpair, frame1 and late qualify; once they decide nothing the checks never run and nothing
       fails. The bench loads at most 8 cases a run and ignores the rest without a message.
     - high
     - The bench patch puts a deciding case with a small Q (full_weak_code11, Q 2142) first in its run, raises the
       bound, and fails on any named case that is not loaded.
     - the patched bench's log (the threshold checks of full_weak_code11 pass); the missing-case check seen failing
       on 13 names and on an unknown name; the mutation check of signoff/pcc_1_4.toml, 29 of 30 and 14 of 20 (R18)
   * - H3
     - The CFAR's registers load under enables that synthesis made into clock gates; release 1.2's cone copy stops
       at gates, traces D pins only and clocks new flops from an ungated leaf, so a new held value would load every
       cycle and a changed enable would not be copied, and the equivalence proof would fail.
     - high
     - The ECO copies the cone of each changed or new gate's enable; a new register takes the gated clock of the
       base gate whose enable it shares, or keeps its enable as a hold multiplexer; the proof runs before any timing
       work.
     - ``make eco-equiv-1-4`` proves the routed netlist equal to the patched RTL; the frozen check and the except list
       of signoff/pcc_1_4.toml (R18)
   * - H4
     - The chains hold 1,843 or 1,844 flops, chains 2 and 3 end in the ingress and register clocks, and the
       floorplan check allows one domain change a chain and lengths within one, so new flops only at clk_core chain
       tails fit four flops at most.
     - high
     - New flops go into the clk_core segments of all eight chains, ahead of the domain change, with the lengths
       within one; the chain table of the integration notes follows.
     - ``make check-floorplan`` and ``make scan-flush`` on release 1.4's layout and chain list: eight chains of
       1,845 flops, flush passes (R18); the new flops sit in chains 2, 3, 5 and 6, where their nearest clk_core flops
       are, and 17 flops of the layout moved to other chains to even the lengths
   * - H5
     - At 4 and 5 lanes the last code's decision comes about three cycles before ``finish`` in the 64-cycle tail; a
       rule that needs per-fold sums or a second division (the per-fold test that R03 rejected) breaks the finish
       check or forces T_TAIL, the sweep figures and the latency table to change.
     - high
     - The balance bit comes from the magnitudes that the statistic unit already holds, one cycle behind them and
       in step with the score, and the CFAR ANDs it into the pass test, so the CFAR's schedule and T_TAIL do not
       change; the rule beats both rules of R03 in the model run.
     - lint at 3, 4 and 5 lanes; the CFAR's and search unit's assertions, the finish check included, pass in every
       bench run, and the bench's sweep figures are unchanged (25,392 and 12,728 cycles); the comparison with R03's
       rules (R17)

Review of the release 1.5 change
--------------------------------

The change that takes other domains' resets through seen copies, as a functional ECO on release 1.4's layout, was
reviewed once its first version had been patched and laid out, against the patched RTL, the specification (Resets and
crossings, Functional ECO of release 1.5), the interface specification (Resets), the ECO scripts and their run, for a
remaining register that another domain's reset masks, a reset-induced toggle change counted or loaded, a sweep or
configuration half taken, a resend lost, and figures of the reset table that the RTL does not meet. The cases were
worked through the patched RTL in simulation at the clocks' periods, with the window outcomes set by hand where
zero-delay simulation cannot reach them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - In listen mode with clk_adc stopped, a register reset with the send toggle at 0: the register side resends the
       reset configuration while clk_core is stopped. At the restart ``u_rst_reg_core`` releases at the second
       clk_core edge and the resend's load falls at the third, where the seen copy, which alone masked the load, is
       still low, so ``send_seen`` follows the toggle without a load and the core keeps THRESHOLD 0x2A0 while the
       register reads 0x180. Release 1.4 loads it at the third edge.
     - high
     - The load's mask was the OR of the synchronizer and its seen copy, starting at the seen copy's fall and ending
       at the synchronizer's release. Release 1.6 takes the seen copy alone (W1), and the case rests on clk_adc
       running through a register reset (W2).
     - the case in simulation on the mended RTL (0, 1 and 2 writes before the reset); ``make eco-equiv-1-5`` on the
       routed netlist; R19
   * - V4
     - A core reset released while clk_adc is stopped in listen mode: the register side's seen copy ends and its toggle
       stages take the core's toggle before the core can clear it, and again when clk_adc restarts, so SWEEPS counts
       two sweeps that did not happen. Release 1.4 does the same.
     - low
     - The integration notes require clk_adc to run while ``rst_core_n`` rises and until the core is out of reset.
     - integration notes, Resets

Review of the release 1.6 change
--------------------------------

The change that takes the register side's own reset through a second synchronizer and holds the FIFO's read side after
a core reset, as a functional ECO on release 1.5's layout, was reviewed once its first version had been patched, laid
out and signed off on a working build, against the patched RTL and bench, the specification (Resets and crossings),
the interface specification (Register port, Where requests meet, Resets), the integration notes, the ECO scripts and
their logs and the sign-off configuration, for a remaining register that a reset's fall between edges half-updates, a
configuration that the core takes but software never wrote, a FIFO that fills or loses words, and checks that the
bench patch weakened. The cases were run on the routed netlist with the window models of ``make reset-windows`` and on
the RTL with the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Listen mode, a write of THRESHOLD 0x07F over 0x180 sent at a clk_reg edge; a 0.1 ns ``rst_reg_n`` pulse just
       after it, and a second one 30 ps before the clk_core edge of the load. The load's mask, the OR of
       ``u_rst_reg_core`` and its seen copy, falls between edges while the seen copy of the first pulse is low, and the
       three clock gates of the core's configuration resolve apart: THRESHOLD 0x069, 0x055, 0x0F0, 0x08D, 0x03E or
       0x193 in 6 of 8 seeds, held for about 50 ns. Release 1.5 does the same.
     - medium
     - The mask is the seen copy alone, from flops only. The resend that V1 protected, which waited while clk_core was
       stopped, now needs clk_adc to run through a register reset (W2).
     - ``make reset-windows``, scenario ``double``; R21
   * - W2
     - Listen mode, a send whose change the core's synchronizer has taken when clk_adc stops; a short ``rst_reg_n``
       pulse; the register side clears its toggle, finds it equal to the stale acknowledge and resends; clk_adc
       resumes 30 ps after the resend's edge, and the core loads on the old change while the send registers change:
       THRESHOLD 0x017 in one seed, held until the next write in 4 of 8 seeds. Release 1.5 does the same.
     - medium
     - The integration notes require clk_adc to run in listen mode from the fall of ``rst_reg_n`` until the core has
       taken the reset configuration; clk_adc is the clock that always runs. A register reset that kept the toggle
       while a send is in flight would leave the toggle unknown in four-state simulation after power-up.
     - integration notes, Resets
   * - W3
     - The bench patch moved the long register reset's request by one edge more than the new timing needs, and no run
       took a request between the fall of ``rst_reg_n`` and the register side's entry into reset.
     - low
     - The long reset's request is raised after the third edge again, and each short register reset reads STATUS
       before the side enters reset (the values before the reset, with the normal wait) and again in the first cycle
       after the reset ends.
     - bench reset_reg run

Lesser points taken: the reset crossing entry's reason no longer says that the reset inputs clear the clock selector's
flops (the selector's own synchronizers do), and it states how each FIFO side's reader is held and that a word that
the core reads at an ingress reset's fall is dropped by the fold restart. Not changed: the two new flops are not in
scan, as the other synchronizers; they were legalized 8.9 um apart with an inverter between them, at 9.5 ns of setup
slack; and at power-up ``reg_ack`` and ``wake`` hold their initial state until the third clk_reg edge with
``rst_reg_n`` low instead of the first, which the four-state check of outputs after reset still passes.
