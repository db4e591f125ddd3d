source flow/pcc/setup.tcl

# one mode a session, at the slow corner, on the placement estimate
set mode $::env(PCC_MODE)
read_libraries
read_db $build/5_place.odb
read_sdc constraints/pcc_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
routing_layers
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/timing_$mode.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 12 -format summary >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$mode: [exec head -2 $report]"
