R20: release 1.5's bench copy reading its own cases, and the release run again
=============================================================================

``make ci`` failed on commit 0681ee8 in ``eco-function-1-5``, with every bench run stopping at its first check:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 62 s
           fail run/test=workload,case=full_code09,full_code03: BENCH FAIL, after: CHECK case_files
           FAIL  cannot open build/eco_1_4/tests/cases/full_code09.adc.hex
   SIGNOFF FAIL pcc (not signed off): 2 passed; failed: bench, coverage, mutants

Release 1.5's copy of the bench carries eco/bench_1_4.patch, whose case folder is release 1.4's copy
(``build/eco_1_4/tests/cases``). ``make signoff`` builds release 1.4's copy before release 1.5's, so R19's release run
and the working build passed, but ``make ci`` had stopped building release 1.4's copy when it moved to release 1.5's
function checks. The cases are the same in both copies, since both are generated under release 1.4's rule.

eco/bench_1_5.patch points the bench of release 1.5's copy at ``build/eco_1_5/tests/cases``, and the Makefile applies
it after eco/rtl_1_5.patch. Nothing that synthesis, the ECO or the layout reads changes.

Checks after the fix
--------------------

``make eco-function-1-5`` (working build, 8 threads): bench 18 of 18, coverage 3 of 3, mutants 2 of 2 with the
survivors of R19 (6, 9 and 19 over all modules, 94, 97, 98, 101, 102 and 107 in control logic).

``.ci/run`` on a fresh clone of 55de18b, with ``build/`` linked to an empty folder, an empty home folder and
``THREADS=6``, beside the release run below: status 0 in 1,196 s.

Release run
-----------

``make signoff THREADS=8`` on a fresh clone of commit 55de18b, with ``build/`` linked to an empty folder and an empty
home folder: ``make`` ended with status 0 after 6,264 s, alone on the machine but for the CI run above for its first
20 minutes. Releases 1.1 to 1.4 were rebuilt with the release runs' DEF MD5s, and release 1.5's ECO DEF has R19's MD5
(393c302a39b7151ba2e412461ca42633). The run wrote runs/signoff.csv equal to R19's. Verdict lines (shortened):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  crossings    14 of 14 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  slack        72 of 72 items passed, 735 s
   PASS  bench        18 of 18 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  gatesim      24 of 24 items passed, 2858 s
   PASS  mutants      2 of 2 items passed, 2940 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pcc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  power        5 of 5 items passed, 378 s   (signoff/pcc_listen_1_5.toml, power_mw=37.713)

Every figure equals R19's: setup in func +28.8 / +285.2 / +368.7 ps (SS, TT, FF), listen +94.9 / +391.4 / +552.1,
shift +689.8 / +767.5 / +808.8; hold +27.3 / +19.0 / +11.7; clk_core insertion 327.4 ps from clk_pll and 316.1 ps from
clk_adc at SS, skew 32.6 ps over 14,346 sinks; selector low phase 470.4 ps at FF, sinks' low phase 459.7 ps at SS;
standard-cell power 22.6254 mW at full rate and 10.7786 mW in listen mode; IR 2.07% (VDD) and 1.98% (VSS) at the worst
position, p = 35 um. The standard-cell power was written as 22.6255 mW in R19 and the README; both release runs
printed 22.6254, and the documents now give that figure.

The project's own scripts: ``make mode-switch`` PASS, ``make reset-windows`` PASS (48 runs, 48 pass), ``make
eco-equiv-1-5`` EQUIVALENT, ``make eco-xcheck-1-5`` PASS (285 samples, none unknown), ``make check-floorplan`` 0
failures, ``make scan-flush`` PASS, and the views' read-back gives the sign-off's worst slacks in every mode and corner.

Not run again
-------------

The release bars (``--release``) and the DRC draws of seeds 1 to 10 were not run on this build. They ran on R19's
layout, whose ECO DEF has the same MD5, so R19's figures for them stand. What R19 lists as open or not checked is
unchanged.
