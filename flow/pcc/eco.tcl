source flow/pcc/setup.tcl

# the eco starts from the final database alone and judges it on its own extraction, so a rebuild
# from the same final database gives the same result
load_stage final {SS FF}
read_modes

# the technology lef gives the cuts no resistance, so the extractor takes the platform's estimates
set file [open $platform/setRC.tcl]
foreach {line layer resistance} [regexp -all -line -inline {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}
close $file

# hold floor of the rounds: sign-off's extraction reads the shortest hold paths about 1 ps below
# this one, and the layout held 9.7 ps of hold at FF before, so the rounds aim above 11 ps
set hold_floor 11.0

proc eco_state {round} {
  global platform hold_floor
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                    [sta::max_fanout_violation_count]}]
  puts [format "eco round %d: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
    $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $limits]
  expr {$setup < 0 || $hold < $hold_floor * 1e-12 || $limits > 0}
}

# repair rounds on the routed layout; each reroutes only the nets that changed
set round 0
while {[eco_state $round]} {
  incr round
  if {$round > 2} {
    utl::warn FLW 30 "eco: violations or hold under $hold_floor ps left after two repair rounds"
    break
  }
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_floor
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  filler_placement [dict get $settings fillers]
  global_connect
  check_placement -verbose
}

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage eco
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/eco.v
