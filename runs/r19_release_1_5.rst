R19: reset crossings in step with each clock, functional ECO of release 1.5 and its release run
===============================================================================================

Each reset input clears a two-flop reset synchronizer in every domain at once, so a synchronizer's output falls at a
time unrelated to its clock. Release 1.4 used such outputs of another domain's reset as a mask in logic that the reset
does not clear, and a fall in a setup window half-updated those registers. Release 1.5 takes every such mask from a
second two-flop synchronizer in the receiving clock (specification, Resets and crossings and Functional ECO of release
1.5; interface specification, Resets), built as a functional ECO on release 1.4's layout.

The cause
---------

Three places took another domain's reset synchronizer output as a mask:

.. list-table::
   :header-rows: 1

   * - Receiving logic
     - Mask
     - Registers that a fall in the setup window could half-update
   * - register side (clk_reg), ``event_valid`` and ``send``
     - ``u_rst_core_reg``
     - 92 flops of the sweep event (``decided``, ``overrun``, ``wake``, ``result_*``, ``score``, ``sweeps``,
       ``sweep_cycles`` and their clock gates), and the send registers with ``send_toggle`` and ``send_pending``
   * - core (clk_core), ``load``
     - ``u_rst_reg_core``
     - ``mode``, ``fold``, ``threshold``, ``peak_floor``
   * - ingress (clk_adc), ``fifo_write`` and ``lost``
     - ``u_rst_core_adc``
     - the FIFO words being written and the lost mark

For example, ``rst_core_n`` falling 30 ps before the clk_reg edge that takes a sweep's event let DECIDED and ``wake``
be set while RESULT and SCORE kept the previous decision or held a mix, and SWEEPS a mix of n and n + 1. Zero-delay
simulation cannot show it, and the sign-off's crossing check does not judge reset-domain crossings (its help says so),
so the reset crossing entry's reason, release through the synchronizers, covered the assertion paths without being
true of them.

The change
----------

eco/rtl_1_5.patch adds three seen copies in pcc_clocks (``u_rst_core_reg_seen`` on clk_reg, ``u_rst_reg_core_seen``
on clk_core, ``u_rst_core_adc_seen`` on clk_adc), each a ``pcc_sync`` behind the reset synchronizer, and connects
them where the synchronizers' outputs were. The FIFO's pointers keep the synchronizers' own outputs, which clear them.
The core clears its result toggle as early as the register side's reset synchronizer first sees a core reset, while
the seen copy follows two or three clk_reg edges later, so the register side's result toggle gets a third stage
(``held_late``), which the seen copy clears together with ``held_seen``. The core's configuration load is masked by the
OR of its seen copy and the reset synchronizer (below). 7 flops and one OR. Lint passes at 3, 4 and 5 lanes, and
release 1.4's bench passes 18 of 18 on the patched RTL, unchanged.

The review
----------

A review of the patch, the documents and the ECO (worked through the patched RTL in simulation) found four faults,
recorded in doc/design_review.rst (rows V1 to V4):

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - What followed
   * - V1
     - With the seen copy alone as the core's load mask, a register reset in listen mode while clk_adc is stopped
       loses the resend: when clk_core starts again, ``u_rst_reg_core`` releases at its second edge, the resend loads
       at the third and the seen copy is still low, so the core keeps the configuration of before the reset.
       Release 1.4's RTL loads it. New in the first version of the patch.
     - The mask is the OR of the synchronizer and its seen copy: it starts at the seen copy's fall and ends at the
       synchronizer's release. The patch and the ECO were redone before the release run.
   * - V2
     - ``rst_reg_n`` falling in the setup window of the clk_reg edge that sends a configuration leaves the send
       registers half updated behind their two clock gates, and for pulses under about 7 ns (listen) or 8 ns (full
       rate) the core loads the mix when the reset clears the send toggle, for about 30 ns until the resend. The same
       in release 1.4.
     - Not mended: it is the register side's own reset, which the change does not cover. The mend (an edge-aligned
       copy of the register reset for the whole register side) moves the register reset's first edge by one or two,
       and the port would then acknowledge requests for that long after ``rst_reg_n`` falls. Stated in the
       specification and the interface specification, and listed as open.
   * - V3
     - The same cause lets a read acknowledged at the register reset's first edge return part of its data as 0.
     - Stated in the interface specification's reset table; open with V2.
   * - V4
     - A core reset released while clk_adc is stopped counts two sweeps that did not happen (release 1.4 alike).
     - The integration notes now require clk_adc to run while ``rst_core_n`` rises and until the core is out of reset.

