R21: the register side's own reset at a clock edge, functional ECO of release 1.6 and its release run
=====================================================================================================

Release 1.5 still used the register side's own reset synchronizer output (``u_rst_reg``, which ``rst_reg_n`` clears
between clk_reg edges) as the synchronous reset of ``pcc_regs`` and in its send condition. A fall in the setup window
of a clk_reg edge let ``reg_ack``, the 32 ``reg_rdata`` flops, the send toggle and the enables of the send registers'
two clock gates resolve bit by bit. Release 1.6 takes that reset through a second two-flop synchronizer, holds the
FIFO's read side after a core reset until the write pointer is clean, and masks the core's configuration load from
flops only (specification, Resets and crossings and Functional ECO of release 1.6).

The cause, seen in simulation
-----------------------------

``make reset-windows`` now runs the routed netlist, with window models of the scan flops and of ICGx5 and ICGx8DC,
and has four new scenarios (tests/resets/README.rst). On release 1.5's routed netlist:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Reset under test
     - Release 1.5, edges -1 / 0 / +1, 8 seeds each
   * - read: a read of ID taken at the reset's edge
     - ``rst_reg_n``, 5 ns
     - 8 / 0 / 8: six reads acknowledged with part of ID (0x00034360, 0x50024300, 0x10014140, 0x40024020,
       0x50404260, 0x50420100), two with data on ``reg_rdata`` and no ``reg_ack``
   * - send: THRESHOLD 0x07F sent over 0x180 at the reset's edge
     - ``rst_reg_n``, 0.5 ns
     - 8 / 7 / 8: the core held THRESHOLD 0x1D3 from 5.1 to 35.1 ns after the fall (seed 8); the synthesized
       netlist, with one clock gate for the send registers, never mixed
   * - double: a second 0.1 ns pulse at the load edge of a send
     - ``rst_reg_n`` twice
     - 8 / 2 / 8: THRESHOLD 0x069, 0x055, 0x0F0, 0x08D, 0x03E, 0x193
   * - fifo: a core reset at a FIFO write, full rate, 0.15 ns
     - ``rst_core_n``
     - 8 / 8 / 8: equal counts; 0 to 2 partly cleared pointer values, clean at the next edge

The release 1.5 figures are 111 of 120 runs without the double scenario and 129 of 144 with it; the synthesized
netlist gives 112 of 120. The fifo scenario passes at zero delay: both pointers are last cleared 2,034 ps after the fall,
before the read side samples them, and the simulation has none of the reset paths' delays that set the margin in the
layout.

The change
----------

eco/rtl_1_6.patch: ``u_rst_reg_seen`` (``pcc_sync`` on clk_reg) behind ``u_rst_reg`` is the register side's reset,
so the side enters reset at the third clk_reg edge after the fall (fourth at a window) and leaves it four edges after
the rise; ``u_rd_peer_hold`` is cleared by the core reset as well as by the ingress reset; the core's load mask is
``u_rst_reg_core_seen`` alone. eco/bench_1_6.patch moves the bench's register reset checks to the new edges and adds a
read before the side enters reset to each short register reset. Release 1.5's RTL fails the patched bench in
reg_reset_release and in the short resets' before-entry and first-access checks; release 1.6's passes 18 of 18.

The review
----------

The first build (commit 29bb027, with the OR mask of release 1.5) passed a working sign-off (SIGNOFF PASS, 30 passed,
record 24 of 24) and was reviewed (doc/design_review.rst, W1 to W3). W1, two register resets close together, mixed
the core's configuration through the OR mask on release 1.5 and on that build; the mask became the seen copy alone
(9c8d6a3). W2, a register reset while clk_adc is stopped, loses or mixes the resend on both releases; the integration
notes now require clk_adc to run through a register reset. W3 restored a bench check that the first bench patch had
moved by one edge too many.

The ECO
-------

``make eco-1-6`` on release 1.5's database (MD5 checked): 5 cells added (``u_rst_reg_seen``'s two DFFHQNx1, two
inverters, the NOR2 of the FIFO hold), 2 removed (release 1.2's inverter of the FIFO hold, release 1.5's mask AND2),
11 nets routed by the script, no hold buffer, no SLVT swap, 0 wiring faults; worst setup and hold unchanged
(+20.7 and +12.0 ps in the flow's own timing). ``make eco-equiv-1-6``: EQUIVALENT. Goals set before the first trial:
8 added, 2 removed, 16 nets.

Release run
-----------

``make signoff THREADS=8`` on a fresh clone of 9c8d6a3 with an empty ``build/`` (a link to /var/cache) and an empty
home folder: status 0, 1 hour 32 minutes. ECO DEF MD5 9a5a4ae8e5b227ceacadd00bae68ff42, equal to the working build's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        72 of 72 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   reset-windows: 120 runs, 120 pass, 0 fail
   mode-switch: PASS
   flush: PASS
   check_floorplan: 0 failures

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R20)
     - Release 1.6
   * - setup func SS / TT / FF
     - +28.8 / +285.2 / +368.7 ps
     - the same
   * - hold SS / TT / FF
     - +27.3 / +19.0 / +11.7 ps
     - the same
   * - insertion clk_pll / clk_adc, skew (SS)
     - 327.4 / 316.1 ps, 32.6 ps
     - the same, 14,346 sinks
   * - selector low phase, func FF
     - 470.4 ps
     - the same
   * - standard cells, func / listen (TT)
     - 22.6254 / 10.7786 mW
     - 22.6257 / 10.7789 mW
   * - IR, worst position (p = 35 um)
     - 2.07% / 1.98%
     - the same
   * - placed logic cells, SLVT
     - 57,572, 9.1%
     - 57,575, 9.1%
   * - mutants
     - 27 of 30, 14 of 20
     - the same draw and survivors (6, 9, 19; 94, 97, 98, 101, 102, 107)

The release run's ``make reset-windows`` had the five scenarios of 9c8d6a3. The double scenario was added after it;
the whole check with six scenarios passes 144 of 144 runs on the working build's routed netlist, which has the release
run's DEF, and fails 15 of 144 on release 1.5's. ``make eco-xcheck-1-6``: PASS, 285 samples, none unknown.

``.ci/run`` on a fresh clone of 63ddfad with an empty ``build/`` and no home folder: status 0 in 18 minutes 20 s
on 8 threads (release 1.6's function checks and four-state check among them).

DRC of the changed windows
--------------------------

``python3 flow/pcc/drc_windows.py --defs build/pcc_1_5/eco.def build/pcc_1_6/eco.def DRAWS...`` finds 13 windows that
the ECO changed (25 cells added, removed or moved, fill included, and 13 nets): (3,11) (3,12) (4,7) (4,8) (4,9)
(4,10) (4,11) (4,12) (6,15) (7,14) (7,15) (8,15) (9,15). The release run's default draw took (4,11) and (9,15); seeds
1 to 8 on the working build took the rest, (4,9) only at seed 8. Every draw passed with no marker beyond the rules
that stock blocks break too.

Open and not checked
--------------------

- W2: a register reset while clk_adc is stopped in listen mode; closed by an integration requirement, not by design.
- The fifo scenario cannot show the margin that the FIFO change adds, because the simulation has no delays; the
  margin (about 1.9 ns) is derived in the specification.
- The two new flops are not in the scan chains. The release run's sign-off has no separate record check; the first
  build's working sign-off ran it (24 of 24).
- Mutant 6 survives as at release 1.5: the register side then resends the configuration after every acknowledge,
  which changes no port.
