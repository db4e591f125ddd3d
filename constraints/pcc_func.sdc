source constraints/pcc_full_rate.sdc

# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]
