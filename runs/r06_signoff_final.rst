R06: whole sign-off at commit a2da5d1
=====================================

The layout was rebuilt from the RTL at commit a2da5d1 (after the crossing toggles took a reset) with `make eco`, and
the whole sign-off was run once on it with `--record`, 8 cores, in 31 minutes. Every check passed but drc, which found
one marker of a rule that stock blocks never break, in the cell ``_072076_`` (OAI22x1) at (192.92, 87.08) um. The
marker sits on the cell's B2 pin, over its own V0, so the router's access to that pin most likely left an M1 shape of
another width there; the routed shapes were not inspected. The deck ran on 68 of the
die's 336 windows, so the other windows were not checked in this run.

Verdict lines of the run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  crossings    14 of 14 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  parasitics   3 of 3 items passed, 482 s
   PASS  electrical   19 of 19 items passed, 483 s
   PASS  slack        72 of 72 items passed, 486 s
   PASS  corners      14 of 14 items passed, 486 s
   PASS  macros       7 of 7 items passed, 654 s
   PASS  bench        18 of 18 items passed, 835 s
   PASS  coverage     3 of 3 items passed, 1054 s
   PASS  power        5 of 5 items passed, 1264 s
   PASS  routing      5 of 5 items passed, 1266 s
   PASS  constrained  26 of 26 items passed, 1375 s
   PASS  exceptions   3 of 3 items passed, 1375 s
   PASS  clocks       24 of 24 items passed, 1376 s
   PASS  sdc          32 of 32 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  rtl          7 of 7 items passed, 1651 s
   PASS  gatesim      24 of 24 items passed, 1657 s
   FAIL  drc          3 of 4 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failing item:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (192.92, 87.08) in pcc; stock blocks have none
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
           note: 31192 markers lie in 15 rules that stock blocks break too, and are not judged

The ECO stage was then given a step that mirrors each cell under such a marker in its row and routes its nets again.
On this layout the detailed route after the mirror ended with 5 violations (DRT-9910, "this layout does not close"),
against 0 before, so the step was taken out again and the layout signed off above was kept. The marker stands in
signoff/pending.

Main figures: setup +35.1 ps in func at SS (+126.1 ps listen, +685.5 ps shift), hold +9.7 ps at FF in every mode,
clock latency 257 ps and skew 21 ps (sign-off's own figures over all clocks), clock slew 33 ps at TT, IR drop 1.20% on
VDD and 1.12% on VSS, 72.1 mW on the full-rate workload, 55,813 placed cells, utilization 48.8%, 461,274 um of wire.
