name,figure,value
pcc,bench_correlators,96
pcc,bench_latency_specified_symbols,27.2
pcc,bench_latency_symbols,27.21
pcc,bench_latency_worst_specified_symbols,54.2
pcc,bench_latency_worst_symbols,53.71
pcc,bench_listen_sweep_cycles,12728
pcc,bench_sweep_cycles,25392
pcc,cell_area_um2,10354.8
pcc,core_area_um2,29683.1
pcc,die_area_um2,31867.9
pcc,excepted_endpoints,970
pcc,exceptions,30
pcc,hold_slack_ns,0.011697
pcc,listen_sweep_cycles_at_128,9546
pcc,max_delays_ns,12.946
pcc,period_ns,0.943
pcc,power_mw,58.6998
pcc,setup_slack_ns,0.028756
pcc,sweep_cycles_at_128,19044
pcc,synth_cells,51280
pcc,timed_endpoints,106076
pcc,wire_length_um,506041
