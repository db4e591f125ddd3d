source flow/pcc/setup.tcl

# sign-off's parasitics belong to the layout that it last read, which is this stage's own result;
# a round goes on from that result while they are newer than it, and from the final database else
set parasitics build/signoff/pcc/parasitics
proc extracted_since {odb} {
  global parasitics
  expr {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef] &&
        [file mtime $parasitics/SS.spef] > [file mtime $odb]}
}
set start final
if {[file exists $build/eco.odb] && [file mtime $build/eco.odb] > [file mtime $build/final.odb] &&
    [extracted_since $build/eco.odb]} {
  set start eco
}
load_stage $start {SS FF}
read_modes

if {[extracted_since $build/$start.odb]} {
  foreach scene [sta::scenes] {
    set corner [expr {[string match *FF [$scene name]] ? "FF" : "SS"}]
    read_spef -corner [$scene name] $parasitics/$corner.spef
  }
  puts "eco: from $start.odb with sign-off's parasitics"
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "eco: from $start.odb with its own extraction"
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $limits]

if {$setup < 0 || $hold < 0 || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement [dict get $settings fillers]
  global_connect
  check_placement -verbose
}

save_stage eco
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/eco.v

if {$setup < 0 || $hold < 0 || $limits > 0} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
