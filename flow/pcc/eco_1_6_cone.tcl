source flow/pcc/setup.tcl

set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_6"}]
set base [expr {[info exists ::env(PCC_ECO_BASE)] ? $::env(PCC_ECO_BASE) : "build/pcc_1_5"}]

# No register of the layout changes its next state: the register side's new synchronizer stages are
# found below, and the FIFO hold's new clear is an edit of the ECO script.
set changed_registers {}

# register names of the layout, from its netlist, without the escapes
set file [open $base/eco.v]
set layout_registers [dict create]
foreach {line name} [regexp -all -inline -line {^\s*(?:SDFH|DFFHQN|DFFASRHQN)\S*\s+\\?(\S+)} [read $file]] {
  dict set layout_registers $name 1
}
close $file
if {[dict size $layout_registers] == 0} {
  utl::error FLW 70 "eco cone: no register found in $base/eco.v"
}

read_libraries
read_verilog $eco/synth.v
link_design pcc
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

# a cone ends at registers, clock gates, macros and the instantiated selector and test muxes,
# which keep their names in the layout
proc boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [string match u_clocks.u_*.u_cell [$inst getName]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  }
  return $pins
}

# new and changed registers; a new register behind a clock gate brings the gate's enable, and the
# registers of the layout that share that gate
set registers {}
set gates {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set changed 0
  foreach pattern $changed_registers {
    if {[string match $pattern [plain $name]]} { set changed 1 }
  }
  if {!$changed && [dict exists $layout_registers [plain $name]]} continue
  lappend registers [list $name [[$inst getMaster] getName] [signal_pins $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }

  set clock [driver [[$inst findITerm CLK] getNet]]
  if {$changed || $clock eq "NULL" || ![string match ICG* [[[$clock getInst] getMaster] getName]]} continue
  set gate [$clock getInst]
  set enable [[$gate findITerm ENA] getNet]
  set sharing {}
  foreach iterm [[$clock getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [$iterm isClocked] && [dict exists $layout_registers [plain [$other getName]]]} {
      lappend sharing [$other getName]
    }
  }
  lappend gates [list $name [$gate getName] [$enable getName] $sharing]
  lappend pending $enable
}
if {[llength $registers] == 0} {
  utl::error FLW 71 "eco cone: the patched netlist has no new or changed register"
}

# backward from each input and enable, gate by gate, to the nets that the layout already has
set cells {}
set sources {}
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1

  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    lappend sources [list [$net getName] port [[lindex $bterms 0] getName] {}]
    continue
  }
  set output [driver $net]
  if {$output eq "NULL"} {
    utl::error FLW 72 "eco cone: net [$net getName] has no driver"
  }
  set inst [$output getInst]
  if {[boundary $inst]} {
    lappend sources [list [$net getName] instance [$inst getName] [[$output getMTerm] getName]]
    continue
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] [signal_pins $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
}

set file [open $eco/eco_cone.tcl w]
puts $file [list set cone_registers $registers]
puts $file [list set cone_gates $gates]
puts $file [list set cone_cells $cells]
puts $file [list set cone_sources $sources]
close $file
puts "eco cone: [llength $registers] registers, [llength $gates] behind clock gates, [llength $cells] gates,\
  [llength $sources] nets from the layout"
foreach register $registers { puts "eco cone: register [lrange $register 0 1]" }
foreach gate $gates {
  lassign $gate name gate_name enable sharing
  puts "eco cone: $name behind $gate_name, enable $enable, shared with [llength $sharing] registers of the layout"
}
foreach cell $cells { puts "eco cone: gate [lrange $cell 0 1]" }
foreach source $sources { puts "eco cone: source $source" }
