R04: clock trees and routing at 96 correlators
==============================================

The 96-cell netlist (50,782 cells synthesized) was taken through floorplan, scan swap, global placement, scan
stitching, repair, detailed placement, clock trees, routing, fill and the ECO stage. Timing below is the flow's own,
with all modes and both corners in one session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup, SS
     - Hold, FF
     - Notes
   * - detailed placement
     - 53,355 and 4,610 taps
     - 47.9%
     - +44.6 ps
     -
     - ideal clocks
   * - clock trees
     - 54,916
     - 48.6%
     - +25.1 ps
     - +10.0 ps
     - about 1,800 hold buffers over the tree and global route
   * - routing
     - 55,569 and 89,478 fill
     - 48.6%
     - +39.9 ps
     - +9.9 ps
     - 9 tracks over the adjusted capacity on 9 edges, none over the physical capacity; 0 router violations
   * - ECO
     - 55,569
     - 48.6%
     - +39.9 ps
     - +9.9 ps
     - nothing failed on sign-off's parasitics, so no change

The first tree hung the SRAM clock pins on upper-level nets of the clk_core tree and gave 85 ps of skew between the
SRAMs and the flops. The SRAM clock pins are now taken off before the tree is built and each is driven by its own
buffer beside its nearest leaf buffer, which gave 19 ps. The flow's constraints alone missed hold in listen and shift
by up to 55 ps at FF, so hold is repaired at SS and FF in all three modes together.

After stitching, ``scan_in`` reached the scan inputs of core flops, whose Liberty checks do not depend on ``scan_en``,
and those paths missed by 4.2 ns against the core clock and stalled every repair. The flow's constraints now cut
scan_clk from the functional clocks, and the sign-off constraints of func and listen bound the scan ports' paths by
one scan_clk period with their hold checks kept.

Measured by the project's own script (make measures) on sign-off's parasitics, with derates: clk_core insertion 263 ps
from clk_pll and 281 ps from clk_adc at SS, skew 22 ps in both, 14,329 sinks with the six SRAM clock pins. SLVT is
10.0% of the 55,569 logic cells.
