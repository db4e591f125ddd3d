R01: first synthesis and the array size
=======================================

The first synthesis ran on the complete RTL at 128 correlators (four lanes), at SS with the locked clocks, registers
kept by name and the SRAM's Liberty view last. A second one ran at 96 correlators (three lanes) on the same RTL.

.. list-table::
   :header-rows: 1

   * - N_CORR
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - SLVT share
     - Worst slack, synthesis estimate
   * - 128
     - 64,925
     - 18,850
     - 15,108
     - 8.0%
     - +3 ps
   * - 96
     - 51,347
     - 14,543
     - 12,668
     -
     - -135 ps

The 128-cell netlist placed at 67,705 cells (R02). The correlator cell came out at 571 cells (116 registers, 68 um2),
larger than the plan's estimate of 344, because every flop of ASAP7 that has a scan twin has an inverting output and
the netlist keeps register polarity for the equivalence checks (166 of the 571 cells are inverters). 96 correlators
therefore come nearest the planned 50,000 placed cells, and the package sets three lanes. The 96-cell figures came
from RTL that was still changing (the CFAR ratio rule went in afterwards), so its slack estimate is not comparable;
the placed runs at 96 supersede it.

The cost is sweep time: 25,392 cycles at full rate and 12,728 in listen mode, 19,044 and 9,546 scaled to 128, under the
specification's 19,100 and 9,600, and a listen-mode decision after 27.2 symbol periods.
