# the reset inputs are asynchronous; each is released through a synchronizer in its own
# domain, so only a bound on the wire to the synchronizers and selector registers is kept
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_adc_n rst_core_n rst_reg_n}]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports {rst_adc_n rst_core_n rst_reg_n}]
