.. |run| replace:: the release run

Aalenian-PCC integration notes
==============================

``pcc`` finds the unknown preamble code and PRF of an IEEE 802.15.4 HRP UWB signal for the listen-mode receiver of
the UWB combo chip. It is one flat hard block in ASAP7 with six fakeram_256x64 SRAMs, and one layout serves its three
modes. In func the core runs at 1.06 GHz from ``clk_pll``, in listen at 499.2 MHz from ``clk_adc``, and in shift
from ``scan_clk``.
The ports and registers are specified in the interface specification (Aalenian-PCC interface, sections Ports and
Registers), and the function in the specification (Aalenian-PCC specification).

Delivered views
---------------

``make views`` builds every view from the layout of the current release, release 1.6's functional ECO database, into
build/pcc_1_6/views/. That is the layout that the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 44

   * - View
     - File
     - Mode
     - Corner
     - How made
   * - Layout
     - ``pcc.gds``
     - all
     - all
     - GDS streamed from the ECO database by KLayout, filled as signed off with filler and decap cells
   * - Netlist
     - ``pcc.v``
     - all
     - all
     - Routed netlist written by the layout tool, without taps, fillers and decaps
   * - Netlist for LVS
     - ``pcc_lvs.v``
     - all
     - all
     - Written by the layout tool with the supply connections and every physical cell kept, for chip-level LVS
   * - Abstract
     - ``pcc.lef``
     - all
     - all
     - LEF written by the layout tool's abstract writer
   * - Timing models
     - ``pcc_func_SS.lib``, ``pcc_func_TT.lib``, ``pcc_func_FF.lib``, ``pcc_listen_SS.lib``, ``pcc_listen_TT.lib``,
       ``pcc_listen_FF.lib``
     - func, listen
     - SS, TT, FF
     - Liberty by the layout tool's timing-model writer on the parasitics below, one mode and corner a session,
       with the ports' driving cell left out
   * - Parasitics
     - ``pcc_SS.spef``, ``pcc_TT.spef``, ``pcc_FF.spef``
     - all
     - SS, TT, FF
     - SPEF by OpenROAD's extractor from the ECO database's DEF, as the sign-off extracts, with the kit's one set
       of RC rules and the platform's via resistances
   * - Constraints
     - ``pcc_func_SS.sdc`` and the like, one for each of func, listen and shift at each of SS, TT and FF
     - one each
     - one each
     - SDC written by OpenROAD after it read the project's constraints on the layout with the corner's cells and
       the parasitics above, with every value resolved, one mode and corner a session

The abstract holds the outline, the signal pins, the M7 supply straps as the VDD and VSS pins, and obstructions over
the whole outline on every metal the block uses, M1 to M7. The PLL keep-out is covered by these obstructions like the
rest of the outline.

After writing the views, ``make views`` reads every view but the GDS back and fails on any fault. The GDS is a copy of
the layout that the sign-off checks. The layout tool compares the abstract with the layout and reads the abstract and
both netlists as an integrator would (flow/pcc/views_check.tcl). The timer reads the routed netlist with the
parasitics of each corner, the constraints of each mode and corner and each timing model
(flow/pcc/views_check_timing.tcl).

The kit's RC rules hold a single model, so the extractor uses the same rules at every corner and the three SPEF files
hold the same wire parasitics. The corners of the timing models differ in their cells only.

The parasitics and the constraints are made as the sign-off makes its own, so the timer's read-back of the views gives
the sign-off's worst slacks. In |run| the two agree to 0.1 ps in every mode and corner, so each figure of the table is both. Another
extraction of the layout gives other wire loads: release 1.1's views, made with the layout tool's own extractor and
with constraints resolved at TT alone, read +22.7 ps of setup in func at SS and +92.2 ps in listen, against the
sign-off's +30.2 and +95.0 ps (runs, R14).

.. list-table:: Worst slack of the views' read-back and of the sign-off, |run|
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS, TT, FF
     - +28.8, +285.2, +368.7
     - +27.3, +19.0, +11.7
   * - listen
     - SS, TT, FF
     - +94.9, +391.4, +552.1
     - +27.3, +19.0, +11.7
   * - shift
     - SS, TT, FF
     - +689.8, +767.5, +808.8
     - +27.3, +19.0, +11.7

