source constraints/pcc_full_rate.sdc

# scan_en is left free and timed on the core clock, so that the flow builds its tree and repairs
# hold on the shift paths
set_input_delay -clock clk_core -max 200 [get_ports scan_en]
set_input_delay -clock clk_core -min 0 [get_ports scan_en]

# in the flow scan_clk clocks only the scan ports, which the shift mode times; their paths to the
# chain ends on the core clock are no full-rate paths for setup, but their hold is repaired, because
# the functional modes time it from a scan_clk with no tree
set_false_path -setup -from [get_clocks scan_clk] -to [get_clocks {clk_pll clk_core clk_adc clk_reg}]
set_false_path -setup -from [get_clocks {clk_pll clk_core clk_adc clk_reg}] -to [get_clocks scan_clk]
