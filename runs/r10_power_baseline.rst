R10: power of the release 1.0 layout in listen mode and at full rate
===================================================================

Release 1.0 stated power for the full-rate workload only. This run measured the released layout (the build of commit
d62d43d, ECO DEF MD5 083c5703) in both modes with the sign-off command's power check, each with its own output
folder, at the check's typical corner (TT, 0.7 V, 25 C) and on the SPEF that it extracts:

.. code-block:: text

   signoff run signoff/pcc.toml --only power -j 4 --out .../func
   signoff run signoff/pcc_listen.toml --only power -j 4 --out .../listen

signoff/pcc_listen.toml includes signoff/pcc.toml and sets the power mode to listen and the workload to the bench's
listen run (``+test=listen +case=listen_code07,listen_code15``), which runs clk_adc at the signed-off 2.003 ns. The
full-rate run takes the bench's workload run, clk_pll at 0.943 ns. Both checks passed (100% of 238,213 pins
annotated, every clock at its signed-off period). The breakdown by unit and kind is that of
flow/pcc/power_units.tcl (``make power-units``), which loads the check's own netlist, SPEF and activity, matches its
total to 0.1%, and computes the registers' clock-pin power a second time with every other register pin held still.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Full rate
     - Listen
   * - Standard cells (check's clock, sequential and combinational parts)
     - 35.88
     - 17.12
   * - Clock network (tree buffers, selector, clock gates)
     - 8.14
     - 3.89
   * - Registers, clock pin
     - 17.65
     - 8.40
   * - Registers, data
     - 3.27
     - 1.54
   * - Combinational
     - 6.80
     - 3.28
   * - SRAMs (Liberty, plus 3 mW each)
     - 36.07
     - 26.93
   * - Total
     - 71.95
     - 44.05

Internal power is 11.80 mW of the 17.12 mW of standard cells in listen mode, switching 5.24 mW and leakage 0.07 mW.
The full-rate figure differs from release 1.0's 71.92 mW by 0.02 mW, because this run extracted its own SPEF.

.. list-table:: Largest consumers in listen mode
   :header-rows: 1

   * - Unit and registers
     - Registers
     - Clock pin (mW)
     - Leaf clock buffers (mW)
     - Logic (mW)
   * - correlator results, three lanes
     - 5,376
     - 3.17
     - 1.47
     - 0.22
   * - correlator sums, three lanes
     - 5,376
     - 2.96
     - 1.36
     - 2.45
   * - CFAR
     - 898
     - 0.52
     - 0.28
     - 0.03
   * - broadcast
     - 713
     - 0.42
     - 0.19
     - 0.12
   * - statistic
     - 600
     - 0.36
     - 0.12
     - 0.07
   * - sweep
     - 484
     - 0.28
     - 0.15
     - 0.02

The 10,752 sum and result registers of the correlator cells take 6.13 mW at their clock pins and 2.83 mW in the leaf
buffers that drive them, together 52% of the standard-cell power in listen mode.

Activity in listen mode
-----------------------

The sweep reads folds in 89.8% of the listen run; it is idle 9.4%, preparing 0.3% and in its tail 0.5%, so the
correlator array has nothing to add in 10.2% of the run (duties of the sweep's ``reading`` and ``mode`` registers in
the activity file). Gating the whole array while it is idle could therefore save at most about a tenth of its power.

The listen workload drives ``adc_data[19:10]``, which listen mode does not use, with random values, about 250 million
toggles a second and a duty cycle of 0.5 on every bit, as it does the used bits 9:0. The ingress registers and the
FIFO carry all 20 bits. The data-dependent power of ingress and FIFO is 0.16 mW in all; half of it, for the unused
half of the word, was estimated and not measured. It is too small to warrant a change.

Causes
------

Inside a pass every cell adds its chip times the bin in every cycle. About half of the chips of every code are zero,
and a zero chip adds nothing, yet the sums are clocked in every cycle. The result registers shift toward the
statistic unit in every cycle too, although a length-127 pass needs only its first 32 cycles to unload and the chain
carries zeros for the other 95; length-127 passes fill 89% of a listen-mode sweep. Neither has a load enable in the
RTL, and synthesis with clock gating on finds no enable to take in the cell (log excerpt in tools/README.rst).
Synthesis with clock gating on the release 1.0 RTL gated 1,715 register bits with 316 gates, most in sets of under
eight bits in the CFAR, sweep, fold engine and register port. All registers of the units that hold them take 1.2 mW
at their clock pins in listen mode, so gating these alone could not give the 2.6 mW that 15% needs. The recovery
therefore needs load enables in the cell, which is an RTL change (R11).