The timing models refer every arc to the block's clock ports, so the block's clock insertion delay is part of each
arc. The ports' driving cell was left out of the models because it would be counted into every arc. The chip's own
drivers and loads therefore apply to the models.

The timing-model writer leaves out every exception given with ``-through`` or ``-to``, and warns that the model may be
too tight. In the project's constraints these are the exceptions between clocks. They are the crossing bounds of one
clk_pll period, and in listen of one clk_adc period between clk_reg and clk_core, the 10 ns bounds of the scan ports'
paths in func and listen, and the hold false paths between asynchronous clocks. The models time those paths only as
far as they can be expressed without these exceptions. The reset bounds are given with ``-from`` alone and are not
among them.

The constraints stand alone. They source no other file, and each port delay names the register clock pin that it
refers to, chosen nearest the mean clock arrival at the file's corner as the sign-off chooses it. The pin can
therefore differ between the corners of one mode. They keep the BUFx2_ASAP7_75t_R driver on
every input and the 10 fF load on every output that the sign-off used. Shift has no timing model and is timed from
the netlist, the parasitics and the shift constraints.

The SRAM has a typical timing view only. The views and the sign-off use it at every corner, with 10% of derate on its
cell delays against 5% on the other cells. Any figure at SS or FF that includes an SRAM path or SRAM clock pin is
therefore an estimate, and this document marks such figures.

The six SRAMs are empty cells in the GDS, because the kit has no layout for fakeram_256x64. The chip's GDS merge must
supply their layout.

Pins
----

The block's outline in |run| is 202.722 x 157.200 um with its origin at the southwest corner. The signal pins are
rectangles 0.024 um wide that reach 0.084 um into the block from its edge. The ADC interface is on the west edge on
M4, ``clk_pll`` on the south edge on M5, and every other signal pin on the north edge on M5. No pin is on the east
edge.

The signal pin tables are generated by flow/pcc/pin_table.tcl from the PINS section of build/pcc_1_6/eco.def, the DEF
of the ECO database, of |run|, with ``tclsh flow/pcc/pin_table.tcl build/pcc_1_6/eco.def``. The DEF has 1,000 database units
a micron. A position is a pin centre along its edge, in um from the origin. A bus gets one row for each group of bits
that lie together, with its first and last position. The bits of a bus are not in bit order along the edge, and the
abstract gives each bit's place.

.. list-table:: West edge
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - Pin centres, y (um)
   * - ``adc_data[19:0]``
     - in
     - M4
     - 96.492 to 102.348
   * - ``adc_valid``
     - in
     - M4
     - 101.868
   * - ``rst_adc_n``
     - in
     - M4
     - 103.212
   * - ``clk_adc``
     - in
     - M4
     - 148.524

.. list-table:: North edge
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - Pin centres, x (um)
   * - ``scan_in[7:0]``
     - in
     - M5
     - 0.780 to 1.452
   * - ``scan_en``
     - in
     - M5
     - 1.548
   * - ``reg_wdata[31:28]``
     - in
     - M5
     - 1.644 to 1.932
   * - ``reg_addr[1:0]``
     - in
     - M5
     - 2.028 to 2.124
   * - ``rst_core_n``
     - in
     - M5
     - 42.828
   * - ``scan_mode``
     - in
     - M5
     - 47.052
   * - ``scan_clk``
     - in
     - M5
     - 47.148
   * - ``clk_reg``
     - in
     - M5
     - 47.244
   * - ``rst_reg_n``
     - in
     - M5
     - 50.796
   * - ``scan_out[7:0]``
     - out
     - M5
     - 52.524 to 53.676
   * - ``wake``
     - out
     - M5
     - 67.308
   * - ``reg_wdata[27:0]``
     - in
     - M5
     - 68.652 to 85.932
   * - ``reg_req``
     - in
     - M5
     - 68.748
   * - ``reg_we``
     - in
     - M5
     - 69.036
   * - ``reg_ack``
     - out
     - M5
     - 69.132
   * - ``reg_addr[7:2]``
     - in
     - M5
     - 72.204 to 72.684
   * - ``reg_rdata[31:0]``
     - out
     - M5
     - 74.124 to 88.524

.. list-table:: South edge
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - Pin centres, x (um)
   * - ``clk_pll``
     - in
     - M5
     - 169.740

