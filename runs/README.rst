Runs
====

One row per run that decided something. Setup slack (WNS, TNS) is at SS in func, hold at FF (worst mode), both the
flow's own figures unless the row is a sign-off run. Overflow is global-route tracks over the adjusted capacity, DRC
the router's violations. Area is the synthesized or placed cell area with the SRAMs. The records explain each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, 128 correlators
     - R01
     - synthesis
     - +3 ps (estimate)
     - 0
     -
     -
     -
     - 15,108
   * - synthesis, 96 correlators
     - R01
     - synthesis
     - -135 ps (estimate)
     - -65.6 ns
     -
     -
     -
     - 12,668
   * - placement, 128
     - R02
     - global route
     - +14.4 ps
     - 0
     - +11.4 ps (SS, ideal)
     - 16
     -
     - 67,705 cells
   * - reference model, CFAR rule
     - R03
     - model
     -
     -
     -
     -
     -
     -
   * - layout, 96, detailed placement
     - R04
     - detailed placement
     - +44.6 ps
     - 0
     -
     -
     -
     - 53,355 cells
   * - layout, 96, clock trees
     - R04
     - clock trees
     - +25.1 ps
     - 0
     - +10.0 ps
     -
     -
     - 54,916 cells
   * - layout, 96, routed and ECO
     - R04
     - GDS
     - +39.9 ps
     - 0
     - +9.9 ps
     - 9
     - 0
     - 55,569 cells
   * - sign-off runs 1 to 3
     - R05
     - sign-off
     - +56.7 ps (run 3)
     - 0
     - +9.3 ps
     -
     - 0
     - 55,569 cells
   * - whole sign-off at a2da5d1
     - R06
     - sign-off
     - +35.1 ps
     - 0
     - +9.7 ps
     -
     - 0 router, 1 deck marker
     - 55,813 cells
