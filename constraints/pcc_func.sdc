source constraints/pcc_full_rate.sdc

# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# the scan ports reach the ends of the chains, on the core, ingress and register clocks; scan_clk
# runs in shift alone, so these paths are bounded by its period and keep their hold checks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_adc clk_reg}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_core clk_adc clk_reg}] -to [get_clocks scan_clk]