The address bits 1:0 and the data bits 31:28, which the block ignores, sit at the west end of the north edge. So do
``scan_in`` and ``scan_en``, which had no load when the pins were placed because the chains are stitched later.

The supply pins are the block's vertical M7 straps, all 0.288 um wide: five full-height straps of each net at a pitch
of 40 um, and the straps that release 1.3 added, two lines of each net in every 40 um column and one west and one east
of the outer straps. The full-height straps span the core from its south to its north edge, so they stop short of the
outline's south and north edges. The added lines are made of pieces on M7 tracks within 2 um of each line's
position, each piece reaching from one M6 strap of its net to another, because signal wires hold M7 in places over
the logic; 41 pieces of VDD (1,347 um) and 40 of VSS (1,441 um). The LEF abstract's VDD and VSS pins cover every
piece, with 53 and 40 rectangles on M7.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Strap centres, x (um)
   * - VDD
     - M7
     - 0.288
     - 20.24, 60.24, 100.24, 140.24, 180.24
   * - VSS
     - M7
     - 0.288
     - 19.856, 59.856, 99.856, 139.856, 179.856

The strap centres are those of |run|.

.. list-table:: Supply pins added by release 1.3
   :header-rows: 1

   * - Net
     - Line position, x (um)
     - Pieces
     - Piece centres, x (um)
     - Length (um)
   * - VDD
     - 6.91
     - 1
     - 6.928
     - 150.9
   * - VDD
     - 33.57, 46.91
     - 3, 3
     - 32.848 to 35.472, 45.840 to 48.016
     - 151.5, 124.5
   * - VDD
     - 73.57, 86.91
     - 8, 6
     - 72.336 to 74.128, 86.224 to 87.568
     - 115.2, 136.2
   * - VDD
     - 113.57, 126.91
     - 5, 5
     - 112.080 to 114.000, 125.904 to 128.528
     - 130.5, 135.9
   * - VDD
     - 153.57, 166.91
     - 6, 6
     - 152.784 to 153.936, 165.648 to 168.592
     - 136.2, 136.2
   * - VDD
     - 193.57
     - 4
     - 192.144 to 195.408
     - 130.2
   * - VSS
     - 6.526
     - 1
     - 6.544
     - 150.9
   * - VSS
     - 33.186, 46.526
     - 2, 3
     - 33.232 to 34.192, 44.944 to 46.928
     - 145.8, 135.3
   * - VSS
     - 73.186, 86.526
     - 4, 4
     - 71.312 to 74.512, 85.648 to 88.464
     - 146.4, 146.4
   * - VSS
     - 113.186, 126.526
     - 4, 5
     - 111.952 to 113.168, 124.944 to 127.824
     - 135.6, 152.1
   * - VSS
     - 153.186, 166.526
     - 4, 4
     - 151.760 to 153.168, 165.776 to 168.208
     - 141.0, 141.0
   * - VSS
     - 193.186
     - 3
     - 192.528 to 195.152
     - 146.1

The pieces of one line overlap where one ends and the next begins on the same M6 strap, so a line's length can
exceed the core's height of 150.9 um. The pieces are listed by flow/pcc/eco_1_3.tcl in
build/pcc_1_3/reports/straps.txt.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's registers, not from the clock port. The chip's
clock at each port must therefore be balanced to the block's insertion delay, which the timing models include. An
input delay is the time the chip may take from the clock edge to the data at the port. An output delay is the time
the chip needs from the port to its capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``adc_data``, ``adc_valid``
     - func, listen
     - clk_adc
     - 1,000 ps and 0
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - func, listen
     - clk_reg
     - 4.0 ns and 0
     -
   * - ``reg_ack``, ``reg_rdata``, ``wake``
     - func, listen
     - clk_reg
     -
     - 4.0 ns and 0
   * - ``adc_data``, ``adc_valid``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - shift
     - scan_clk
     - 4.0 ns and 0
     -
   * - ``reg_ack``, ``reg_rdata``, ``wake``
     - shift
     - scan_clk
     -
     - 4.0 ns and 0
   * - ``scan_en``, ``scan_mode``
     - shift
     - scan_clk
     - 4.0 ns and 0
     -
   * - ``scan_in``
     - all
     - scan_clk
     - 4.0 ns and 0
     -
   * - ``scan_out``
     - all
     - scan_clk
     -
     - 4.0 ns and 0
   * - ``scan_en``, ``scan_mode``
     - func, listen
     - none
     - held at 0
     -
   * - ``rst_adc_n``, ``rst_core_n``, ``rst_reg_n``
     - all
     - none
     - at most 943 ps to the synchronizers and selector registers, no hold check
     -

