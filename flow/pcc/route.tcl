source flow/pcc/setup.tcl
load_stage 7_cts {SS FF}
read_modes

# global route; the lower layers are kept freer for pin access
foreach {layer adjustment} [dict get $settings route_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [dict get $settings hold_margin]
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
if {[info exists ::env(PCC_GLOBAL_ONLY)]} {
  save_stage 8_global
  exit
}

file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill every row, taps kept
filler_placement [dict get $settings fillers]
global_connect
check_placement -verbose
report_design_area
save_stage 8_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
