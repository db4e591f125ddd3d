R05: sign-off rounds on the 96-cell layout
==========================================

Three whole sign-off runs were made on successive builds of the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failing items
   * - 1
     - FAIL
     - slack (scan ports in func and listen, -4.2 to -5.1 ns), electrical (23 register-port inputs with no buffer),
       ir (VDD 4.36%, VSS 4.61%), structure (6 unread inputs), crossings (no entries), bench, coverage, gatesim
       (reset_reg run), mutants, record
   * - 2
     - FAIL
     - electrical (``scan_mode`` with no buffer), bench, coverage, gatesim, mutants, record
   * - 3
     - FAIL
     - record only

Run 1 showed three layout faults. The scan ports' paths are explained in R04. buffer_ports passed over the inputs under
case analysis and the register-port inputs that met logic directly, so a buffer is now placed at every switching port
ahead of the tree, ``scan_mode`` included (the second run found it still bare). The drop was measured with the chip
grid fed at four straps a net, every 40 um; fed at every M6 strap where a chip grid crossing every 40 um meets it, the
drop fell to 1.19% and then 1.24% (8.7 mV). The crossings were listed by scheme with their reasons, and the register
port's ignored address and data bits under [[allow]].

The bench failures were design faults that the bench found: STATUS.FULL_RATE read 0 in the first access after a
register reset because its synchronizer was reset, and the mutation check's reading of an indexed store in the sweep
gave zero chips. Both were fixed in the RTL.

Run 3 passed every check but record, with func +56.7 ps, listen +154.2 ps and shift +692.8 ps of setup at SS, +9.3 ps
of hold at FF in every mode, 251 ps of clock latency, 21 ps of skew and 38 ps of clock slew, 1.24% IR drop and
71.4 mW. Its layout was built before the last RTL change (the crossing toggles take a reset, for the four-state check),
so the layout was rebuilt and signed off again (the run table in runs/README.rst).