In func and listen, the paths between the scan ports and the ends of the chains run on the functional clocks. They
are bounded by one scan_clk period of 10 ns without clock latency and keep their hold checks, because the scan-input
checks of the flops do not depend on ``scan_en``. The resets are asynchronous, so they are timed by that maximum
delay alone.

The constraints assume a BUFx2_ASAP7_75t_R driver on every input and a load of 10 fF on every output.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source at the chip
     - Frequency
     - Period
     - Setup uncertainty
     - Requirement
   * - ``clk_pll``
     - digital PLL
     - 1.06 GHz
     - 943 ps
     - 28 ps
     - Low whenever stopped, from power-up on. Running for every mode switch and while STATUS.FULL_RATE is 1.
   * - ``clk_adc``
     - ADC interface
     - 499.2 MHz
     - 2,003 ps
     - 60 ps
     - Always running while the receiver is powered.
   * - ``clk_reg``
     - always-on domain
     - 100 MHz
     - 10 ns
     - 300 ps
     - Always running.
   * - ``scan_clk``
     - tester
     - 100 MHz at most
     - 10 ns
     - 300 ps
     - Low whenever stopped, and low before ``scan_mode`` falls until it has fallen.

Hold uncertainty is 8 ps on every clock. clk_pll, clk_adc and clk_reg are asynchronous to each other. The function
holds for any phase between them, at the periods in the table within the tolerance of their sources. Other periods,
and so other ratios of clk_pll to clk_adc, are not supported. The chip supplies each clock at its port only, and the
block has its own clock selector and trees.

A clock gate in the core clock selector keeps its last enable while its clock is high. A clk_pll or scan_clk that
rests high can therefore hold the core clock high and stop the core, so the resting levels above are requirements,
not conventions. clk_adc must run for rst_adc_n and rst_core_n to be released, because the core clock runs from it
during and after a core reset.

The constraints define every clock with a 50% duty cycle at its port and give no separate allowance for duty-cycle
error. The core clock's phases follow those of its sources, so a short phase of clk_pll or clk_adc reaches the core.

The selector's OR3 falls more slowly than it rises, which shortens the low phase of clk_core. To balance it, the clock
tree script (flow/pcc/cts.tcl) puts an AND3 cell on the OR3's clk_pll input, whose slow edge is the rise, to keep both
phases at full rate above 470 ps.

The narrowest clk_core phase is computed by flow/pcc/check_phase.tcl (``make phase``, part of ``make signoff``). It
takes the routed layout's static rise and fall arrivals on the sign-off parasitics, in func and listen at SS, TT and
FF, and assumes a 50% duty cycle at the source port. The phase is computed at the selector output
(``u_clocks.u_core_or.u_cell/Y``) and, as information, at the clock pins of the registers and SRAMs. A selector phase
under 470 ps fails the check. The measured phases are given in the README's targets table.

The selector's full-rate phases lie within about 1 ps of 470 ps. They hold for a clk_pll with a 50% duty cycle at the
port, driven as the constraints assume (a BUFx2_ASAP7_75t_R, with a rise transition about 4 ps slower than its fall at
SS). Any duty-cycle error of the PLL and any difference between its rise and fall transitions at the port come off
these phases directly, so a chip whose PLL cannot hold each phase within 0.4 ps of half the period at the port will give
a clk_core phase under 470 ps. At the register clock pins the low phase is about 8 ps shorter again (462 ps at SS),
which the registers' own pulse-width checks allow with a wide margin.

The clk_pll pin is on the south edge at x = 169.740 um in |run|, about 10 um west of the PLL keep-out.

The block builds its clock trees from each clock port. The clk_core insertion delay from either source port, clk_pll
or clk_adc, to any sink may be at most 350 ps, and the skew at most 80 ps. The measured figures are given in the
README's targets table. The skew counts the six SRAM clock pins, so at SS and FF it is an estimate.

Resets
------

