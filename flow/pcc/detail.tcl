source flow/pcc/setup.tcl
load_stage 4_repair

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 5_place
