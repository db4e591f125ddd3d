source flow/pcc/setup.tcl

# release 1.3: more M7 supply straps on release 1.2's routed layout, metal only. The chip's M8 rows
# every 40 um feed the block where they cross its M7 straps, and the drop is mostly in those straps,
# which each carry the current of a 40 um column up to 40 um from the nearest row. Two more straps
# of each net in every 40 um column carry it in parallel. A strap is laid only in M7 free of signal
# and clock wires, so it may be made of pieces on nearby tracks, joined through the M6 straps of its
# net that both pieces cross.
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_3"}]
set base [expr {[info exists ::env(PCC_ECO_BASE)] ? $::env(PCC_ECO_BASE) : "build/pcc_1_2"}]
read_libraries SS
read_db $base/eco.odb
file mkdir $eco/reports

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]

# new straps per 40 um column, how far a piece may stand from its strap's line, and the clearances
# to other M7 shapes; clock wires get a wider one, so that their load and the selector's phases stay
set straps_per_column 2
set window [expr {round(2.0 * $dbu)}]
set signal_clearance [expr {round(0.080 * $dbu)}]
set clock_clearance [expr {round(0.300 * $dbu)}]
set supply_clearance [expr {round(0.096 * $dbu)}]
set end_clearance [expr {round(0.100 * $dbu)}]
set track_pitch [$m7 getPitch]

# supply straps: full-height M7 straps and full-width M6 straps of each net
set full_straps {}
set m6_straps [dict create]
set via67 ""
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          set via67 $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [$box getDY] > 0.9 * ([$core yMax] - [$core yMin])} {
        lappend full_straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$layer eq "M6" && [$box getDX] > 0.9 * ([$core xMax] - [$core xMin])} {
        lappend centres [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set m6_straps $net_name [lsort -integer -index 0 $centres]
}
if {$via67 eq "" || [llength $full_straps] == 0} {
  utl::error FLW 70 "eco: no M7 supply straps or M6-M7 via arrays found"
}
set strap_width [expr {[lindex $full_straps 0 3] - [lindex $full_straps 0 1]}]
set strap_low [lindex $full_straps 0 2]
set strap_high [lindex $full_straps 0 4]
set vdd_lines [lsort -integer [lmap strap $full_straps {
  if {[lindex $strap 0] ne "VDD"} continue
  expr {([lindex $strap 1] + [lindex $strap 3]) / 2}
}]]
set vss_lines [lsort -integer [lmap strap $full_straps {
  if {[lindex $strap 0] ne "VSS"} continue
  expr {([lindex $strap 1] + [lindex $strap 3]) / 2}
}]]
set column [expr {[lindex $vdd_lines 1] - [lindex $vdd_lines 0]}]
set pair_offset [expr {[lindex $vdd_lines 0] - [lindex $vss_lines 0]}]
# new straps stand on the M7 tracks, as the full straps do
set track_offset [expr {[lindex $vdd_lines 0] % $track_pitch}]
puts "eco: [llength $vdd_lines] straps of each net every [expr {$column / double($dbu)}] um,\
  [expr {$strap_width / double($dbu)}] um wide, VSS [expr {$pair_offset / double($dbu)}] um west of VDD"

# M7 shapes of signal and clock nets, and each net's M7 wires, by 1 um bins of x
set bin $dbu
set obstacles [dict create]
proc add_obstacle {x_low y_low x_high y_high clearance} {
  global obstacles bin
  for {set b [expr {($x_low - $clearance) / $bin}]} {$b <= ($x_high + $clearance) / $bin} {incr b} {
    dict lappend obstacles $b [list $x_low $y_low $x_high $y_high $clearance]
  }
}
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set m7_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set clearance [expr {[$net getSigType] eq "CLOCK" ? $clock_clearance : $signal_clearance}]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m7} continue
        lassign [$shape getViaXY] x y
        add_obstacle [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $clearance
        incr m7_shapes
      }
      continue
    }
    if {[$shape getTechLayer] ne $m7} continue
    add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clearance
    incr m7_shapes
  }
}
foreach strap $full_straps {
  lassign $strap net_name x_low y_low x_high y_high
  add_obstacle $x_low $y_low $x_high $y_high $supply_clearance
}
puts "eco: $m7_shapes signal and clock shapes on M7"

# free spans of a strap centred on track x, from bottom to top
proc free_spans {x} {
  global obstacles bin strap_width end_clearance strap_low strap_high
  set low [expr {$x - $strap_width / 2}]
  set high [expr {$x + $strap_width / 2}]
  set blocked {}
  for {set b [expr {$low / $bin - 1}]} {$b <= $high / $bin + 1} {incr b} {
    if {![dict exists $obstacles $b]} continue
    foreach obstacle [dict get $obstacles $b] {
      lassign $obstacle x_low y_low x_high y_high clearance
      if {$x_high > $low - $clearance && $x_low < $high + $clearance} {
        lappend blocked [list [expr {$y_low - $end_clearance}] [expr {$y_high + $end_clearance}]]
      }
    }
  }
  set spans {}
  set y [expr {$strap_low - 1}]
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval y_low y_high
    if {$y_low > $y} { lappend spans [list $y $y_low] }
    set y [expr {max($y, $y_high)}]
  }
  lappend spans [list $y [expr {$strap_high + 1}]]
  return $spans
}

