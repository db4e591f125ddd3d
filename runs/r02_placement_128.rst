R02: placement at 128 correlators
=================================

The first layout run took the 128-cell netlist through floorplan, scan swap, timing-driven global placement, repair,
detailed placement and global route at SS with ideal clocks. Neither the clock trees nor hold repair at FF were in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 215.0 x 165.5 um (1.30:1), 47.04% at the start
   * - Placed cells
     - 67,705, utilization 47.6%, SLVT 10.6%
   * - Worst setup, SS
     - func +14.4 ps, listen +668 ps, shift +668 ps
   * - Worst hold, SS, ideal clocks
     - +11.4 ps
   * - Global route
     - 695,395 um of wire, overflow on 16 vertical edges

The worst paths in func were the cell's chip select and 14-bit add (+14 ps), the statistic's one-cycle 14 x 14
product (+16 ps), and the broadcast group stage into the accumulators (+49 and +62 ps). The product was split over two
cycles in the RTL after this run. Placing the lanes in bands raised wire length from 463,000 to 695,000 um and
overflow from 0 to 16 edges, because the broadcast group registers carry no lane index in their names and were left
out of the bands. The run was not repeated at 128 once the array size was set to 96 (R01). The placement picture of
this run is doc/pcc_placement.png.