The reset figures
-----------------

From the patched RTL, edge by edge (specification, Resets and crossings). A sweep's result reaches the register side's
compare three clk_reg edges after the first edge that samples its toggle and is taken at the next, and the seen core
reset masks it from two or three edges after the first edge that samples the fall. A sweep is counted if its toggle is
sampled at least two edges before the fall's first sampling edge, and lost if it is sampled after it. At the ports,
with the reset input's path to its synchronizer (under 943 ps by the constraints), the clock insertion delays and a
first stage that resolves late, a sweep whose result is ready less than 0.8 clk_reg cycles (8 ns) before
``rst_core_n`` falls is lost and one ready more than 2.2 cycles (22 ns) before is counted. The register side sends the
reset configuration at the third clk_reg edge after ``rst_reg_n`` rises, at the fourth when the send toggle was 1 and
the core's acknowledge of its clearing is still on its way, and one edge later for each of the register reset's
synchronizer and the acknowledge's first stage that resolves late; the core takes it at the third or fourth clk_core
edge after.

Zero-delay simulations of the patched RTL (Verilator, one clock phase, outside the repository) agreed: with the fall
swept in 0.5 ns steps against a sweep's toggle, the sweep was counted with the fall 18 ns or more after the toggle and
lost with it 17.5 ns or less after; the review's sweep over 1,215 phase and pulse cases saw no partial sweep, no count
under 10 ns and no loss at 20 ns or more. After a register reset of 0.1, 3, 12 and 35 ns at 20 phases each, the core
held the reset configuration 25.2 to 45.3 ns after the rise, sent at the third or fourth clk_reg edge.

The check
---------

``make reset-windows`` (tests/resets/) simulates the synthesized netlist with window-aware models of every flop and
clock gate: a cell whose input changed less than 56 ps before a rising edge (setup plus hold of DFFASRHQNx1 on D at
SS) takes its own random choice of the old and new value. A core reset falls 30 ps before the clk_reg edge at which a
sweep's decision is taken, and a register reset 30 ps before the clk_core edge that loads a configuration, each also
one edge earlier and later, with 8 seeds: 48 runs.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs passed
     - Failing runs
   * - release 1.4 (build/pcc_1_4/synth.v, MD5 d2d57168)
     - 36 of 48
     - the sweep at the wake edge in all 8 seeds: RESULT and SCORE a mix of 0 and the decision with DECIDED and
       ``wake`` apart, and in seeds 5 to 8 SWEEPS and SWEEP_CYCLES mixed too (SWEEPS 1 with SWEEP_CYCLES 8,584);
       the configuration at the load edge in seeds 5 to 8 (THRESHOLD 0x280 and PEAK_FLOOR 0x4C370, for example),
       where the draw opens the clock gate of the 44 configuration flops and each flop whose D changed takes its
       own value
   * - release 1.5 (build/pcc_1_5/synth.v, MD5 f2ab4240)
     - 48 of 48
     - none; at the edge under test the only draw is in the first stage of ``u_rst_core_reg_seen`` or
       ``u_rst_reg_core_seen``

At the edge before the wake edge the sweep is lost on release 1.4 and counted on release 1.5, both whole. The check
was also seen to fail on a missing netlist, a netlist with a latch cell that has no window model, bad arguments and a
run limit of 3 s. Not run: a core reset at a clk_adc edge that writes the FIFO (at full rate the clk_pll and clk_adc
crossings add draws of their own before the reset), the routed netlist (its scan flops have no window model), and
changes after an edge (the window lies wholly before it). Verilator simulates two states, so no bit can read unknown.

Function
--------

