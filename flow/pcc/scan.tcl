source flow/pcc/setup.tcl
load_stage 1_floorplan

# swap each flop for its scan twin; DFFHQN and SDFH both drive QN, so the data keep their polarity.
# scan_en goes to every SE; SI takes the flop's own output until the chains are stitched. The
# selector's own flops on clk_pll and clk_adc never see scan_clk, so they stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set selector_clocks [lmap port {clk_pll clk_adc} { [$block findBTerm $port] getNet }]

set swapped 0
set unscanned 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  if {[[$inst findITerm CLK] getNet] in $selector_clocks} {
    incr unscanned
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set hold [dict get $nets QN]
  if {$hold eq "NULL"} { set hold [dict get $nets D] }
  [$scan_flop findITerm SI] connect $hold
  incr swapped
}

# the clock gates from synthesis open in shift: scan_en drives their test enable. The selector's
# three gates keep theirs tied low.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set test [$inst findITerm SE]
  $test disconnect
  $test connect $scan_enable
  incr gates
}

global_connect
check_supply_pins

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped, $unscanned on selector clocks kept, [expr {$left - $unscanned}] without a scan twin"
puts "scan: $gates clock gates opened by scan_en"
report_design_area
save_stage 2_scan
