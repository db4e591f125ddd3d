source flow/pcc/setup.tcl

# release 1.2: the changed and new registers' logic of the patched netlist, copied into release 1.1's
# ECO database; the base keeps its placement, and only the nets whose pins change are routed again
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_2"}]
load_stage eco {SS FF}
read_modes
source $eco/eco_cone.tcl
file mkdir $eco/reports

# A new register takes its clock from the leaf of a base register on the same ungated branch: the
# FIFO's hold stage from the synchronizer that it extends, which sits beside the read side.
set clock_sources {
  u_fifo.u_rd_peer_hold.* u_clocks.u_rst_adc_core.stage2_q*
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
    utl::error FLW 45 "eco: $pattern matches [llength $found] instances of the layout"
  }
  $block findInst [lindex $found 0]
}

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# new registers, clocked from their leaf, with a net on each output
set added {}
set touched {}
set nets [dict create]
foreach register $cone_registers {
  lassign $register name master_name pins
  if {[$block findInst $name] ne "NULL"} continue
  set source ""
  foreach {pattern base} $clock_sources {
    if {[string match $pattern $name]} { set source [find_base $base] }
  }
  if {$source eq ""} {
    utl::error FLW 46 "eco: no clock leaf is set for the new register $name"
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
  foreach pin $pins {
    lassign $pin terminal net_name
    if {[[$master findMTerm $terminal] getIoType] ne "OUTPUT"} continue
    set net [odb::dbNet_create $block eco_1_2_net_[llength $added]_$terminal]
    [$inst findITerm $terminal] connect $net
    dict set nets $net_name $net
    lappend touched $net
  }
  lappend touched [[$source findITerm CLK] getNet]
  lappend added $inst
}

# loads that move from a base register's output to a new one
foreach move $cone_moves {
  lassign $move from to pin
  set old [[$block findInst $from] findITerm $pin]
  set new [[[$block findInst $to] findITerm $pin] getNet]
  foreach iterm [[$old getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $new
  }
  lappend touched [$old getNet]
}

# nets of the layout that feed the cones
foreach source $cone_sources {
  lassign $source name kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
  } else {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      utl::error FLW 42 "eco: $object is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 43 "eco: $object $pin drives no net in the layout"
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
    set inst [odb::dbInst_create $block $master eco_1_2_gate_$index]
    set net [odb::dbNet_create $block eco_1_2_net_$index]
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
    utl::error FLW 44 "eco: [llength $left] gates with inputs that nothing drives"
  }
  set cells $left
}

# the registers' inputs take their new cones; what drove them before goes if nothing else reads it
set dead {}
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
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
  }
}

set removed {}
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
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
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead [$iterm getNet] }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  dict unset base_status [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# new cells at the middle of the cells they connect, legalized with the base cells locked; fill comes
# out only around those places and goes back after
proc centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$peer getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc place_new {insts} {
  global block dbu row_height fillers base_status
  set windows {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lassign [centre $inst] x y
      $inst setLocation $x $y
      $inst setOrient R0
      $inst setPlacementStatus PLACED
    }
    set box [$inst getBBox]
    set margin [expr {round(2.0 * $dbu)}]
    lappend windows [list [expr {[$box xMin] - [$box getDX] - $margin}] [expr {[$box yMin] - 2 * $row_height}] \
      [expr {[$box xMax] + [$box getDX] + $margin}] [expr {[$box yMax] + 2 * $row_height}]]
  }
  set taken 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict unset base_status [$inst getName]
        odb::dbInst_destroy $inst
        incr taken
        break
      }
    }
  }
  dict for {name status} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name status} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
  }
  set before [llength [$block getInsts]]
  filler_placement $fillers
  puts "eco: $taken fill cells taken out, [expr {[llength [$block getInsts]] - $before}] put back"
  global_connect
  check_supply_pins
  check_placement -verbose
}

proc route_nets {nets} {
  global eco
  set names {}
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName} name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names $name
  }
  global_route -end_incremental
  detailed_route -output_drc $eco/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  return $names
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
      }
    }
  }
  lsort -unique $pins
}

place_new $added
set rerouted [route_nets $touched]
extract

# hold on the new paths: a buffer before each register input under the floor, placed and routed
# like the gates, until none is left
set checked [endpoints [lsort -unique $touched]]
set buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach pin $checked {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $hold_floor} { lappend short [list $pin $slack] }
  }
  puts "eco: hold round $round, [llength $checked] register inputs on the new paths, [llength $short] under $hold_floor ps: $short"
  if {![llength $short]} break
  global_route -start_incremental
  set inserted {}
  foreach item $short {
    set index [llength $buffers]
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [lindex $item 0]] \
      -buffer_name eco_1_2_hold_$index -net_name eco_1_2_hold_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus NONE
    lappend inserted $inst
    lappend buffers [$inst getName]
  }
  set nets {}
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
    }
  }
  place_new $inserted
  lappend added {*}$inserted
  lappend rerouted {*}[route_nets $nets]
  extract
}
if {[llength $short]} {
  utl::error FLW 47 "eco: [llength $short] register inputs on the new paths still under $hold_floor ps of hold"
}
set faults [check_wiring]

puts "eco: [llength $added] cells added: [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]"
puts "eco: [llength $reused] gates of the layout serve again: $reused"
puts "eco: [llength $removed] gates removed: $removed"
puts "eco: [llength $buffers] hold buffers: $buffers"
puts "eco: [llength [lsort -unique $rerouted]] nets routed again: [lsort -unique $rerouted]"
puts "eco: $faults wiring faults"
set slacks [lmap pin $checked { list $pin [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max] }]
foreach item [lrange [lsort -real -index 1 $slacks] 0 9] {
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" {*}$item]
}
report_worst_slack -max
report_worst_slack -min

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco/eco.v
file copy -force $build/scan_chains.txt $eco/scan_chains.txt
