# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# adc interface, on the clock and budget that the mode file gives
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set outside [at_mean_arrival $port_clock(adc)]
set_input_delay {*}$outside -max $adc_budget $adc_inputs
set_input_delay {*}$outside -min 0 $adc_inputs

# register port and wake
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] wake}]
set outside [at_mean_arrival $port_clock(reg)]
set_input_delay {*}$outside -max 4000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# scan
set scan_inputs [get_ports {scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
