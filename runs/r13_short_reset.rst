R13: short reset pulses on release 1.1, the cause and the fix
=============================================================

Release 1.1's specification asked for ``rst_core_n`` to stay low for two clk_reg cycles, because a shorter pulse could
raise a false sweep event, and gave no minimum for the other two resets. The bench patch of release 1.2
(eco/bench_1_2.patch) adds short pulses to the three reset runs of the locked bench, aimed at the window in which the
fault shows, and asserts each reset's own row of the reset table (interface specification, Resets). It only adds: every
existing check stays. The new cases are listed in tb/README.rst.

Failing cases on release 1.1's RTL
----------------------------------

``make eco-source ECO_PATCHES=eco/bench_1_2.patch`` put the new bench beside release 1.1's RTL, and ``signoff run
signoff/pcc_1_2.toml --only design,bench -j 4`` ran it. Ten of the 12 runs passed, and reset_core and reset_adc
failed:

.. code-block:: text

   CHECK core_short_decided_no_event FAIL  SWEEPS 4, 3 before, STATUS 0x13, 0x11 before, wake 1
   CHECK core_short_min_no_event  FAIL  SWEEPS 6, 5 before, STATUS 0x11, 0x10 before, wake 1
   CHECK core_short_core_cycle_no_event FAIL  SWEEPS 8, 7 before, STATUS 0x11, 0x10 before, wake 1
   CHECK core_short_reg_cycle_no_event FAIL  SWEEPS 10, 9 before, STATUS 0x11, 0x10 before, wake 1
   CHECK core_listen_min_no_event FAIL  SWEEPS 12, 11 before, STATUS 0x01, 0x00 before, wake 1
   CHECK core_listen_core_cycle_no_event FAIL  SWEEPS 14, 13 before, STATUS 0x01, 0x00 before, wake 1
   CHECK core_listen_reg_cycle_no_event FAIL  SWEEPS 16, 15 before, STATUS 0x01, 0x00 before, wake 1
   CHECK adc_short_pointer_4ps_result FAIL  code 9 prf 1 phase 78 offset 5 hyp 1016, expected code 9 prf 1 phase 50 offset 7 hyp 1016
   CHECK adc_short_pointer_11ps_result FAIL  code 9 prf 1 phase 68 offset 3 hyp 1016, expected code 9 prf 1 phase 40 offset 5 hyp 1016

Every ``rst_core_n`` pulse with both edges between two clk_reg edges and the result toggle high counted a sweep that
never ran and raised DECIDED and ``wake`` for the decision held from the last sweep, or OVERRUN when DECIDED was
already set: at the minimum pulse, at one clk_core cycle and just under one clk_reg cycle, at full rate and in listen
mode. The existing two-cycle case (``core_reset_shortest``) still passed. Two ``rst_adc_n`` pulses of 0.1 ns at full
rate, each starting just after a clk_adc edge with clk_pll rising 4 and 11 ps after its end, gave the right code at a
wrong phase and offset in the next sweep; the case with clk_pll 22 ps after the end passed. The register reset cases
all passed.

Cause
-----

A core reset clears the result toggle (``u_core_cfg.held_toggle``) at the first clk_core edge of the reset. The
register side synchronizes the toggle through two flops that took no reset and masked events only while its own view
of the core reset was low, which ends at the second clk_reg edge after ``rst_core_n`` rises. When the pulse and the
clear fall between the same two clk_reg edges, the toggle's fall reaches the second flop at that second edge, the mask
ends there too, and the next edge counts the change as a sweep. A pulse that spans a clk_reg edge keeps the mask one
edge longer, which is why two cycles were enough.

The FIFO had the same kind of fault on its read side. A reset of the ingress clears the write pointer at the first
clk_adc edge in reset, while the read side's view of ``rst_adc_n`` ends two clk_core edges after the input rises. At
full rate two clk_core cycles (1.886 ns) are shorter than one clk_adc cycle (2.003 ns), so a pulse under 0.117 ns that
starts just after a clk_adc edge lets the read side take the old write pointer, read stale words, and shift the folds.

Fix
---

