source flow/pcc/setup.tcl

# release 1.6: the register side's second reset synchronizer, copied from the patched netlist into
# release 1.5's ECO database, the FIFO read side's hold cleared by the core reset too, and the core's
# configuration load masked by the seen register reset alone; base cells keep their places, and only
# the nets whose pins change are routed again
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_6"}]
set base [expr {[info exists ::env(PCC_ECO_BASE)] ? $::env(PCC_ECO_BASE) : "build/pcc_1_5"}]
read_libraries {SS FF}
read_db $base/eco.odb
read_constraints
routing_layers
read_modes
source $eco/eco_cone.tcl
file mkdir $eco/reports

# A new register takes the clock leaf of the base register that feeds it, which sits beside it on
# the same ungated branch.
set clock_sources {
  u_clocks.u_rst_reg_seen.* u_clocks.u_rst_reg.stage2_q$_DFF_PN0_
}

# Every load of the register side's reset synchronizer moves to the new second stage, since the
# synchronizer drives nothing else. Scan hops stay.
set moves {
  {u_clocks.u_rst_reg.stage2_q$_DFF_PN0_ u_clocks.u_rst_reg_seen.stage2_q* {}}
}

# hold floor of the new paths at FF in every mode, as the flow's own ECO aims
set hold_floor 11.0
set hold_buffer BUFx2_ASAP7_75t_R

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers [dict get $settings fillers]

proc boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [string match u_clocks.u_*.u_cell [$inst getName]]}
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc find_base {pattern} {
  global block
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 73 "eco: $pattern matches [llength $found] instances of the layout"
  }
  $block findInst [lindex $found 0]
}

# registers whose outputs the other inputs of a pin's gate read directly
proc also_read {iterm} {
  set names {}
  foreach other [[$iterm getInst] getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
    foreach peer [[$other getNet] getITerms] {
      if {[$peer isOutputSignal] && [[[$peer getInst] getMaster] isSequential]} { lappend names [[$peer getInst] getName] }
    }
  }
  return $names
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}

