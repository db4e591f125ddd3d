source flow/pcc/setup.tcl
load_stage 5_place

set_global_routing_layer_adjustment [dict get $settings signal_layers] 0.25
global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max

save_stage 6_grt