``rst_adc_n``, ``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each is asserted at once and released
through a synchronizer in its own domain, two edges of that domain's clock after the input rises. rst_adc_n is
released on clk_adc, rst_core_n on the core clock, which runs from clk_adc during a core reset, and rst_reg_n on
clk_reg. The register side takes rst_reg_n through a second synchronizer, so it enters reset at the third or fourth
clk_reg edge after the fall, answers requests as usual until then, and leaves reset four edges after the rise. The resets may be asserted and released in any order, and the block needs no sequence among them. clk_pll
need not run for any reset. clk_adc must run while rst_core_n rises and until the core is out of reset: the core
clears its result toggle only at a core clock edge, and if that comes after the register side has stopped masking the
core reset, SWEEPS counts a sweep that did not happen. In listen mode clk_adc must also run from the fall of rst_reg_n
until the core has taken the reset configuration, 20 clk_reg cycles after rst_reg_n rises: with clk_core stopped the
core can lose that resend or take a mix of it and the configuration sent before the reset.

Each reset input must stay low for at least its minimum pulse: 0.10 ns for ``rst_adc_n``, 0.15 ns for ``rst_core_n``
and 0.10 ns for ``rst_reg_n`` (Aalenian-PCC interface, section Resets, which gives their derivation from the kit's
pulse-width limits). Any pulse at or above it, however it falls against the clocks, takes the block through that reset
as the table below states. The testbench applies pulses of these minimums, of about one clk_core cycle and just under
one clk_reg cycle, in mid-traffic at full rate and in listen mode.

After all three resets the block is in listen mode with the registers at their reset values. A register request may
be presented in the first cycle after rst_reg_n rises, and it is acknowledged once the register side is out of reset.
The mode-switch test holds all three resets low for 20 clk_reg cycles.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Other domains
   * - ``rst_adc_n``
     - The ingress registers clear and ADC words are not taken. The FIFO is emptied.
     - The core sees no words and its clock keeps running. The first word after the reset restarts the folds and drops
       the sweep in progress. The registers are unaffected.
   * - ``rst_core_n``
     - Fold, sweep, CFAR and the core configuration take their reset values, and the FIFO is emptied. The clock
       selector returns to clk_adc, which keeps running through the reset, and STATUS.FULL_RATE reads 0.
     - The ingress drops ADC words during the reset. The register side keeps its contents and sends the whole
       configuration again once the core is out of reset. That switches the core back to full rate if CTRL.MODE is 1,
       which needs clk_pll. The reset raises no decision or sweep event, and a sweep near it is counted whole or lost
       whole (Aalenian-PCC interface, section Resets, gives the bounds).
   * - ``rst_reg_n``
     - Every register takes its reset value at the third clk_reg edge after ``rst_reg_n`` falls, or at the fourth if
       the fall meets the first edge's setup window, and from that edge ``reg_ack`` and ``wake`` stay low. A request
       taken before it is answered with the whole value of its register.
     - The core receives the reset configuration once the register side is out of reset. It returns to listen mode
       through a normal switch, which needs clk_pll, and restarts its folds if FOLD changed. A decision or sweep that
       completes during the register reset is lost.

``rst_core_n`` alone is therefore enough to restart the classifier.

Mode switch
-----------

Software switches the mode through CTRL.MODE (Aalenian-PCC interface, section Mode switch). Every write of CTRL also
writes MODE, so a write that changes WAKE_EN or FOLD must carry the present MODE.

To go to full rate, start the PLL, write CTRL with MODE 1, and read STATUS until FULL_RATE is 1. To go to listen,
write CTRL with MODE 0, read STATUS until FULL_RATE is 0, and only then stop clk_pll low. clk_pll must not stop while
STATUS.FULL_RATE is 1.

The selector stops the running clock after a high phase, so that clk_core rests low, and then starts the other one.
The steps from the register write follow, with the clock that counts each and its number of cycles. Each crossing into
another clock may take one more cycle of the receiving clock.

.. list-table:: Listen to full rate
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
   * - The write takes effect and the register side sends the configuration.
     - clk_reg
     - 1
   * - The core receives MODE.
     - clk_core, running from clk_adc
     - 3
   * - The clk_pll side sees the request and withdraws the grant from clk_adc.
     - clk_pll
     - 3
   * - The clk_adc side sees the withdrawal and stops its gate.
     - clk_adc
     - 3
   * - The clk_pll side sees clk_adc stopped and starts its gate.
     - clk_pll
     - 3
   * - STATUS.FULL_RATE reads 1.
     - clk_reg
     - 2

