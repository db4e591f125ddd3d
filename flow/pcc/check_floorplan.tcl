source flow/pcc/setup.tcl

set failures 0
proc expect {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# targets of the floorplan, against which the settings and the layout are held
set target_utilization 0.47
set target_aspect 1.3
set target_keepout {20.0 24.0}
set target_layers {M1 M7}
set target_pins {
  left {clk_adc rst_adc_n adc_valid adc_data*}
  bottom {clk_pll}
  top {reg_* wake rst_core_n rst_reg_n clk_reg scan_*}
}

expect {[dict get $settings utilization] == $target_utilization} "setting utilization [dict get $settings utilization]"
expect {[dict get $settings aspect] == $target_aspect} "setting aspect [dict get $settings aspect]"
expect {[dict get $settings keepout] eq $target_keepout} "setting keep-out [dict get $settings keepout]"
# the target is a bound: signals may start above M1, as stock blocks do
set layer_number {name { string range $name 1 end }}
lassign [split [dict get $settings signal_layers] -] low high
expect {[apply $layer_number $low] >= [apply $layer_number [lindex $target_layers 0]] && $high eq [lindex $target_layers 1]} \
  "setting signal layers [dict get $settings signal_layers]"
lassign [split [dict get $settings clock_layers] -] low high
expect {$high eq [lindex $target_layers 1]} "setting clock layers [dict get $settings clock_layers]"
foreach {edge setting} {left pins_west bottom pins_south top pins_north} {
  expect {[lsort [dict get $settings $setting]] eq [lsort [dict get $target_pins $edge]]} "setting pins on $edge"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# starting utilization: cells, taps and macros over the core, after the scan swap
read_def $::env(START_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [area_um2 [$inst getMaster]]}]
}
set utilization [expr {$area / $core_area}]
expect {abs($utilization - $target_utilization) <= 0.005} [format "starting utilization %.4f" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {abs($aspect - $target_aspect) <= 0.01} [format "core aspect %.3f" $aspect]
set selector_clocks [lmap port {clk_pll clk_adc} { [$block findBTerm $port] getNet }]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[scan_twin $master] ne "" && [[$inst findITerm CLK] getNet] ni $selector_clocks} { incr plain_flops }
}
expect {$scan_flops > 0 && $plain_flops == 0} "scan swap: $scan_flops scan flops, $plain_flops flops off the selector clocks with a scan twin left"
odb::dbChip_destroy [[ord::get_db] getChip]

# the placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [box_um $core] core_lx core_ly core_ux core_uy
set die [$block getDieArea]
lassign [box_um $die] die_lx die_ly die_ux die_uy
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [area_um2 [$inst getMaster]]}]
}
puts [format "placed utilization %.4f" [expr {$area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# keep-out with its blockages
lassign $target_keepout keepout_width keepout_height
set keepout [list [expr {$core_ux - $keepout_width}] $core_ly $core_ux [expr {$core_ly + $keepout_height}]]
proc same_box {a b} {
  foreach x $a y $b { if {abs($x - $y) > 0.01} { return 0 } }
  return 1
}
set found 0
foreach blockage [$block getBlockages] {
  if {[same_box [box_um [$blockage getBBox]] $keepout]} { incr found }
}
expect {$found == 1} "placement blockage over the keep-out $keepout"
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[same_box [box_um $box] $keepout]} { lappend layers [[$box getTechLayer] getName] }
}
expect {[lsort $layers] eq {M1 M2 M3 M4}} "routing blockages over the keep-out on [lsort $layers]"
lassign $keepout kx1 ky1 kx2 ky2
set inside {}
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$x2 > $kx1 + 0.001 && $x1 < $kx2 - 0.001 && $y2 > $ky1 + 0.001 && $y1 < $ky2 - 0.001} { lappend inside [$inst getName] }
}
expect {[llength $inside] == 0} "no instance in the keep-out ([llength $inside] found: [lrange $inside 0 4])"
set rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x1 y1 x2 y2
  if {$x2 > $kx1 + 0.001 && $y2 > $ky1 + 0.001 && $y1 < $ky2 - 0.001} { incr rows }
}
expect {$rows == 0} "no row in the keep-out ($rows found)"

# pins by edge
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side patterns} $target_pins {
    foreach pattern $patterns { if {[string match $pattern $name]} { set edge $side } }
  }
  set box [$bterm getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  set at [expr {$x1 <= $die_lx + 0.001 ? "left" : $x2 >= $die_ux - 0.001 ? "right" :
                $y1 <= $die_ly + 0.001 ? "bottom" : $y2 >= $die_uy - 0.001 ? "top" : "inside"}]
  if {$edge eq "" || $at ne $edge} { lappend wrong "$name:$at" }
  if {$name eq "clk_pll" && ($x2 > $kx1 + 0.001 || $x1 < $kx1 - 15.0)} { lappend wrong "clk_pll:not beside the keep-out" }
}
expect {[llength $wrong] == 0} "pins on their edges ([lrange $wrong 0 5])"