# the layout's own extraction; the technology lef gives the cuts no resistance
proc extract {} {
  global platform
  set file [open $platform/setRC.tcl]
  foreach {line layer resistance} [regexp -all -line -inline {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $file
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

extract
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

global_route -start_incremental

# new registers, clocked from their leaf, with a net on each output; a leaf that only gains a pin keeps
# its wire
set added {}
set touched {}
set rewired {}
set nets [dict create]
set new_registers {}
foreach register $cone_registers {
  lassign $register name master_name pins
  if {[$block findInst $name] ne "NULL"} continue
  set source ""
  foreach {pattern base_register} $clock_sources {
    if {[string match $pattern [string map {\\ {}} $name]]} { set source [find_base $base_register] }
  }
  if {$source eq ""} {
    utl::error FLW 74 "eco: no clock leaf is set for the new register $name"
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set clock [[$source findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  foreach pin $pins {
    lassign $pin terminal net_name
    if {[[$master findMTerm $terminal] getIoType] ne "OUTPUT"} continue
    set net [odb::dbNet_create $block eco_1_6_net_[llength $added]_$terminal]
    [$inst findITerm $terminal] connect $net
    dict set nets $net_name $net
    lappend touched $net
  }
  lappend touched $clock
  lappend added $inst
  lappend new_registers $inst
  puts "eco: $name clocked by [$clock getName], the leaf of [$source getName]"
}

# the moves; a net that loses a pin is routed anew
foreach move $moves {
  lassign $move from to target
  set old [[find_base $from] findITerm QN]
  set new [[[find_base $to] findITerm QN] getNet]
  set moved 0
  foreach iterm [[$old getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {$target ne "" && ![llength [lsearch -all -glob [also_read $iterm] $target]]} continue
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old getNet] to [$new getName]"
    $iterm disconnect
    $iterm connect $new
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 75 "eco: no load of $from moves to $to"
  }
  lappend touched [$old getNet] $new
  lappend rewired [$old getNet]
}

# The FIFO read side's hold is cleared by the core reset as well as by the ingress reset, so its
# asynchronous clears read the NOR of both synchronizers' inverted outputs in place of the inverter that
# drove them. The inverter goes below if nothing else reads it.
set hold_old [[[find_base u_fifo.u_rd_peer_hold.stage1_q*] findITerm RESETN] getNet]
set adc_out [[find_base u_clocks.u_rst_adc_core.stage2_q\$_DFF_PN0_] findITerm QN]
set core_out [[find_base u_clocks.u_rst_core.stage2_q\$_DFF_PN0_] findITerm QN]
set hold_gate [odb::dbInst_create $block [$db findMaster NOR2x1_ASAP7_75t_R] eco_1_6_gate_hold]
set hold_net [odb::dbNet_create $block eco_1_6_net_hold]
[$hold_gate findITerm Y] connect $hold_net
foreach pattern {u_fifo.u_rd_peer_hold.stage1_q* u_fifo.u_rd_peer_hold.stage2_q*} {
  set iterm [[find_base $pattern] findITerm RESETN]
  if {[$iterm getNet] ne $hold_old} {
    utl::error FLW 81 "eco: the FIFO hold's flops do not share one clear in the layout"
  }
  puts "eco: [[$iterm getInst] getName]/RESETN moves from [$hold_old getName] to [$hold_net getName]"
  $iterm disconnect
  $iterm connect $hold_net
}
[$hold_gate findITerm A] connect [$adc_out getNet]
[$hold_gate findITerm B] connect [$core_out getNet]
lappend touched $hold_net $hold_old [$adc_out getNet] [$core_out getNet]
lappend rewired $hold_old
lappend added $hold_gate

# The core's configuration load is masked by the seen copy of the register reset alone, so the loads of
# release 1.5's AND of the synchronizer's and the seen copy's inverted outputs move to the seen copy's,
# and the AND goes.
set mask_gate [find_base eco_1_5_gate_mask]
set mask_old [[$mask_gate findITerm Y] getNet]
set seen_out [[find_base u_clocks.u_rst_reg_core_seen.stage2_q*] findITerm QN]
if {[[$mask_gate findITerm B] getNet] ne [$seen_out getNet]} {
  utl::error FLW 82 "eco: release 1.5's mask gate does not read the seen copy"
}
foreach iterm [$mask_old getITerms] {
  if {![$iterm isInputSignal]} continue
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$mask_old getName] to [[$seen_out getNet] getName]"
  $iterm disconnect
  $iterm connect [$seen_out getNet]
}
foreach iterm [$mask_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    lappend rewired [$iterm getNet]
  }
}
lappend touched [$seen_out getNet]
set removed_mask [list "[$mask_gate getName] [[$mask_gate getMaster] getName]"]
odb::dbInst_destroy $mask_gate
odb::dbNet_destroy $mask_old

# nets of the layout that feed the cones
foreach source $cone_sources {
  lassign $source name kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
  } else {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      utl::error FLW 76 "eco: $object is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 77 "eco: $object $pin drives no net in the layout"
  }
  dict set nets $name $net
}

# gates in the order of their inputs; a gate of the layout with the same cell on the same nets
# serves again, any other is added
set reused {}
set cells $cone_cells
while {[llength $cells]} {
  set left {}
  foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    set inputs {}
    set output ""
    foreach pin $pins {
      if {[[$master findMTerm [lindex $pin 0]] getIoType] eq "OUTPUT"} {
        set output $pin
      } else {
        lappend inputs $pin
      }
    }
    if {[llength [lmap pin $inputs { if {[dict exists $nets [lindex $pin 1]]} continue; set pin }]]} {
      lappend left $cell
      continue
    }

    set twin NULL
    if {[llength $inputs]} {
      foreach iterm [[dict get $nets [lindex $inputs 0 1]] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $master || [output_pin $inst] eq "NULL" || [[output_pin $inst] getNet] eq "NULL"} continue
        set same 1
        foreach pin $inputs {
          if {[[$inst findITerm [lindex $pin 0]] getNet] ne [dict get $nets [lindex $pin 1]]} { set same 0 }
        }
        if {$same} {
          set twin $inst
          break
        }
      }
    }
    if {$twin ne "NULL"} {
      dict set nets [lindex $output 1] [[output_pin $twin] getNet]
      lappend reused [$twin getName]
      continue
    }

    set index [llength $added]
    set inst [odb::dbInst_create $block $master eco_1_6_gate_$index]
    set net [odb::dbNet_create $block eco_1_6_net_$index]
    [$inst findITerm [lindex $output 0]] connect $net
    dict set nets [lindex $output 1] $net
    foreach pin $inputs {
      set input [dict get $nets [lindex $pin 1]]
      [$inst findITerm [lindex $pin 0]] connect $input
      lappend touched $input
    }
    lappend touched $net
    lappend added $inst
  }
  if {[llength $left] == [llength $cells]} {
    utl::error FLW 78 "eco: [llength $left] gates with inputs that nothing drives"
  }
  set cells $left
}

# the registers' inputs take their new cones; what drove them before goes if nothing else reads it
set dead [list $hold_old]
foreach register $cone_registers {
  lassign $register name master_name pins
  set inst [$block findInst $name]
  foreach pin $pins {
    lassign $pin terminal net_name
    set iterm [$inst findITerm $terminal]
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [dict get $nets $net_name]
    if {[$iterm getNet] eq $net} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend dead [$iterm getNet]
      lappend rewired [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
  }
}

set removed $removed_mask
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[catch {$net getName}]} continue
  if {[loads $net]} {
    lappend touched $net
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [boundary $driver]} {
    lappend touched $net
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead [$iterm getNet]
      lappend rewired [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# first places: each new cell at the middle of the placed cells on its signal pins, in rounds, so that
# a cell between two new ones waits for them
proc signal_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [centre $peer] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set unplaced $added
while {[llength $unplaced]} {
  set left {}
  set places {}
  foreach inst $unplaced {
    set place [signal_centre $inst]
    if {$place eq ""} {
      lappend left $inst
    } else {
      lappend places $inst $place
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 79 "eco: [llength $left] new cells connect to no placed cell"
  }
  foreach {inst place} $places {
    $inst setLocation {*}$place
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}

# Legalized with every other cell locked. The lanes are placement regions that take only their group's
# cells, so a new cell whose first place lies in a lane joins that lane's group. Fill comes out only
# around the new places, 10 um and eight rows each way, and goes back after.
set window_margin [expr {round(10.0 * $dbu)}]
set window_rows 8

proc join_region {inst} {
  global block
  lassign [centre $inst] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return [$region getName]
      }
    }
  }
  return ""
}

proc place_new {insts} {
  global block fillers row_height window_margin window_rows
  set windows {}
  set wanted [dict create]
  set joined 0
  foreach inst $insts {
    if {[join_region $inst] ne ""} { incr joined }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $window_margin}] [expr {[$box yMin] - $window_rows * $row_height}] \
      [expr {[$box xMax] + $window_margin}] [expr {[$box yMax] + $window_rows * $row_height}]]
    dict set wanted [$inst getName] [centre $inst]
  }
  set taken 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr taken
        break
      }
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $wanted [$inst getName]]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  set before [llength [$block getInsts]]
  filler_placement $fillers
  puts "eco: $taken fill cells taken out, [expr {[llength [$block getInsts]] - $before}] put back"

  set moves {}
  foreach inst $insts {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [centre $inst] cx cy
    lappend moves [list [$inst getName] [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  set moves [lsort -real -decreasing -index 1 $moves]
  puts "eco: [llength $insts] cells legalized, $joined of them in lane regions, the farthest [lindex $moves 0 0]\
    [um [lindex $moves 0 1]] um from its first place"
  global_connect
  check_supply_pins
  check_placement -verbose
}

# A net that lost a pin is routed anew; one that only gained pins keeps its wire, which the router
# extends, so that the clock leaves keep the shape that the layout was timed on.
proc route_nets {nets rewired} {
  global eco
  set names {}
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName} name]} continue
    if {$net in $rewired && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names $name
  }
  global_route -end_incremental
  detailed_route -output_drc $eco/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  return $names
}