The RTL patch (eco/rtl_1_2.patch) changes two units, each through the existing wrappers:

- ``pcc_regs``: the result synchronizer's flops take the register side's view of the core reset as their synchronous
  reset, so they hold the toggle's reset value, 0, until the core has cleared the toggle.
- ``pcc_adc_fifo``: a ``pcc_reset_sync`` on the read side keeps the read side clear for two more clk_core edges after
  its view of the ingress reset ends, four in all (3.8 ns at full rate against the 2.0 ns in which the write side
  clears its pointer).

The write side's view of ``rst_core_n`` lasts two clk_adc cycles, which cover the read side's first clk_core edge, and
a short register reset can only make the core take the configuration that it was last sent once more; the bench's
register reset cases show no effect of either.

The minimum pulses in the specification now come from the kit alone. At SS on the routed layout, with sign-off's
parasitics and 5% OCV on the input buffer, the worst reset pins need these pulses at the ports; the specification
states the last column.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pins reached
     - Worst pin, transition
     - Pulse limit at the pin
     - Shrink
     - At the port, SS / TT / FF
     - Specified
   * - ``rst_adc_n``
     - 4 RESETN
     - ``u_clocks.u_rst_adc.stage1_q``, 56 ps
     - 62.8 ps
     - 6.9 ps
     - 69.7 / 43.2 / 33.3 ps
     - 0.10 ns
   * - ``rst_core_n``
     - 10 RESETN
     - ``u_clocks.u_rst_core_adc.stage2_q``, 100 ps
     - 100.9 ps
     - 6.0 ps
     - 106.8 / 69.9 / 51.4 ps
     - 0.15 ns
   * - ``rst_reg_n``
     - 4 RESETN
     - ``u_clocks.u_rst_reg.stage2_q``, 42 ps
     - 51.7 ps
     - 7.3 ps
     - 59.0 / 38.5 / 26.6 ps
     - 0.10 ns

The limits are the kit's min_pulse_width tables of DFFASRHQNx1 on RESETN, read at the pin's transition; the timer's own
pulse-width report covers only clock pins, so these figures rest on that table. They were read on release 1.1's
layout; the ECO changes no net between a reset port and its synchronizers.

Runs on the patched RTL
-----------------------

With both patches (``make eco-source``), ``signoff run signoff/pcc_1_2.toml --only design,bench,coverage -j 6``
passed all 12 runs in 20.7 s of simulation (17.2 s at release 1.1), with 100% of lines and 99.7% of branches. The three reset runs
check 59, 120 and 54 items, against 19, 31 and 26 at release 1.1.

``signoff run signoff/pcc_1_2.toml --only mutants -j 4`` on the patched RTL caught 28 of 30 mutants over all modules
and 14 of 20 in control logic, with one more proved equivalent, against bars of 26 and 14; the survivors are release
1.1's (6, 19, 94, 97, 99, 102, 103, 108). Survivor 19 was traced in simulation this time: it flips bit 2 of lane 0's
held offset in the CFAR in every cycle that does not load it, and in all twelve runs the merge reads that offset in
the cycle after it is loaded, before the first flip (1,638 reads, none different). Survivor 94 now names lane 2, which
is idle in the last group of each PRF at three lanes; with its flag stuck at the all-ones start the CFAR merges an
idle lane's zero sum and count, which gives a ratio of 0 and the same results in value and time. Neither survivor
changes what the interface specification fixes at the ports, so no case was added for them; tb/README.rst gives the
reason for each survivor. The control figure stays at its bar.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - false sweep events from a short core reset
     - 7 of 7 cases
     - 0
   * - wrong decisions after a 0.1 ns ingress reset
     - 2 of 3 aimed cases
     - 0
   * - bench runs passing
     - 10 of 12 (new bench)
     - 12 of 12
   * - bench simulation time
     - 17.2 s (old bench)
     - 20.7 s
   * - specified minimum pulse of ``rst_core_n``
     - two clk_reg cycles (20 ns)
     - 0.15 ns

Not checked: the pulses only in zero-delay RTL simulation and in the sign-off's gate simulation, not with cell and wire
delays; a pulse under the kit's limit, which the specification excludes.
