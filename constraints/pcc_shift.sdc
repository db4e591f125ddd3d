# clocks; clk_core, the ingress clock and the register clock are all scan_clk, and clk_pll and
# clk_adc still clock the selector registers
create_clock -name clk_pll -period 943 [get_ports clk_pll]
create_clock -name clk_adc -period 2003 [get_ports clk_adc]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name clk_core -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
  [get_pins u_clocks.u_core_or.u_cell/Y]

set_clock_uncertainty -setup 28 [get_clocks clk_pll]
set_clock_uncertainty -setup 60 [get_clocks clk_adc]
set_clock_uncertainty -setup 300 [get_clocks {clk_reg scan_clk clk_core}]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode is 1 here, but it also enables the scan_clk gate, and a clock gate whose enable is held
# at 1 passes no rising edge in the timer; so the test muxes' selects and the two functional gates'
# enables are held instead, and scan_mode stays a static input with a budget
set_case_analysis 1 [get_pins {u_clocks.u_adc_mux.u_inv/A u_clocks.u_adc_mux.u_cell/B2}]
set_case_analysis 1 [get_pins {u_clocks.u_reg_mux.u_inv/A u_clocks.u_reg_mux.u_cell/B2}]
set_case_analysis 0 [get_pins {u_clocks.u_gate_pll.u_cell/ENA u_clocks.u_gate_adc.u_cell/ENA}]

source constraints/pcc_derates.sdc

set port_clock(adc) scan_clk
set port_clock(reg) scan_clk
set adc_budget 4000
source constraints/pcc_ports.sdc

set test_inputs [get_ports {scan_en scan_mode}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

source constraints/pcc_resets.sdc

# the selector registers on clk_pll and clk_adc are asynchronous to scan_clk and to each other;
# their synchronizers are bounded by a clk_pll period
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_pll] -to [get_clocks {clk_adc scan_clk clk_core}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks {clk_adc scan_clk clk_core}] -to [get_clocks clk_pll]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks {clk_adc scan_clk clk_core}]
set_false_path -hold -from [get_clocks {clk_adc scan_clk clk_core}] -to [get_clocks clk_pll]
