source flow/pcc/setup.tcl
load_stage 2_scan

global_placement -timing_driven -density [dict get $settings place_density]

# clock selector at the centroid of the clk_core sinks
set block [ord::get_db_block]
set root [[$block findInst u_clocks.u_core_or.u_cell] findITerm Y]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[$root getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set center_x [expr {int($sum_x / $sinks)}]
set center_y [expr {int($sum_y / $sinks)}]
foreach name {u_gate_pll.u_cell u_gate_adc.u_cell u_gate_scan.u_cell u_core_or.u_cell} {
  set inst [$block findInst u_clocks.$name]
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
}
puts [format "place: clock selector at %.1f %.1f um, centroid of %d sinks" \
  [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}] $sinks]

save_stage 3_global
