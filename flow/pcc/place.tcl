source flow/pcc/setup.tcl
load_stage 2_scan

# lanes as horizontal bands over the east two thirds, lane 0 at the top. A band is sized for its
# cells at the lane density, because cells outside the regions can't use them; the rest of the
# height is left between the bands and above them, and the keep-out stays below the last band.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lanes [dict create]
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[regexp [dict get $settings lane_pattern] [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
    set lane_area [expr {$lane_area + [area_um2 [$inst getMaster]]}]
  }
}
set count [dict size $lanes]
set core [$block getCoreArea]
set band_west [expr {[$core xMin] + [$core dx] / 3}]
set band_width [expr {double([$core xMax] - $band_west) / $dbu}]
set band_height [expr {$lane_area / $count / [dict get $settings lane_density] / $band_width}]
set bottom [expr {[lindex [dict get $settings keepout] 1] + 1.0}]
set gap [expr {([$core dy] / $dbu - $bottom - $count * $band_height) / $count}]
dict for {lane members} $lanes {
  set region [odb::dbRegion_create $block lane_$lane]
  set top [expr {[$core yMax] / $dbu - ($lane + 1) * $gap - $lane * $band_height}]
  odb::dbBox_create $region $band_west [expr {int(($top - $band_height) * $dbu)}] [$core xMax] [expr {int($top * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst $members { $group addInst $inst }
}
puts [format "place: %d lanes in bands of %.1f um, %.1f um apart" $count $band_height $gap]

global_placement -timing_driven -density [dict get $settings place_density]

# clock selector where release 1.0 stood it, at the centroid of the clk_core sinks as placed then;
# its cells and the tree's first stage keep those places, because the 470 ps clk_core phase was
# measured on them
foreach name {u_gate_pll.u_cell u_gate_adc.u_cell u_gate_scan.u_cell u_core_or.u_cell} {
  place_fixed [$block findInst u_clocks.$name] [dict get $settings selector u_clocks.$name]
}

# selector and test muxes in SLVT
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clocks\.u_(gate_\w+|core_or|\w+_mux)\.u_(cell|inv)$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_R$} $master _ASAP7_75t_SL]]
  incr swapped
}
puts "place: $swapped selector and test mux cells in SLVT"

check_supply_pins
check_constraints
save_stage 3_global
