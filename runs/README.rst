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
   * - signals on M2 to M7, 6730db7
     - R07
     - GDS
     - +41.0 ps
     - 0
     - +9.6 ps
     - 2
     - 0
     -
   * - sign-off at 2761ae1, M7 supply pins and duty balance
     - R08
     - sign-off
     - +52.9 ps
     - 0
     - +7.9 ps
     -
     - 0 router, 0 deck markers
     - 56,065 cells
   * - IR feed of a chip grid, M8 every 40 and 20 um
     - R09
     - sign-off ir
     -
     -
     -
     -
     -
     - 56,340 cells
   * - release run at d62d43d
     - R09
     - sign-off
     - +52.9 ps
     - 0
     - +11.6 ps
     -
     - 0 router, 0 deck markers in seven draws
     - 56,340 cells
   * - power of release 1.0, listen mode and full rate
     - R10
     - sign-off power
     -
     -
     -
     -
     -
     - 56,340 cells
   * - clock gating, trees ahead of the gates only (round 2)
     - R11
     - sign-off slack
     - +29.2 ps
     - 0
     - -18.6 ps
     -
     -
     -
   * - clock gating, gates' nets held (round 4)
     - R11
     - sign-off slack, clocks
     - +41.7 ps
     - 0
     - +10.6 ps
     -
     -
     -
   * - clock gating, gates split by place (round 5)
     - R11
     - sign-off slack, clocks
     - +46.2 ps
     - 0
     - +12.1 ps
     -
     -
     -
   * - clock gating, gates at their registers' centre (round 6)
     - R11
     - sign-off slack, clocks, power
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     -
     -
   * - release run at fd3a95f (release 1.1)
     - R12
     - sign-off
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router, 0 deck markers in 19 draws
     - 57,263 cells
   * - short reset pulses, new bench on release 1.1's RTL
     - R13
     - bench
     -
     -
     -
     -
     -
     -
   * - functional ECO, register side's fix only
     - R14
     - sign-off
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router, 0 deck markers
     - 57,263 cells
   * - functional ECO with the FIFO's fix
     - R14
     - sign-off without the function checks
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router, 0 deck markers
     - 57,268 cells
   * - release run at d3548b6 (release 1.2)
     - R14
     - sign-off
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router, 0 deck markers in 19 draws
     - 57,268 cells
   * - release 1.2 at six positions of a 40 um chip grid
     - R15
     - sign-off ir
     -
     -
     -
     -
     -
     - IR 3.02% to 3.59%, fail
   * - metal-only ECO, trial
     - R15
     - sign-off ir, frozen, goals, routing, slack
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router
     - 57,268 cells; IR 1.71% to 2.07%
   * - release run at 3a90e95 (release 1.3)
     - R16
     - sign-off
     - +30.2 ps
     - 0
     - +12.1 ps
     -
     - 0 router, 0 deck markers in 19 draws
     - 57,268 cells; IR 2.07% at p = 35 um
   * - reference model over arrival time, both rules
     - R17
     - model/arrival_table.py
     -
     -
     -
     -
     -
     - 1,352 wrong first sweeps of 110,016 under release 1.3's rule, 1 under the balance rule
   * - functional ECO, trials 1 to 9
     - R18
     - make eco-1-4, own timing; sign-off frozen, equiv, slack at trial 8 and 9
     - +28.8 ps (trial 9)
     - 0
     - +11.7 ps
     -
     - 0 router
     - 57,554 cells
   * - release run at 4494f68 (release 1.4)
     - R18
     - sign-off
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 router, 0 deck markers in the default draw and seeds 1 to 9
     - 57,554 cells; IR 2.07% at p = 35 um
   * - release bars and DRC seeds 10 to 22 on release 1.4's layout
     - R18
     - sign-off, ``--release`` and ``--only drc``
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 deck markers in 23 draws
     - 57,554 cells
   * - functional ECO of release 1.5, trials 1 to 5
     - R19
     - make eco-1-5, own timing; sign-off frozen, equiv, rtl, slack at trials 4 and 5
     - +28.8 ps (trial 5)
     - 0
     - +11.7 ps
     -
     - 0 router
     - 57,572 cells
   * - reset windows on the synthesized netlists of releases 1.4 and 1.5
     - R19
     - make reset-windows
     -
     -
     -
     -
     -
     - 36 of 48 runs pass on release 1.4, 48 of 48 on release 1.5
   * - release run at 43c292f (release 1.5) and its release bars
     - R19
     - sign-off, and ``--release``
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 router, 0 deck markers beyond the stock rules in the default draw and seeds 1 to 10
     - 57,572 cells; IR 2.07% at p = 35 um
   * - CI on 0681ee8, release 1.5's function checks
     - R20
     - make ci, eco-function-1-5
     -
     -
     -
     -
     -
     - bench 0 of 12 runs: the bench copy read release 1.4's case folder
   * - release run at 55de18b (release 1.5, bench reading its own cases)
     - R20
     - sign-off
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 router, 0 deck markers beyond the stock rules in the default draw
     - 57,572 cells; IR 2.07% at p = 35 um; equal to R19's
   * - first release 1.6 build at 29bb027, working sign-off
     - R21
     - sign-off
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 router, 0 deck markers beyond the stock rules in the default draw
     - 57,576 cells; review found W1 to W3
   * - reset-windows, routed netlists (read, send, fifo, double added)
     - R21
     - netlist simulation
     -
     -
     -
     -
     -
     - release 1.5 129 of 144 runs pass, release 1.6 144 of 144
   * - release run at 9c8d6a3 (release 1.6)
     - R21
     - sign-off
     - +28.8 ps
     - 0
     - +11.7 ps
     -
     - 0 router, 0 deck markers beyond the stock rules in the default draw and seeds 1 to 8
     - 57,575 cells; IR 2.07% at p = 35 um
