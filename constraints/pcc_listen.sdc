# clocks; clk_core runs from clk_adc, and clk_pll clocks the selector registers only
create_clock -name clk_pll -period 943 [get_ports clk_pll]
create_clock -name clk_adc -period 2003 [get_ports clk_adc]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name clk_core -source [get_ports clk_adc] -master_clock clk_adc -divide_by 1 \
  [get_pins u_clocks.u_core_or.u_cell/Y]

set_clock_uncertainty -setup 28 [get_clocks clk_pll]
set_clock_uncertainty -setup 60 [get_clocks {clk_adc clk_core}]
set_clock_uncertainty -setup 300 [get_clocks {clk_reg scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# functional clocks through the test muxes, scan_clk gate shut, no shift
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# the selector is held on clk_adc by shutting the clk_pll gate alone, because a clock gate whose
# enable is held at 1 passes no rising edge in the timer
set_case_analysis 0 [get_pins u_clocks.u_gate_pll.u_cell/ENA]

source constraints/pcc_derates.sdc

set port_clock(adc) clk_adc
set port_clock(reg) clk_reg
set adc_budget 1000
source constraints/pcc_ports.sdc

source constraints/pcc_resets.sdc

# the clk_pll side of the selector is asynchronous to everything else; its synchronizers are
# bounded by a clk_pll period
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_pll] -to [get_clocks {clk_adc clk_core clk_reg}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks {clk_adc clk_core clk_reg}] -to [get_clocks clk_pll]
# the register port crosses to the core through synchronizers and held data, bounded by a clk_core period
set_max_delay -ignore_clock_latency 2003 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 2003 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks {clk_adc clk_core clk_reg}]
set_false_path -hold -from [get_clocks {clk_adc clk_core clk_reg}] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# the scan ports reach the ends of the chains, on the core, ingress and register clocks; scan_clk
# runs in shift alone, so these paths are bounded by its period and keep their hold checks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_adc clk_reg}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_core clk_adc clk_reg}] -to [get_clocks scan_clk]