# srams: the length-31 column mirrored on the west, the length-127 column east of it, pin edges
# facing each other, all in the west third
set west_third [expr {$core_lx + ($core_ux - $core_lx) / 3.0}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $settings macro_master]} continue
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set orient [$inst getOrient]
  if {[string match *u_ram_f16_* $name]} {
    expect {$orient eq "MY"} "$name mirrored ($orient), pins facing east"
    dict lappend columns west $x1
  } elseif {[string match *u_ram_f64_* $name]} {
    expect {$orient eq "R0"} "$name unmirrored ($orient), pins facing west"
    dict lappend columns east $x1
  } else {
    expect 0 "$name belongs to no column"
  }
  expect {$x2 <= $west_third} "$name within the west third"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
}
expect {[dict exists $columns west] && [llength [lsort -unique [dict get $columns west]]] == 1 &&
        [llength [dict get $columns west]] == 3} "three length-31 srams in one column"
expect {[dict exists $columns east] && [llength [lsort -unique [dict get $columns east]]] == 1 &&
        [llength [dict get $columns east]] == 3} "three length-127 srams in one column"
if {[dict exists $columns west] && [dict exists $columns east]} {
  expect {[lindex [dict get $columns west] 0] < [lindex [dict get $columns east] 0]} "length-31 column west of the length-127 column"
}

# supply layers and the top routing layer
set top_number [[[ord::get_db_tech] findLayer [lindex $target_layers 1]] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      lappend supply_layers [[$wire getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
expect {{M1} in $supply_layers && {M2} in $supply_layers && {M5} in $supply_layers} "supply rails and straps on $supply_layers"
set high {}
foreach layer $supply_layers {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_number} { lappend high $layer }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} { lappend high [$bterm getName] }
    }
  }
}
expect {[llength $high] == 0} "nothing above [lindex $target_layers 1] ($high)"

# scan chains, traced through buffers and inverters from each scan_in
set chain_count 8
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# scan inputs and output ports reached from a net, with the inverters passed on the way
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
        }
      }
    }
  }
  return $found
}

# clock domain through buffers, inverters and the clock gates from synthesis
proc clock_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks.* [$inst getName]]}
}

set roots [dict create]
proc clock_root {flop} {
  global roots
  set net [[$flop findITerm CLK] getNet]
  set key [$net getName]
  if {[dict exists $roots $key]} { return [dict get $roots $key] }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [clock_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![repeater $driver]} {
      dict set roots $key [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
      return [dict get $roots $key]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set scan_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set recorded [dict create]
if {[info exists ::env(SCAN_CHAINS)]} {
  set file [open $::env(SCAN_CHAINS)]
  gets $file
  while {[gets $file line] >= 0} {
    dict set recorded [lindex $line 0] [lrange $line 1 2]
  }
  close $file
}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set order {}
  set inversions 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] next passed
    incr inversions $passed
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict exists $visited [$next getName]]} {
      set end "[$next getName] reached twice"
      break
    }
    dict set visited [$next getName] $chain
    lappend order $next
    incr inversions
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "[$next getName] drives nothing"
      break
    }
  }
  set length [llength $order]
  lappend lengths $length
  expect {$end eq "scan_out\[$chain\]"} "chain $chain: scan_in\[$chain\] to $end, $length flops, $inversions inversions"

  set domains {}
  foreach flop $order {
    set root [clock_root $flop]
    if {[lindex $domains end] ne $root} { lappend domains $root }
  }
  expect {[llength $domains] <= 2} "chain $chain changes clock domain [expr {[llength $domains] - 1}] times ($domains)"
  set cut {}
  foreach flop $order next [lrange $order 1 end] {
    if {![regexp {^(.*)stage1_q(.*)$} [$flop getName] -> head tail]} continue
    if {$next eq "" || [$next getName] ne "${head}stage2_q$tail"} { lappend cut [$flop getName] }
  }
  expect {[llength $cut] == 0} "chain $chain: every synchronizer first stage shifts into its own second stage ($cut)"
  if {[dict exists $recorded $chain]} {
    # repair adds inverter pairs, so only the parity of the inversions is held
    lassign [dict get $recorded $chain] recorded_length recorded_inversions
    expect {$length == $recorded_length && $inversions % 2 == $recorded_inversions % 2} \
      "chain $chain as recorded: $recorded_length flops, $recorded_inversions inversions"
  }
}
expect {[dict size $recorded] == 0 || [dict size $recorded] == $chain_count} "[dict size $recorded] chains recorded"
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced ($lengths)"
expect {[dict size $visited] == [llength $scan_flops]} "[dict size $visited] of [llength $scan_flops] scan flops in chains"

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
