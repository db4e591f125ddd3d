source flow/pcc/setup.tcl

# release 1.2: the changed registers' next-state logic of the patched netlist, copied into release
# 1.1's ECO database; the base keeps its placement, and only the nets whose pins change are routed again
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_2"}]
load_stage eco {SS FF}
read_modes
source $eco/eco_cone.tcl
file mkdir $eco/reports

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

set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# nets of the layout that feed the cones
set nets [dict create]
set touched {}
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
set added {}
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
      lassign $pin terminal net_name
      if {[[$master findMTerm $terminal] getIoType] eq "OUTPUT"} {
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
    set first [dict get $nets [lindex $inputs 0 1]]
    foreach iterm [$first getITerms] {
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

# the registers take their new cones; what drove them before goes if nothing else reads it
set dead {}
foreach register $cone_registers {
  lassign $register name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend dead [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend touched [dict get $nets $net_name]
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
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# each new gate at the middle of the cells it connects; fill comes out only around that place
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
      lassign [$other getAvgXY] found px py
      if {!$found} {
        set box [$peer getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set windows {}
foreach inst $added {
  lassign [centre $inst] x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  set half [expr {[[$inst getMaster] getWidth] + round(2.0 * $dbu)}]
  lappend windows [list [expr {$x - $half}] [expr {$y - 2 * $row_height}] [expr {$x + $half}] [expr {$y + 2 * $row_height}]]
}

set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict unset base_status [$inst getName]
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# base cells are locked while the new ones are legalized, then set back as they were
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
set fill_added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_supply_pins
check_placement -verbose

# only the nets whose pins changed are routed again
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[catch {$net getName} name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $eco/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set faults [check_wiring]

puts "eco: [llength $added] gates added: [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]"
puts "eco: [llength $reused] gates of the layout serve again: $reused"
puts "eco: [llength $removed] gates removed: $removed"
puts "eco: $fill_removed fill cells taken out, $fill_added put back"
puts "eco: [llength $rerouted] nets routed again: $rerouted"
puts "eco: $faults wiring faults"

# timing of every mode and corner on the layout's own extraction
set file [open $platform/setRC.tcl]
foreach {line layer resistance} [regexp -all -line -inline {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}
close $file
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach register $cone_registers {
  report_checks -to [get_pins [lindex $register 0]/[lindex $register 1]] -path_delay min_max -format end
}
report_worst_slack -max
report_worst_slack -min

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco/eco.v
file copy -force $build/scan_chains.txt $eco/scan_chains.txt
