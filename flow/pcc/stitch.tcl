source flow/pcc/setup.tcl
load_stage 3_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 8

proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# clock domain: the cell that drives the flop's clock, through buffers, inverters and the clock
# gates from synthesis, which scan_en opens in shift
proc clock_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks.* [$inst getName]]}
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {[clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![repeater $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock root; a synchronizer's two stages travel as one item, so that the first
# stage always shifts into its own second stage and no chain ends on it
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict lappend domains [clock_root $inst] $inst
  }
}
set main_root u_clocks.u_core_or.u_cell
if {![dict exists $domains $main_root]} { error "stitch: no scan flop on $main_root" }

proc items_of {members} {
  global block
  set items {}
  set second [dict create]
  foreach inst $members {
    if {[regexp {^(.*)stage2_q(.*)$} [$inst getName] -> head tail]} { dict set second $head$tail $inst }
  }
  foreach inst $members {
    set name [$inst getName]
    if {[regexp {^(.*)stage2_q(.*)$} $name]} continue
    lassign [centre $inst] x y
    if {[regexp {^(.*)stage1_q(.*)$} $name -> head tail]} {
      if {![dict exists $second $head$tail]} { error "stitch: $name has no second stage in its domain" }
      lappend items [list $x $y 2 [list $inst [dict get $second $head$tail]]]
      dict unset second $head$tail
    } else {
      lappend items [list $x $y 1 [list $inst]]
    }
  }
  if {[dict size $second]} { error "stitch: second stages without a first: [dict keys $second]" }
  return $items
}

# each smaller domain stays whole, as one heavy item at its centroid
set items [items_of [dict get $domains $main_root]]
dict for {root members} $domains {
  if {$root eq $main_root} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  lappend items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count [list $root]]
  puts "stitch: $count scan flops on $root"
}
puts "stitch: [llength [dict get $domains $main_root]] scan flops on $main_root"

# balanced lengths
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
}

# regions by recursive bisection across the longer side. Each heavy item takes the side of the cut
# that it lies on, as far as each side's chain count allows, so no chain gets two of them; the low
# side is then filled in order of position to exactly its lengths.
proc bisect {items lengths} {
  if {[llength $lengths] == 1} { return [list $items] }
  set half [expr {[llength $lengths] / 2}]
  set want [tcl::mathop::+ {*}[lrange $lengths 0 $half-1]]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]

  set weight 0
  foreach item $sorted {
    incr weight [lindex $item 2]
    if {$weight >= $want} break
  }
  set cut [lindex $item $axis]
  set heavy_low {}
  set heavy_high {}
  set light {}
  foreach item $sorted {
    if {[lindex $item 2] <= 2} {
      lappend light $item
    } elseif {[lindex $item $axis] < $cut} {
      lappend heavy_low $item
    } else {
      lappend heavy_high $item
    }
  }
  while {[llength $heavy_low] > $half} {
    set heavy_high [linsert $heavy_high 0 [lindex $heavy_low end]]
    set heavy_low [lrange $heavy_low 0 end-1]
  }
  while {[llength $heavy_high] > [llength $lengths] - $half} {
    lappend heavy_low [lindex $heavy_high 0]
    set heavy_high [lrange $heavy_high 1 end]
  }

  set low $heavy_low
  set high $heavy_high
  set weight [tcl::mathop::+ 0 {*}[lmap item $heavy_low { lindex $item 2 }]]
  foreach item $light {
    set next [expr {$weight + [lindex $item 2]}]
    if {$next <= $want} {
      lappend low $item
      set weight $next
    } else {
      lappend high $item
    }
  }
  if {$weight != $want} { error "stitch: bisection reached $weight of $want" }
  concat [bisect $low [lrange $lengths 0 $half-1]] [bisect $high [lrange $lengths $half end]]
}
set regions [bisect $items $lengths]

# nearest neighbour from a point; returns the items in walking order
proc walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

