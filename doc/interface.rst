Aalenian-PCC interface
======================

This is what is seen at the ports and registers of ``pcc``, given fully enough to verify the block from. The function
behind it is in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_adc``
     - in
     - 1
     -
     - west
     - ADC interface clock, 499.2 MHz, always running
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - west
     - ingress reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - west
     - ``adc_data`` holds samples
   * - ``adc_data``
     - in
     - 20
     - clk_adc
     - west
     - two samples: bits 9:0 the earlier, 19:10 the later, I in the low five bits of each, two's complement
   * - ``clk_pll``
     - in
     - 1
     -
     - south
     - PLL clock, 1.06 GHz; low whenever stopped
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register clock, 100 MHz, always running
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - north
     - request
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - north
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - north
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - north
     - read data, valid with ``reg_ack``
   * - ``wake``
     - out
     - 1
     - clk_reg
     - north
     - a decision is waiting (DECIDED and WAKE_EN)
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan clock, 100 MHz, shift only; low whenever stopped
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - 1 to shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - north
     - scan chain outputs, each the last flop of its chain in every mode

Clocks
~~~~~~

``clk_pll`` and ``scan_clk`` must be low whenever they are stopped, from power-up on, and ``scan_clk`` must be low
before ``scan_mode`` falls and until it has fallen. A clock gate holds its last enable while its clock is high, so a
clock that rests high can hold clk_core high. ``clk_pll`` must run for a mode switch in either direction, and must not
stop while the core runs on it.

ADC interface
-------------

``adc_data`` is taken at each rising edge of ``clk_adc`` where ``adc_valid`` is 1. The ADC's signal time runs on without
a break, so the block treats every cycle with ``adc_valid`` low, after the first valid word since the ingress left
reset, as lost sample time. The next valid word then restarts the folds and drops the sweep in progress, as does a word
that found the FIFO full. At full rate both samples of a word are used, in listen mode only bits 9:0.

Register port
-------------

The port is synchronous to ``clk_reg``. The requester drives ``reg_req`` high with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until it sees ``reg_ack``. The block raises ``reg_ack`` for exactly one cycle, in
the cycle after it first sees ``reg_req``, or, for the first request after a register reset, in the cycle after its
reset ends. A write takes effect at that edge, and a read's
``reg_rdata`` is valid in the same cycle. ``reg_rdata`` is zero in every other cycle. The block ignores ``reg_req`` in
the cycle of ``reg_ack``, so a new request can be presented from the cycle after it. The block acknowledges no request
while the register side is in reset.

Every address acknowledges. Bits 1:0 of the address are ignored. A read of an unused address or bit returns 0, and a
write to it has no effect.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 31:8 0x504343, 7:0 N_CORR
     - 0x504343xx
     - identification and correlator count
   * - 0x04
     - CTRL
     - RW
     - 0 MODE, 1 WAKE_EN, 6:4 FOLD
     - 0x00000002
     - MODE 1 requests full rate, 0 listen. WAKE_EN lets DECIDED drive ``wake``. FOLD is FOLD_SYMBOLS - 1
   * - 0x08
     - THRESHOLD
     - RW
     - 11:0
     - 0x180
     - CFAR threshold on a code's peak-to-mean ratio Q, in units of 1/16 (24.0)
   * - 0x0C
     - PEAK_FLOOR
     - RW
     - 27:0
     - 0x0000400
     - least peak score that can pass
   * - 0x10
     - STATUS
     - RO, W1C
     - 0 DECIDED, 1 OVERRUN, 4 FULL_RATE
     - 0 (FULL_RATE as the selector)
     - DECIDED: a decision is held in RESULT and SCORE (write 1 to clear). OVERRUN: a decision was dropped while DECIDED
       was set (write 1 to clear). FULL_RATE: the core runs on clk_pll (read only)
   * - 0x14
     - RESULT
     - RO
     - 4:0 CODE, 5 PRF, 14:8 PHASE, 20:16 OFFSET, 31:21 HYPOTHESES
     - 0
     - the held decision: code index 1 to 24, PRF (1 for 64 MHz, codes 9 to 24), peak phase and offset, and the number
       of scores of that code
   * - 0x18
     - SCORE
     - RO
     - 27:0
     - 0
     - peak score of the held decision
   * - 0x1C
     - SWEEPS
     - RO
     - 15:0
     - 0
     - completed sweeps since the register reset, modulo 65,536
   * - 0x20
     - SWEEP_CYCLES
     - RO
     - 15:0
     - 0
     - clk_core cycles of the last completed sweep, from its first fold read to its result

A decision updates RESULT and SCORE together, and sets DECIDED, only while DECIDED is clear. A decision that arrives
while DECIDED is set is dropped and sets OVERRUN. Every completed sweep, with or without a decision, increments SWEEPS
and updates SWEEP_CYCLES. SWEEPS and SWEEP_CYCLES of a sweep and DECIDED, RESULT and SCORE of its decision, or
OVERRUN, are updated at the same clk_reg edge. ``wake`` is a register output, high while DECIDED and WAKE_EN are both 1.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of 1 to DECIDED in the same cycle as a new decision
     - The clear is applied first, so the new decision is held, DECIDED stays set, ``wake`` stays high, and OVERRUN is
       not set.
   * - A write of 1 to OVERRUN in the same cycle as a decision that is dropped
     - The clear is applied first, so the dropped decision leaves OVERRUN set.
   * - A read of RESULT or SCORE while a decision arrives
     - A read returns the register either before or after the update, never a mix. RESULT and SCORE read in two
       accesses belong to one decision, because neither changes while DECIDED is set.
   * - A write of CTRL, THRESHOLD or PEAK_FLOOR while an earlier one is still on its way to the core
     - The core receives the newest values, at the latest 12 clk_reg cycles and 6 clk_core cycles after the last write.
       Intermediate values may be skipped.
   * - A write of THRESHOLD or PEAK_FLOOR during a sweep
     - The sweep in progress keeps the values it sampled at its start; the next sweep uses the new ones.
   * - A write of FOLD during a sweep
     - When the core receives a changed FOLD it restarts the folds and drops the sweep in progress.
   * - A write of MODE during a switch
     - The selector finishes the switch in progress and then follows the newest request. A request that is reversed
       before it reaches the selector may cause no switch.
   * - Two writes to the same register in consecutive requests
     - They take effect in order; the second value remains.
   * - A request while ``rst_reg_n`` falls
     - A request taken before the register side enters reset (Resets) is acknowledged with the whole value, and a
       write taken there is sent to the core whole. A request still pending when the register side enters reset is
       taken at its first edge out of reset. A request is never acknowledged with part of its data.

