source flow/pcc/setup.tcl

# release 1.2's patched netlist, from which the next-state and reset logic of the registers that the
# RTL patch changes or adds is taken; registers are named as synthesis keeps them
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_2"}]
set changed_registers {
  u_regs.u_held_sync.stage1_q* u_regs.u_held_sync.stage2_q*
  u_fifo.u_rd_peer_hold.stage1_q* u_fifo.u_rd_peer_hold.stage2_q*
}

# the FIFO's read side now takes the ingress reset from the new hold stage, where the layout takes it
# from the core side's synchronizer
set moved_outputs {
  {u_clocks.u_rst_adc_core.stage2_q* u_fifo.u_rd_peer_hold.stage2_q* QN}
}

read_libraries
read_verilog $eco/synth.v
link_design pcc
set block [ord::get_db_block]
set names [lmap inst [$block getInsts] { $inst getName }]

proc find_one {pattern} {
  global block names
  set matched [lsearch -all -inline -glob $names $pattern]
  if {[llength $matched] != 1} {
    utl::error FLW 40 "eco cone: $pattern matches [llength $matched] instances"
  }
  $block findInst [lindex $matched 0]
}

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

set registers {}
set pending {}
foreach pattern $changed_registers {
  set inst [find_one $pattern]
  lappend registers [list [$inst getName] [[$inst getMaster] getName] [signal_pins $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

set moves {}
foreach move $moved_outputs {
  lassign $move from to pin
  lappend moves [list [[find_one $from] getName] [[find_one $to] getName] $pin]
}

# backward from each input, gate by gate, to the nets that the layout already has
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
    utl::error FLW 41 "eco cone: net [$net getName] has no driver"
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
puts $file [list set cone_moves $moves]
puts $file [list set cone_cells $cells]
puts $file [list set cone_sources $sources]
close $file
puts "eco cone: [llength $registers] registers, [llength $moves] outputs moved, [llength $cells] gates,\
  [llength $sources] nets from the layout"
foreach register $registers { puts "eco cone: register $register" }
foreach move $moves { puts "eco cone: loads of [lindex $move 0] [lindex $move 2] move to [lindex $move 1]" }
foreach cell $cells { puts "eco cone: gate $cell" }
foreach source $sources { puts "eco cone: source $source" }