# register inputs that the new and moved nets reach through logic
proc endpoints {nets} {
  set pins {}
  set seen {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName} name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {![string match ICG* [$master getName]]} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  lsort -unique $pins
}

place_new $added
set rerouted [route_nets $touched $rewired]
extract
set checked [endpoints [lsort -unique $touched]]

# setup on the new paths: a new cell on the worst path into a register input that falls under the
# layout's own worst slack takes the SLVT flavour of its cell, which has the same footprint and pins
set new_cells [dict create]
foreach inst $added { dict set new_cells [$inst getName] 1 }
set flavoured {}
for {set round 1} {$round <= 4} {incr round} {
  set late {}
  foreach pin $checked {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < $setup_before} { lappend late [list $pin $slack] }
  }
  puts "eco: setup round $round, [llength $late] register inputs on the new paths under [format %.1f $setup_before] ps: $late"
  set swapped 0
  foreach item $late {
    foreach path [find_timing_paths -to [get_pins [lindex $item 0]] -path_delay max] {
      foreach point [get_property $path points] {
        set name [regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}]
        if {![dict exists $new_cells $name]} continue
        set inst [$block findInst $name]
        set faster [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
        if {$faster eq "NULL" || $faster eq [$inst getMaster]} continue
        $inst swapMaster $faster
        lappend flavoured $name
        incr swapped
      }
    }
  }
  if {!$swapped} break
}

