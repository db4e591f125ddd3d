source flow/pcc/setup.tcl

# release 1.2's patched netlist, from which the changed registers' next-state logic is taken; the
# registers are those that the RTL patch changes, named as synthesis keeps them
set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_2"}]
set changed_registers {u_regs.u_held_sync.stage1_q* u_regs.u_held_sync.stage2_q*}

read_libraries
read_verilog $eco/synth.v
link_design pcc
set block [ord::get_db_block]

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

set registers {}
set cells {}
set sources {}
set visited {}
set pending {}

foreach pattern $changed_registers {
  set matched [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
  if {[llength $matched] != 1} {
    utl::error FLW 40 "eco cone: $pattern matches [llength $matched] instances"
  }
  set inst [$block findInst [lindex $matched 0]]
  set net [[$inst findITerm D] getNet]
  lappend registers [list [$inst getName] D [$net getName]]
  lappend pending $net
}

# backward from each data pin, gate by gate, to the nets that the layout already has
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

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}

set file [open $eco/eco_cone.tcl w]
puts $file [list set cone_registers $registers]
puts $file [list set cone_cells $cells]
puts $file [list set cone_sources $sources]
close $file
puts "eco cone: [llength $registers] registers, [llength $cells] gates, [llength $sources] nets from the layout"
foreach cell $cells { puts "eco cone: gate [lindex $cell 0] [lindex $cell 1] [lindex $cell 2]" }
foreach source $sources { puts "eco cone: source $source" }
