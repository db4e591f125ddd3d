source flow/pcc/setup.tcl
load_stage 3_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
report_worst_slack -max
report_tns

save_stage 4_repair