Mode switch
~~~~~~~~~~~

Writing CTRL.MODE requests a switch. The clock selector stops the running clock at a low phase and then starts the other
one, so clk_core has no phase shorter than the shorter phase of its two sources (471 ps at full rate). clk_core is
stopped for a few cycles of each source during the switch. The core then restarts its folds and drops the sweep in
progress. STATUS.FULL_RATE follows the selector within four clk_reg cycles of the switch.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain, two edges after the
reset input rises. The ingress and the core therefore act from the third edge of their clock after the rise, or from
the second or the fourth if the rise meets the synchronizer's removal or recovery window at an edge. The register side
takes its reset through a second synchronizer, so that it enters and leaves reset at clk_reg edges, and acts from the
fifth clk_reg edge after ``rst_reg_n`` rises (the fourth or the sixth at a window). A request pending then is taken at
that clk_reg edge and acknowledged in the cycle after it, and the first ADC word taken after ``rst_adc_n`` is the one at
the ingress's first edge out of reset.

A reset input must stay low for at least its minimum pulse below, and any pulse at or above it takes the block through
that reset as the table states. Each minimum is the kit's pulse-width limit on the reset
synchronizers' pins at SS, with the pulse's shrink through the input buffer under 5% OCV, and at least 40% of margin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Limit at the worst pin, SS
   * - ``rst_adc_n``
     - 0.10 ns
     - 70 ps (63 ps at the pin, 7 ps of shrink)
   * - ``rst_core_n``
     - 0.15 ns
     - 107 ps (101 ps at the pin, 6 ps of shrink)
   * - ``rst_reg_n``
     - 0.10 ns
     - 59 ps (52 ps at the pin, 7 ps of shrink)

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Other domains
   * - ``rst_adc_n``
     - The ingress registers clear and ADC words are not taken. The FIFO is emptied.
     - The core sees no words, its clock keeps running, and the first word after the reset restarts the folds and drops
       the sweep in progress. Registers are unaffected.
   * - ``rst_core_n``
     - Fold, sweep, CFAR and the core configuration take their reset values. The FIFO is emptied. The clock selector
       returns to clk_adc, which keeps running through the reset. After a pulse shorter than a clk_adc cycle at full
       rate, or during a switch to it, the selector can still follow the request for full rate from before the reset
       for a few clk_pll cycles. clk_core then stops once more for a few clk_adc cycles and resumes on clk_adc. The
       folds restart a second time if an ADC word finds the FIFO full during the stop.
     - Ingress drops ADC words from the fall until the fourth clk_adc edge after ``rst_core_n`` rises. The register side
       keeps its contents, holds the core reset until the fourth clk_reg edge after ``rst_core_n`` rises, and then sends
       the whole configuration again, which switches the core back to full rate if CTRL.MODE asks for it. No decision or
       sweep event is raised by the reset. A sweep is counted whole or lost whole: SWEEPS, SWEEP_CYCLES, DECIDED, RESULT
       and SCORE, or OVERRUN, all take it or all keep their values. Every sweep whose result is ready in the core less
       than 0.8 clk_reg cycles (8 ns) before ``rst_core_n`` falls is lost, and every sweep whose result is ready more
       than 2.2 cycles (22 ns) before it is counted. Between the two either can happen. The bounds allow for the reset
       input's path to its synchronizers, which the constraints hold under 943 ps, for the clock insertion delays and
       for a synchronizer stage that resolves late.
   * - ``rst_reg_n``
     - The register side enters reset at the third clk_reg edge after ``rst_reg_n`` falls, or at the fourth if the
       fall meets the setup window of the first, and every register takes its reset value at that edge. From it
       ``reg_ack`` and ``wake`` stay low until the register side is out of reset. Before it the port works as before
       the fall: a request taken there is acknowledged with the whole value of its register, a write takes effect, and
       a configuration can be sent to the core.
     - The core receives the reset configuration once the register side is out of reset, so it returns to listen mode
       through a normal switch and restarts its folds if FOLD changed. The register side sends it at the fifth to
       eighth clk_reg edge after ``rst_reg_n`` rises, and the core takes it at the third or fourth clk_core edge after.
       Until then the core keeps the configuration that it last took, or takes that of a write still on its way, each
       whole. A decision or sweep that completes while the register side is in reset is lost.

The first request after any reset is served normally: a request presented in the first cycle after ``rst_reg_n`` rises
is acknowledged once the register side is out of reset.

Scan
----

In scan mode (``scan_mode`` 1) clk_core, the ingress clock and the register clock are all ``scan_clk``, and the eight
chains shift from ``scan_in`` to ``scan_out`` while ``scan_en`` is 1. Every scan flop of ASAP7 has an inverting output,
so each chain inverts once a flop. The chains are stitched by location in the layout; their lengths, inversions and
end flops are listed in the integration notes (doc/integration.rst).