On the patched RTL, release 1.4's bench is unchanged. The function checks of signoff/pcc_1_5.toml (``--only
lock,design,bench,coverage,mutants``, working build, 4 threads) passed: bench 18 of 18, coverage 3 of 3, mutants 27
of 30 over all modules (survivors 6, 9, 19) and 14 of 20 in control logic (survivors 94, 97, 98, 101, 102, 107, those
of release 1.4). Release 1.4's mutation check, run again on the same machine for the comparison, has the same draw but
catches 9 (in its reset_core run) and draws another bit for 19:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.4
     - Release 1.5
   * - 9, ``u_clocks.u_rst_core_reg.stage1_q`` stuck at 1
     - caught (test=reset_core)
     - survives: its only effect is that the register side's view of the core reset ends one clk_reg edge earlier,
       so the seen copy ends at the third edge after the rise instead of the fourth and the resend comes one cycle
       earlier, which no port shows
   * - 19, a bit of ``u_cfar.hand_offset`` inverted in the hand-on multiplexer
     - bit 12 drawn (lane 2, bit 2), caught (test=mode_switch)
     - bit 2 drawn (lane 0, bit 2), survives: release 1.2's survivor 19, which the merge cannot see, because it
       reads lane 0's held offset only in the cycle after the load (tb/README.rst). The lane was read from the
       mutated netlist, where the mutated register is the one that the merge selects at lane count 0.

A first mutation run on release 1.5's first patch gave 17 of 20 in control logic; the patched copy that it read was
copied again by make while it ran, so that figure is not used. ``make eco-xcheck-1-5``: PASS, 285 samples of
``reg_ack``, ``wake``, ``reg_rdata`` and ``scan_out``, none unknown.

The ECO
-------

The plan, from the patched netlist against release 1.4's layout: the seven new flops on the clock leaves of the base
registers that feed them, their inverters and NORs (8 gates), and the loads of the three reset synchronizers' outputs
and of the result toggle's second stage moved to the new flops. The FIFO write's gate is the one load of
``u_rst_core_adc`` that moves, found as the gate that also reads ``u_ingress.valid_q``.

.. list-table:: Trials of the ECO (build/pcc_1_5, 8 threads)
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - 1
     - stopped: a pattern for the reset synchronizer's stage 2 matched its tie cell too
     - patterns name the flop exactly
   * - 2
     - ran through, but moved the FIFO pointer's clear to the seen copy as well: the move took every load whose logic
       reaches ``u_ingress.lost``, and in the layout the lost mark shares the pointer's clear
     - only the gate that also reads ``u_ingress.valid_q`` moves, and ``lost`` takes a new cone from the patched
       netlist
   * - 3
     - stopped in the clean-up of the lost mark's old cone (a net freed twice)
     - nets already freed are skipped
   * - 4
     - 20 cells added, 3 removed, 37 nets; ``make eco-equiv-1-5`` EQUIVALENT; frozen 7 of 7 with 44 nets counted
     - the review's V1 (above): the core's load mask becomes the OR of the seen copy and the synchronizer
   * - 5, final
     - 21 cells added (7 flops, 14 gates), 3 removed, 39 nets routed, no hold buffer, no SLVT swap, 0 wiring faults,
       the flow's own worst setup 20.7 ps and hold 12.0 ps before and after; EQUIVALENT; frozen 7 of 7 with 45 nets
       counted
     -

The frozen check counts the 39 nets that the script routed, the 3 nets of the removed gates and 3 neighbours that the
router moved (``_019143_``, ``_056632_``, ``scan_en_leaf_net_178``). The goals of signoff/pcc_1_5.toml are the final
trial's figures, set after it, since the first plan (15 cells, no cell removed) had not seen the lost mark's shared
gate. The seven new flops are not scan flops, so the chains are release 1.4's eight of 1,845; ``make check-floorplan``
passes (14,760 of 14,760 scan flops in chains) and ``make scan-flush`` passes on the routed netlist.

Release run
-----------

The release run was ``make signoff THREADS=8`` on a fresh clone of commit 43c292f, with ``build/`` linked to an empty
folder and an empty home folder, beside the locked limits. It rebuilt releases 1.1 to 1.4 from the checkout; their
ECO DEFs had the release runs' MD5s (5ce7d019, c4cea3a6, 23759b77 and 73d37982 for release 1.4), so the ECO stage of
release 1.5 went on and wrote a DEF (393c302a39b7151ba2e412461ca42633) byte for byte equal to the working build's, on
which the release bars and the DRC draws of other seeds ran. It then built the views, ran release 1.5's whole
sign-off with ``--record``, its listen-mode power check, the IR runs of every feed position and every own script. It
took 6,259 s (1 hour 44 minutes) on 8 threads, with the release bars and two DRC draws sharing the machine, and
``make`` ended with status 0. runs/signoff.csv is the file that this run wrote. Verdict lines (shortened):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  crossings    14 of 14 items passed, 360 s
   PASS  slack        72 of 72 items passed, 369 s
   PASS  bench        18 of 18 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1851 s
   PASS  ir           2 of 2 items passed, 1946 s
   PASS  gatesim      24 of 24 items passed, 2803 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 390 s   (signoff/pcc_listen_1_5.toml, power_mw=37.713)

