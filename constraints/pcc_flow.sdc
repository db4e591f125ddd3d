source constraints/pcc_full_rate.sdc

# scan_en is left free and timed on the core clock, so that the flow builds its tree and repairs
# hold on the shift paths
set_input_delay -clock clk_core -max 200 [get_ports scan_en]
set_input_delay -clock clk_core -min 0 [get_ports scan_en]