.. list-table:: Full rate to listen
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
   * - The write takes effect and the register side sends the configuration.
     - clk_reg
     - 1
   * - The core receives MODE.
     - clk_core, running from clk_pll
     - 3
   * - The clk_pll side sees the request and stops its gate.
     - clk_pll
     - 3
   * - The clk_pll side returns the grant to clk_adc.
     - clk_pll
     - 1
   * - The clk_adc side sees the grant and clk_pll stopped, and starts its gate.
     - clk_adc
     - 3
   * - STATUS.FULL_RATE reads 0, counted from the stop of the clk_pll gate.
     - clk_reg
     - 2

Added up at the nominal periods, a switch to full rate reaches STATUS.FULL_RATE about 48 ns after the write, and at
most about 64 ns. A switch to listen reaches it after about 36 ns, when the clk_pll side has already returned the
grant. A configuration send that is still waiting for the acknowledge of an earlier one can delay the start by up to
12 clk_reg and 6 clk_core cycles.

Until its gate stops, the core runs on the old clock in the old mode and goes on folding and sweeping. clk_core then
stops for a few cycles of the two sources, while ADC words that arrive wait in the FIFO. Two clk_core cycles after the
new clock starts, the core sees the new rate, restarts its folds and drops the sweep in progress without a result. The
first decision at the new rate therefore comes after two new folds and a sweep (Aalenian-PCC specification, section
Decision latency). The register port is served throughout.

In the mode-switch test of |run|, on the routed netlist without cell delays, each of the three switches read the new
STATUS.FULL_RATE 60 ns after the write, at the second STATUS read of a bench that reads STATUS every 30 ns. The longest
clk_core stop was 6.5 ns, and no clk_core phase was shorter than 470 ps. Without cell delays these figures show the
selector's sequencing only. The phases with cell and wire delays are those of the static check in the section Clocks.

Power
-----

The block's grid has M1 and M2 rails, horizontal M6 straps and vertical M5 straps at a pitch of 5.4 um, M5 straps over
the SRAMs' M4 supply pins, and the vertical M7 straps that are the supply pins (section Pins): five full-height straps
of each net 40 um apart and, since release 1.3, two more lines of each net in every 40 um column and one in each edge
column. Each M7 strap and piece is connected to every M6 strap of its net where it crosses it. The M6 straps are not
pins.

The chip grid must meet the block's M7 straps from horizontal M8 straps of each net at most 40 um apart over the whole
block, and connect to each M7 strap and piece of its net where it crosses it. The rows may lie at any position
relative to the block: no position rule applies. An M7 connection at the ends of the straps alone is not enough,
because the M7 and M5 straps would then carry the block's whole current over its height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M6 straps of VDD
     - 28, centred at y = 4.137 um and every 5.4 um above it
   * - M6 straps of VSS
     - 28, centred at y = 3.753 um and every 5.4 um above it
   * - M7 straps, south and north ends
     - y = 3.231 and 154.179 um
   * - Chip grid assumed
     - M8 straps of each net every 40 um, at any position, each meeting every M7 shape of its net that it crosses
   * - Feed points of the release's static IR figure
     - the crossings of M8 rows at y = 38.231, 78.231, 118.231 um (p = 35 um below) with the M7 shapes of each net,
       40 points of VDD and 43 of VSS, with an ideal supply at each
   * - Static IR drop limit
     - 3% per rail, the block's own share

A position p is the distance of the first M8 row above the M7 straps' south end; a grid every 40 um has p between 0
and 40 um. Release 1.6's drop at each position and with the 20 um grid that release 1.2 required, from the IR runs of
|run| (``make ir-positions``, run record R21):

.. list-table::
   :header-rows: 1

   * - Chip grid
     - M8 rows crossing the straps
     - VDD
     - VSS
   * - 40 um, p = 0
     - 4
     - 2.03%
     - 1.74%
   * - 40 um, p = 10
     - 4
     - 1.90%
     - 1.71%
   * - 40 um, p = 20
     - 4
     - 1.80%
     - 1.76%
   * - 40 um, p = 30
     - 4
     - 1.93%
     - 1.89%
   * - 40 um, p = 35
     - 3
     - 2.07%
     - 1.98%
   * - 40 um, p = 39
     - 3
     - 2.00%
     - 1.80%
   * - 20 um, rows at y = 10, 30, ..., 150 um
     - 8
     - 1.15%
     - 1.27%

