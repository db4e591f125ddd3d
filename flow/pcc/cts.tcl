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

# a gate whose registers spread wide is split by place into parts of about 30 um, each behind a
# copy of the gate on the same clock and enables, so that no gated net is longer than a leaf's
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {int(ceil(double($dx + $dy) / $dbu / 30.0))}]
  if {$parts < 2} continue
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sorted [expr {$part * [llength $sorted] / $parts}] [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part$part]
    set gated [odb::dbNet_create $block [$net getName]_part$part]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    [$copy findITerm GCLK] connect $gated
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $gated
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "cts: $copies copies of clock gates whose registers spread wide"

# placement puts a gate between its enable logic and its registers; it goes to the centre of its
# registers, where its clock net is shortest, and is legalized with the repairs below
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
  set xs [lmap load $loads { lindex [$load getLocation] 0 }]
  set ys [lmap load $loads { lindex [$load getLocation] 1 }]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $loads]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

# the clock gates from synthesis stand at the leaf level and drive their registers with no tree
# behind them, in slvt like the leaf buffers and sized by their load; the tree builder would
# size every gate up to the largest
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} continue
  set load [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set size [expr {$load > 32 ? "8DC" : $load > 16 ? "5" : "3"}]
  replace_cell [$inst getName] ICGx${size}_ASAP7_75t_SL
  incr gates
}
puts "cts: $gates clock gates sized by their load"

# trees in slvt, none behind the gates; trunks and upper levels at double spacing, and the router
# keeps the least width on every layer whose cuts can't be widened with the wire
set clock_cells [lmap size {4 8 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
create_ndr -name clock_wide -spacing *2
set gated_cells [get_cells clockgate*]
set gated_nets [get_nets -of_objects [get_pins -of_objects $gated_cells -filter "direction == output"]]
set_dont_touch [concat $gated_cells $gated_nets]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_cells -max_skew [dict get $settings clock_skew] \
  -apply_ndr none
unset_dont_touch [concat $gated_cells $gated_nets]

# the clk_pll trunk into the selector keeps release 1.0's cells and places, as the selector does:
# the port buffer, the buffer at the selector and the one to the selector's own flops
set gate_pll [$block findInst u_clocks.u_gate_pll.u_cell]
set selector_buffer [[[[$gate_pll findITerm CLK] getNet] getFirstOutput] getInst]
set port_buffer [[[[$selector_buffer findITerm A] getNet] getFirstOutput] getInst]
set flop_buffer [lmap iterm [[[$selector_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate_pll} continue
  $iterm getInst
}]
set trunk [list $port_buffer $selector_buffer {*}$flop_buffer]
set masters [lmap inst $trunk { [$inst getMaster] getName }]
if {[[[$port_buffer findITerm A] getNet] getName] ne "clk_pll" || [llength $trunk] != 3 ||
    ![string match BUF* [join $masters]]} {
  utl::error FLW 33 "cts: the clk_pll trunk is [lmap inst $trunk { $inst getName }] ($masters), not three buffers"
}
foreach inst $trunk master {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} place [dict get $settings pll_trunk] {
  replace_cell [$inst getName] $master
  place_fixed $inst $place
}
set_dont_touch [get_cells [lmap inst $trunk { $inst getName }]]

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

# clock gates from synthesis and what stands behind them
set gates 0
set behind 0
foreach net $tree {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && ![is_register [$load getInst]]} { incr behind }
    }
  }
}
puts "cts: $gates clock gates in the clk_core tree, $behind cells other than registers behind them"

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
foreach inst [list $balance $high] {
  place_fixed $inst [dict get $settings selector [$inst getName]]
}
global_connect
set_dont_touch [get_cells {u_clocks.u_gate_pll.u_cell u_clocks.u_core_or.u_cell duty_balance}]
puts "cts: $duty_cell ahead of the selector's [[$input getMTerm] getName] input"

# the tree's first stage, the or3's only load, at its place of release 1.0
set first [lmap iterm [[[$or3 findITerm Y] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
if {[llength $first] != 1 || [[[lindex $first 0] getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} {
  utl::error FLW 32 "cts: the selector's or3 drives [lmap inst $first { [$inst getMaster] getName }], not one BUFx24 in SLVT"
}
place_fixed [lindex $first 0] [dict get $settings clock_root]
set_dont_touch [get_cells [[lindex $first 0] getName]]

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