# hold on the new paths: a buffer before each register input under the floor, placed and routed
# like the gates, until none is left
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short_hold {}
  foreach pin $checked {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $hold_floor} { lappend short_hold [list $pin $slack] }
  }
  puts "eco: hold round $round, [llength $checked] register inputs on the new paths, [llength $short_hold] under $hold_floor ps: $short_hold"
  if {![llength $short_hold]} break
  global_route -start_incremental
  set inserted {}
  foreach item $short_hold {
    set index [llength $hold_buffers]
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [lindex $item 0]] \
      -buffer_name eco_1_6_hold_$index -net_name eco_1_6_hold_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus NONE
    lappend inserted $inst
    lappend hold_buffers [$inst getName]
  }
  set hold_nets {}
  foreach inst $inserted {
    lassign [signal_centre $inst] x y
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend hold_nets [$iterm getNet] }
    }
  }
  place_new $inserted
  lappend added {*}$inserted
  lappend rerouted {*}[route_nets $hold_nets $hold_nets]
  extract
}
if {[llength $short_hold]} {
  utl::error FLW 80 "eco: [llength $short_hold] register inputs on the new paths still under $hold_floor ps of hold"
}
set faults [check_wiring]

set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "eco: [llength $added] cells added: [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]"
puts "eco: [llength $new_registers] new registers, clock sinks: [lmap inst $new_registers { $inst getName }]"
puts "eco: [llength [lsort -unique $reused]] gates of the layout serve again: [lsort -unique $reused]"
puts "eco: [llength $removed] gates removed: $removed"
puts "eco: [llength $hold_buffers] hold buffers: $hold_buffers"
puts "eco: [llength $flavoured] new cells in SLVT for setup: $flavoured"
puts "eco: [llength [lsort -unique $rerouted]] nets routed again: [lsort -unique $rerouted]"
puts "eco: $faults wiring faults"
puts [format "eco: worst setup %.1f ps before, %.1f ps after; worst hold %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_before $hold_after]
set slacks [lmap pin $checked { list $pin [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max] }]
foreach item [lrange [lsort -real -index 1 $slacks] 0 9] {
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" {*}$item]
}
foreach item [lrange [lsort -real -index 2 $slacks] 0 4] {
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" {*}$item]
}
report_worst_slack -max
report_worst_slack -min

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco/eco.v

# the new registers are synchronizer stages left out of scan, as the reset synchronizers are, so the
# chains are release 1.5's
file copy -force $base/scan_chains.txt $eco/scan_chains.txt