The positions were sampled, not swept: between the samples the drop follows the length of the unfed ends, which is
longest at p = 35 to 39 um (three rows). The sign-off feeds the block at p = 35 um; the feed files are
signoff/feed/pcc_1_6_pNN.toml, written by ``make feeds``. The chip's drop down to these points comes on top of the
block's. Release 1.2, with the five straps alone, gave 3.02% to 3.59% at these positions (R15).

Power by mode
~~~~~~~~~~~~~

The sign-off command's power check gives the block's power on a workload of the testbench, run on the routed netlist
with its extracted parasitics at the signed-off periods, at the typical corner (TT, 0.7 V, 25 C). Each SRAM counts
at its Liberty power plus a fixed 3 mW, as the IR figure assumes, so the SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Workload
     - Core clock
     - Standard cells
     - SRAMs
     - Total
   * - func
     - the bench's workload run (two full-rate cases)
     - clk_pll, 943 ps
     - 22.6 mW
     - 36.1 mW
     - 58.7 mW
   * - listen
     - the bench's listen run (two listen-mode cases)
     - clk_adc, 2,003 ps
     - 10.8 mW
     - 26.9 mW
     - 37.7 mW

The figures are those of |run| (run record R21). Most of the block's registers are behind clock gates that open only
when they load, so the power depends on the traffic. The listen workload drives random values on ``adc_data[19:10]``,
which listen mode does not use but the ingress registers and the FIFO carry; by an estimate (R10) these bits take
under 0.1 mW, so a chip that holds them still saves little.

PLL keep-out
------------

The keep-out for the PLL is 20 x 24 um at the southeast corner of the core, from x = 179.692 to 199.692 um and from
y = 3.240 to 27.240 um in |run|. It has no rows and no cells, and the block has no wires on M1 to M4 inside it.

The block uses M5 to M7 over the keep-out. Its power straps on M5, M6 and M7 cross it, among them the M7 supply pins
at x = 180.24 um (VDD) and x = 179.856 um (VSS), and so do some of its signal and clock wires on M5 to M7. The abstract
obstructs M1 to M7 over the whole outline, the keep-out included.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched by location after global placement, so their
lengths and end flops can change whenever the block is placed again. Every scan flop of ASAP7 has an inverting output,
so a chain of odd length delivers its pattern inverted. The inverter pairs that repair adds in chain hops do not change
that. ``scan_out[i]`` is the last flop of its chain in every mode.

The table is taken from build/pcc_1_6/scan_chains.txt of |run|, which also names each chain's first and last flop.
The synchronizer flops of the resets and of the clock selector, and the third stage of the result toggle, are not in
the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - ``scan_out``
     - Clock roots, from ``scan_in``
   * - 0, 1, 4, 5, 6, 7
     - 1,845
     - inverted
     - clk_core
   * - 3
     - 1,845
     - inverted
     - clk_core, then the register clock
   * - 2
     - 1,845
     - inverted
     - clk_core, then the ingress clock

In scan mode the core clock, the ingress clock and the register clock are all scan_clk. clk_pll and clk_adc then
clock only the selector registers, which are outside the chains, and may run or stop.

.. list-table:: Shift protocol
   :header-rows: 1

   * - Step
     - Ports
   * - Enter scan mode
     - ``scan_mode`` 1, with scan_clk low
   * - Shift
     - ``scan_en`` 1, scan_clk at up to 100 MHz, 1,845 cycles
   * - Capture
     - ``scan_en`` 0, one scan_clk pulse
   * - Leave scan mode
     - scan_clk low, then ``scan_mode`` 0, with scan_clk held low until ``scan_mode`` has fallen

The shift constraints time the enable net, the shift paths and the capture paths at 10 ns. After a test the flops
hold the last pattern, so all three resets are asserted before the block is used again.

The 21 flops with an asynchronous reset are not in any chain. They are the 18 flops of the nine reset synchronizers and
the three clock selector registers. Nor are the eight synchronizer flops of the selector that run on clk_pll and
clk_adc alone.
