source flow/pcc/setup.tcl
load_stage 5_place {SS FF}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a buffer at every port that switches; they are legalized with the repairs below
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# buffer_ports passes over scan_mode, which the constraints hold by case analysis
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_mode_port -net_name scan_mode_port

# the srams would get a macro tree of their own, clocked well ahead of the registers, so their
# clock pins leave the net here and join the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $settings macro_master]} continue
  set pin [$inst findITerm clk]
  dict set srams $inst [$pin getNet]
  $pin disconnect
}

# trees in slvt, trunks and upper levels at double spacing; the router keeps the least width on
# every layer whose cuts can't be widened with the wire
set clock_cells [lmap size {4 8 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
create_ndr -name clock_wide -spacing *2
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_cells -max_skew [dict get $settings clock_skew] \
  -apply_ndr none

# a clock with a few registers may be left without a tree; give it a buffer
proc is_register {inst} {
  regexp {^S?DFF|^SDF} [[$inst getMaster] getName]
}
set count 0
foreach port {clk_pll clk_adc clk_reg scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct [llength [lmap iterm [$net getITerms] { if {![is_register [$iterm getInst]]} continue; set iterm }]]
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name ${port}_root -net_name ${port}_root
    incr count
  }
}
puts "cts: $count port nets buffered ahead of their registers"

# the clk_core tree, net by net from the selector, and the buffers that drive its registers
set root [[[$block findInst u_clocks.u_core_or.u_cell] findITerm Y] getNet]
set tree [list $root]
set leaves {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net [lindex $tree $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend tree [[$inst findITerm Y] getNet]
    } elseif {[is_register $inst]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { dict set leaves [$driver getInst] $net }
    }
  }
}
puts "cts: clk_core tree of [llength $tree] nets, [dict size $leaves] leaf buffers"

# each sram gets a buffer of its own on the net above the leaf buffer nearest its clock pin, so
# that it is clocked with the registers around it and loads no upper level with its long pin wire
dict for {inst old} $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set best ""
  set best_distance inf
  dict for {leaf net} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
  set location [list [expr {[$box xCenter] / double($dbu) + 1.5 * $side}] [expr {[$box yCenter] / double($dbu)}]]
  set name [string map {. _} [$inst getName]]
  insert_buffer -load_pins [list [$inst getName]/clk] -buffer_cell [[$best getMaster] getName] -location $location \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "cts: %s under %s, %.1f um from leaf buffer %s" [$inst getName] [$parent getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

# duty cycle of clk_core at full rate: the selector's or3 falls through three p-transistors in
# series, so its output falls some 30 ps later than it rises, and a 943 ps clk_pll would leave a low
# phase near 442 ps against the 470 ps that the core needs. An and3 on the or3's clk_pll input, whose
# late edge is the rise, takes that back, and the selector cells are held at the sizes that balance.
set duty_cell AND3x2_ASAP7_75t_R
replace_cell u_clocks.u_gate_pll.u_cell ICGx2_ASAP7_75t_SL
replace_cell u_clocks.u_core_or.u_cell OR3x1_ASAP7_75t_SL
set or3 [$block findInst u_clocks.u_core_or.u_cell]
set gated [[[$block findInst u_clocks.u_gate_pll.u_cell] findITerm GCLK] getNet]
set input [lindex [lmap iterm [$or3 getITerms] { if {[$iterm getNet] ne $gated} continue; set iterm }] 0]
if {$input eq ""} {
  utl::error FLW 31 "cts: the selector's or3 has no input on the clk_pll gate"
}
set balance [odb::dbInst_create $block [[ord::get_db] findMaster $duty_cell] duty_balance]
set high [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] duty_balance_tie]
set balanced [odb::dbNet_create $block duty_balanced]
$balanced setSigType CLOCK
set high_net [odb::dbNet_create $block duty_balance_high]
$input disconnect
$input connect $balanced
[$balance findITerm Y] connect $balanced
[$balance findITerm A] connect $gated
foreach pin {B C} { [$balance findITerm $pin] connect $high_net }
[$high findITerm H] connect $high_net
lassign [$or3 getLocation] x y
foreach inst [list $balance $high] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
set_dont_touch [get_cells {u_clocks.u_gate_pll.u_cell u_clocks.u_core_or.u_cell duty_balance}]
puts "cts: $duty_cell ahead of the selector's [[$input getMTerm] getName] input"

# upper levels of every tree: wide rule, and M5 and above by the clock layers
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide
  }
}
puts "cts: $wide clock nets on the wide rule"

# port budgets count from the mean arrival of the built tree
estimate_parasitics -placement
read_modes
estimate_parasitics -placement
report_clock_latency -clock clk_core -corner SS
report_clock_skew -clock clk_core -corner SS

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin [dict get $settings hold_margin]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -clock clk_core -corner SS
report_clock_skew -clock clk_core -corner SS
report_design_area

save_stage 7_cts