proc port_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order: the clk_core flops from scan_in on, then a smaller domain as the tail, because a hop from
# the late clk_core tree into a short root is safe for hold and the reverse is not
set orders {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set plain {}
  set tail ""
  foreach item [lindex $regions $chain] {
    if {[lindex $item 2] > 2} {
      if {$tail ne ""} { error "stitch: chain $chain holds two clock domains besides $main_root" }
      set tail [lindex $item 3 0]
    } else {
      lappend plain $item
    }
  }
  set order {}
  foreach item [walk $plain {*}[port_centre scan_in\[$chain\]]] {
    lappend order {*}[lindex $item 3]
  }
  if {$tail ne ""} {
    lassign [centre [lindex $order end]] x y
    foreach item [walk [items_of [dict get $domains $tail]] $x $y] {
      lappend order {*}[lindex $item 3]
    }
  }
  lappend orders $order
  lappend tails $tail
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN into the port buffer that
# held scan_out low
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getId]]
      $qn connect $net
    }
  }
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![repeater [$driver getInst]]} { error "stitch: scan_out\[$chain\] has no port buffer" }
  set input [[$driver getInst] findITerm A]
  set old [$input getNet]
  if {$old ne "NULL"} { lappend tie_nets $old }
  $input disconnect
  $input connect $net
}
foreach net [lsort -unique $tie_nets] {
  set loads [llength [$net getITerms]]
  set driver [driver_of $net]
  if {$driver ne "" && $loads == 1 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# scan_en: take off what placement buffered, then a tree by chain order, so each leaf drives
# neighbours: 32 enables a leaf, 16 leaves a branch, the branches from one root
set enable [[$block findBTerm scan_en] getNet]
set repeaters {}
set pending [list $enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      lappend repeaters $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set inverted 0
foreach inst $repeaters {
  if {[string match INV* [[$inst getMaster] getName]]} { incr inverted }
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "stitch: [llength $repeaters] repeaters taken off scan_en ($inverted inverters)"

set serial 0
proc buffer_group {master loads prefix} {
  global block db serial
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$serial]
  set net [odb::dbNet_create $block ${prefix}_net_$serial]
  incr serial
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# each clock gate's test enable goes beside one of its registers in chain order
set gated [dict create]
foreach inst [$block getInsts] {
  if {![clock_gate $inst]} continue
  set flop ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
      break
    }
  }
  if {$flop eq ""} { error "stitch: clock gate [$inst getName] drives no scan flop" }
  dict lappend gated [$flop getName] [$inst findITerm SE]
}

set loads {}
foreach order $orders {
  foreach flop $order {
    lappend loads [$flop findITerm SE]
    if {[dict exists $gated [$flop getName]]} { lappend loads {*}[dict get $gated [$flop getName]] }
  }
}
foreach {level master fanout} {leaf BUFx4_ASAP7_75t_R 32 branch BUFx6f_ASAP7_75t_R 16 root BUFx12f_ASAP7_75t_R 64} {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    lappend inputs [buffer_group $master [lrange $loads $first [expr {$first + $fanout - 1}]] scan_en_$level]
  }
  puts "stitch: [llength $inputs] scan_en buffers at the $level level"
  set loads $inputs
}
foreach iterm $loads { $iterm connect $enable }
global_connect

# chain list; every SDFH inverts from SI to QN, and the port buffers do not
set file [open $build/scan_chains.txt w]
puts $file [format "%-5s %6s %10s %8s  %-9s %-50s %s" chain length inversions wire_um tail first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set tail [lindex $tails $chain]
  lassign [port_centre scan_in\[$chain\]] x y
  set wire 0
  foreach point [concat [lmap flop $order { centre $flop }] [list [port_centre scan_out\[$chain\]]]] {
    incr wire [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    lassign $point x y
  }
  puts $file [format "%-5d %6d %10d %8.0f  %-9s %-50s %s" $chain [llength $order] [llength $order] \
    [expr {double($wire) / $dbu}] [expr {$tail eq "" ? "-" : [lindex [split $tail .] 1]}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file
puts "stitch: [llength $flops] scan flops in $chains chains of [lsort -unique $lengths]"

check_supply_pins
check_constraints
save_stage 3_stitch
