Aalenian-PCC integration notes
==============================

``pcc`` is a hard block for the listen-mode receiver of the UWB combo chip. It is delivered as GDS, an abstract LEF,
Liberty timing views at SS, TT and FF, the routed netlist, SPEF for each corner and one SDC for each mode, all built by
``make views`` into build/pcc/views/. The ports and registers are specified in doc/interface.rst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source at the chip
     - Frequency
     - Requirement
   * - ``clk_adc``
     - ADC interface
     - 499.2 MHz
     - always running while the receiver is powered
   * - ``clk_pll``
     - digital PLL
     - 1.06 GHz
     - low whenever stopped, from power-up on; running for any mode switch and while CTRL.MODE is 1
   * - ``clk_reg``
     - always-on domain
     - 100 MHz
     - always running
   * - ``scan_clk``
     - tester
     - 100 MHz
     - low whenever stopped, and low before and after ``scan_mode`` falls

A clock gate in the core clock selector keeps its last enable while its clock is high. A clk_pll or scan_clk that
rests high can therefore hold the core clock high and stop the core, so the resting levels above are requirements,
not conventions. clk_pll and clk_adc are asynchronous to each other and to clk_reg. The block has its own clock
selector and trees; the chip supplies each clock at its port only.

Mode changes are made by software through CTRL.MODE (doc/interface.rst). The chip must not stop clk_pll while
STATUS.FULL_RATE is 1, and should turn the PLL on before writing MODE = 1 and off only after STATUS.FULL_RATE reads 0.

Resets
------

The three resets are asynchronous, active low, and may be asserted and released independently in any order. Each is
synchronized inside the block. The block needs no reset sequence; ``rst_core_n`` alone is enough to restart the
classifier, and the register side then sends its configuration again.

Port timing
-----------

The specification's port budgets are: 1,000 ps of input delay on ``adc_data`` and ``adc_valid`` against clk_adc, and
4.0 ns of input and output delay on the register port and ``wake`` against clk_reg. Port delays count from the mean
clock arrival at the block's registers, so the chip's clock at each port must be balanced to the block's insertion
delay, which the Liberty views give. The views assume a BUFx2 driver and a 10 fF load at every port.

Power
-----

The grid has M1 and M2 rails and straps on M5 and M6. The chip grid must cross the block every 40 um at most and
connect to every M6 strap of VDD and VSS where it crosses it; the sign-off feeds the block at exactly these points
(signoff/pcc.toml, [power] sources, 140 points a net). The static IR drop limit of 3% is the block's own share; the
chip's drop down to these points comes on top of it. Fed on only four straps a net at the same pitch, the block's drop
was 4.4 and 4.6%.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after global placement. Every scan flop
of ASAP7 has an inverting output, so a chain of odd length delivers its pattern inverted. Inverter pairs that repair
adds in chain hops do not change that. The flow writes each chain's end flops to build/pcc/scan_chains.txt, because
they move whenever the block is placed again.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - ``scan_out``
     - Clock roots, from ``scan_in``
   * - 0, 1, 4, 6
     - 1,843
     - inverted
     - clk_core
   * - 3
     - 1,843
     - inverted
     - clk_core, then the register clock
   * - 5, 7
     - 1,844
     - true
     - clk_core
   * - 2
     - 1,844
     - true
     - clk_core, then the ingress clock

The 21 flops with an asynchronous reset (reset synchronizers and clock selector registers) and the eight selector
synchronizer flops on clk_pll and clk_adc are not in any chain.

Floorplan
---------

The ADC pins are on the west edge, ``clk_pll`` on the south edge beside the PLL keep-out at the southeast corner, and
every other pin on the north edge. The keep-out (20 x 24 um) has no cells and no routing below M5, so the chip may
route over it on M5 and above. Signals route on M1 to M7.