The release bars (``signoff run signoff/pcc_1_5.toml --release -j 6``, working build) gave ``SIGNOFF PASS pcc: 30
passed; not applicable: antenna, rebuilt, levels, faults``, record 24 of 24, every figure equal to the release run's.

.. list-table:: Release 1.4 against release 1.5 (release runs)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup, func SS / TT / FF
     - +28.8 / +285.2 / +368.7 ps
     - +28.8 / +285.2 / +368.7 ps
   * - setup, listen SS / TT / FF
     - +95.0 / +391.4 / +552.3 ps
     - +94.9 / +391.4 / +552.1 ps
   * - setup, shift SS / TT / FF
     - +689.8 / +767.5 / +808.8 ps
     - +689.8 / +767.5 / +808.8 ps
   * - hold, every mode, SS / TT / FF
     - +27.3 / +19.0 / +11.7 ps
     - +27.3 / +19.0 / +11.7 ps
   * - clk_core insertion from clk_pll / clk_adc (SS), skew
     - 327.4 / 316.1 ps, 32.6 ps
     - 327.4 / 316.1 ps, 32.6 ps (14,346 sinks)
   * - selector phase, narrowest (func FF); sinks' low phase (SS)
     - 470.4 ps; 459.8 ps
     - 470.4 ps; 459.7 ps
   * - power of standard cells, func / listen (TT)
     - 22.6203 / 10.7751 mW
     - 22.6254 / 10.7786 mW
   * - IR, worst position (p = 35 um), VDD / VSS
     - 2.07 / 1.98%
     - 2.07 / 1.98% (the other positions and the 20 um grid as release 1.4's to 0.01%)
   * - placed cells, utilization, SLVT
     - 57,554, 49.52%, 9.1%
     - 57,572, 49.53%, 9.1%
   * - mutants, all / control
     - 29 of 30 / 14 of 20
     - 27 of 30 / 14 of 20

The project's own scripts on the release layout: ``make mode-switch`` PASS (three switches, no clk_core phase under
470 ps, the exact decision after the last); ``make reset-windows`` PASS (48 of 48, build 161 s, runs 152 s); ``make
eco-equiv-1-5`` EQUIVALENT; ``make eco-xcheck-1-5`` PASS (285 samples, none unknown); ``make check-floorplan`` 0
failures; ``make scan-flush`` PASS; the views' read-back gives the sign-off's worst slacks in every mode and corner.

DRC of the changed windows
--------------------------

``python3 flow/pcc/drc_windows.py --defs build/pcc_1_4/eco.def build/pcc_1_5/eco.def DRAWS...`` finds 12 windows that
the ECO changed (113 cells added, removed or moved, fill included, and 45 nets): (3,11) (3,12) (4,12) (6,15) (7,12)
(7,13) (7,14) (7,15) (8,12) (8,14) (9,12) (9,14). The default draw (the release run's and the release bars') took one
of them, (7,13). Seeds 1 to 10 (``signoff run signoff/pcc_1_5.toml --only drc --seed N``, working build) took the
other eleven, (4,12) and (9,12) only at seed 7 and seed 8. Every draw passed with no marker beyond the rules that
stock blocks break too (30,809 to 32,430 such markers a draw, in 11 to 14 rules).

Open and not checked
--------------------

- Review rows V2 and V3 (the register side's own reset at the send edge and at a read) are open and stated in the
  specification and the interface specification.
- The FIFO's write pointer is cleared by the core reset's synchronizer, whose fall can meet the pointer's window at
  the first clk_adc edge, so for one clk_adc cycle the pointer can hold a mix. The read side, also in reset, first
  samples the write pointer at the third clk_core edge after ``rst_core_n`` rises; at full rate with the minimum
  pulse of 0.15 ns that is about 2.04 ns after the fall against 2.00 ns for the clean clear, some tens of
  picoseconds, less the difference of the reset paths. This was reasoned from the RTL, not simulated.
- The seven new flops are not in the scan chains.
- ``make reset-windows`` ran listen mode and the synthesized netlists only.
