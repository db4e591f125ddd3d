source flow/pcc/setup.tcl

read_libraries
read_verilog $build/synth.v
link_design pcc
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
if {$site eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] { if {[$candidate getName] eq "asap7sc7p5t"} { set site $candidate } }
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# outline from the synthesized area, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# taps follow from the outline: a tap every two distances a row, endcaps, and two more endcaps
# for each sram a row
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [area_um2 $tap_master]
set utilization [dict get $settings utilization]
set aspect [dict get $settings aspect]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
  set taps [expr {int(ceil($core_height / $row_height) * ($core_width / (2 * [dict get $settings tap_distance]) + 2)
    + 4 * [llength $macros] * 42.0 / $row_height / 3)}]
}
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d taps, core %d rows x %d sites" \
  $cell_area $macro_area $taps $rows $sites]

# the outline was frozen with the RTL of release 1.0 and the power sources of sign-off stand on its
# straps, so later netlists keep it
lassign [dict get $settings outline] rows sites
puts [format "floorplan: outline held at %d rows x %d sites, %.1f%% utilization" $rows $sites \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($rows * $row_height * $sites * $site_width)}]]

set margin [dict get $settings core_margin]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
routing_layers

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# srams: the length-31 buffers mirrored in the west column, the length-127 buffers east of them,
# pin edges facing the shared channel
set macro_width 16.72
set macro_height 42.0
set west_gap [dict get $settings west_gap]
set channel [expr {($core_ux - $core_lx) / 3.0 - $west_gap - 2 * $macro_width}]
set gap_y [expr {(($core_uy - $core_ly) - 3 * $macro_height) / 4.0}]
foreach {pattern column orient} {*u_ram_f16_* 0 MY *u_ram_f64_* 1 R0} {
  set placed 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {![string match $pattern [$inst getName]]} continue
    set x [expr {$core_lx + $west_gap + $column * ($macro_width + $channel)}]
    set y [expr {$core_uy - ($placed + 1) * ($gap_y + $macro_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr placed
  }
  if {$placed != 3} { error "floorplan: $placed srams match $pattern, expected 3" }
}

# pll keep-out at the southeast corner: no rows, no cells, no wires on M1 to M4
lassign [dict get $settings keepout] keepout_width keepout_height
set keepout [list [expr {$core_ux - $keepout_width}] $core_ly $core_ux [expr {$core_ly + $keepout_height}]]
lassign [lmap value $keepout {expr {int(round($value * $dbu))}}] kx1 ky1 kx2 ky2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ky2 || [$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set count [expr {($kx1 - [$box xMin]) / $spacing}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $count $spacing
  }
}
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
}

set halo [dict get $settings macro_halo]
tapcell -distance [dict get $settings tap_distance] -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# power grid: rails on M1 and M2, straps on M5 and M6, and straps over the srams' M4 supply pins;
# the chip grid meets the block on M7 straps every 40 um, which are the block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set feed_pitch 40.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $feed_pitch \
  -offset [expr {$feed_pitch / 2 - $core_lx - 0.144}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays between M6 and M7 stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name sram -macro -cells [dict get $settings macro_master] -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
check_macros [dict get $settings macro_halo]
check_fixed_placement $build/floorplan_placement.json

# pins by edge; clk_pll just west of the keep-out
set pin_layers [dict get $settings pin_layers]
set_io_pin_constraint -pin_names [get_ports [dict get $settings pins_west]] -region left:*
set south_end [expr {$core_ux - $keepout_width}]
set_io_pin_constraint -pin_names [get_ports [dict get $settings pins_south]] \
  -region bottom:[expr {$south_end - 10.0}]-$south_end
set_io_pin_constraint -pin_names [get_ports [dict get $settings pins_north]] -region top:*
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

report_design_area
save_stage 1_floorplan
