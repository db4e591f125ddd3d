source flow/pcc/setup.tcl

# one mode and one corner a session, as sign-off times them; before the tree on the placement
# estimate, after it with propagated clocks, and on a routed stage by extraction
set mode $::env(PCC_MODE)
set stage [expr {[info exists ::env(PCC_STAGE)] ? $::env(PCC_STAGE) : "5_place"}]
set corner [expr {[info exists ::env(PCC_CORNER)] ? $::env(PCC_CORNER) : "SS"}]
read_libraries $corner
read_db $build/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
routing_layers

set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/pcc_$mode.sdc
if {[regexp {^(8|9|final|eco)} $stage]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {$built} {
  set ::clock_tree_built 1
  read_sdc constraints/pcc_$mode.sdc
}

file mkdir $build/reports
set report $build/reports/timing_${stage}_${mode}_$corner.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 12 -format summary >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$mode: $stage at $corner, [join [split [exec head -2 $report] \n] {, }]"