proc is_free {spans low high} {
  foreach span $spans {
    if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# lines of the new straps: equal steps across each column, inside the core
set margin [expr {$window + $strap_width}]
set step [expr {double($column) / ($straps_per_column + 1)}]
set first [lindex $vdd_lines 0]
set lines {}
for {set k [expr {-int(($first - [$core xMin]) / $step)}]} {$first + $k * $step < [$core xMax] - $margin} {incr k} {
  set x [expr {$first + $k * $step}]
  if {$k % ($straps_per_column + 1) == 0 || $x < [$core xMin] + $margin} continue
  lappend lines [expr {round($x)}]
}
puts "eco: new strap lines at [lmap x $lines { format %.2f [expr {$x / double($dbu)}] }] um"

# A strap climbs from M6 strap to M6 strap of its net. From the M6 strap reached so far, the track
# in the window whose free span reaches highest takes the next piece; where none reaches the next
# M6 strap, the strap skips that gap.
set pieces {}
set gaps 0
foreach line $lines {
  foreach net_name {VSS VDD} {
    set centre [expr {$net_name eq "VDD" ? $line : $line - $pair_offset}]
    set rails [dict get $m6_straps $net_name]
    set tracks {}
    for {set x [expr {(($centre - $window - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]} \
        {$x <= $centre + $window} {incr x $track_pitch} {
      if {abs($x - $centre) <= $window} { lappend tracks $x }
    }
    set spans [dict create]
    foreach x $tracks { dict set spans $x [free_spans $x] }
    set reached 0
    set own {}
    while {$reached < [llength $rails] - 1} {
      set best ""
      foreach x $tracks {
        set top $reached
        while {$top + 1 < [llength $rails] &&
               [is_free [dict get $spans $x] [lindex $rails $reached 1] [lindex $rails [expr {$top + 1}] 2]]} {
          incr top
        }
        if {$top == $reached} continue
        if {$best eq "" || $top > [lindex $best 1] ||
            ($top == [lindex $best 1] && abs($x - $centre) < abs([lindex $best 0] - $centre))} {
          set best [list $x $top]
        }
      }
      if {$best eq ""} {
        incr reached
        incr gaps
        continue
      }
      lassign $best x top
      set low [lindex $rails $reached 1]
      set high [lindex $rails $top 2]
      # the ends of a strap reach the full straps' ends where M7 is free there
      if {$reached == 0 && [is_free [dict get $spans $x] $strap_low $high]} { set low $strap_low }
      if {$top == [llength $rails] - 1 && [is_free [dict get $spans $x] $low $strap_high]} { set high $strap_high }
      set piece [list $net_name $x $low $high $reached $top]
      lappend own $piece
      lappend pieces $piece
      add_obstacle [expr {$x - $strap_width / 2}] $low [expr {$x + $strap_width / 2}] $high $supply_clearance
      # the next piece stands on another track, clear of this one
      dict for {track track_spans} $spans { dict set spans $track [free_spans $track] }
      set reached $top
    }
    set bridged 0
    for {set rail 0} {$rail < [llength $rails] - 1} {incr rail} {
      foreach piece $own {
        if {[lindex $piece 4] <= $rail && $rail < [lindex $piece 5]} { incr bridged; break }
      }
    }
    puts [format "eco: %s strap at %.2f um: %d pieces, %d of %d M6 gaps bridged" $net_name \
      [expr {$centre / double($dbu)}] [llength $own] $bridged [expr {[llength $rails] - 1}]]
  }
}

# shapes, via arrays at every M6 strap of the net that a piece crosses, and pin shapes for the chip grid
set vias 0
set length 0
foreach piece $pieces {
  lassign $piece net_name x low high first_rail last_rail
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set x_low [expr {$x - $strap_width / 2}]
  set x_high [expr {$x + $strap_width / 2}]
  odb::dbSBox_create $swire $m7 $x_low $low $x_high $high STRIPE
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  odb::dbBox_create $pin $m7 $x_low $low $x_high $high
  foreach rail [lrange [dict get $m6_straps $net_name] $first_rail $last_rail] {
    odb::dbSBox_create $swire $via67 $x [lindex $rail 0] STRIPE
    incr vias
  }
  incr length [expr {$high - $low}]
}
puts [format "eco: %d pieces, %.1f um of M7, %d via arrays, %d M6 gaps not bridged" [llength $pieces] \
  [expr {$length / double($dbu)}] $vias $gaps]

set file [open $eco/reports/straps.txt w]
foreach piece $pieces {
  lassign $piece net_name x low high
  puts $file [format "%s %.3f %.3f %.3f" $net_name [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
close $file

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
set faults [check_wiring]
puts "eco: $faults wiring faults"

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco/eco.v
file copy -force $base/scan_chains.txt $eco/scan_chains.txt
