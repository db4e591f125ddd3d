source flow/common.tcl
set build [expr {[info exists ::env(PCC_BUILD)] ? $::env(PCC_BUILD) : "build/pcc"}]

# clk_core insertion from its source port and skew over the registers and the srams' clock pins,
# with the clock gates' arrivals apart, one mode and corner a session, on the routed layout with
# sign-off's parasitics
set mode $::env(PCC_MODE)
set corner $::env(PCC_CORNER)
set def [expr {[info exists ::env(PCC_DEF)] ? $::env(PCC_DEF) : "$build/eco.def"}]
set spef [expr {[info exists ::env(PCC_SPEF)] ? $::env(PCC_SPEF) : "build/signoff/pcc/parasitics/$corner.spef"}]
set insertion_limit 350.0
set skew_limit 80.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $def
if {![file exists $spef]} {
  utl::error FLW 20 "no parasitics at $spef: run sign-off on this layout first"
}
read_spef $spef
read_sdc constraints/pcc_$mode.sdc
set ::clock_tree_built 1
read_sdc constraints/pcc_$mode.sdc

# sinks of clk_core, and the clock gates in its tree
set sinks {}
set gates {}
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_core" ni $clocks || [get_property $pin direction] ne "input"} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend gates $pin
  } else {
    lappend sinks $pin
  }
}
set srams [llength [lsearch -all -glob [lmap pin $sinks { get_full_name $pin }] */clk]]
if {[llength $sinks] < 1000 || $srams != 6} {
  utl::error FLW 21 "[llength $sinks] clk_core sinks found, $srams of them sram clock pins"
}

# late arrivals give insertion and skew; the early ones give the spread with the derates
set late {}
set early {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set first [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $first eq ""} {
    utl::error FLW 22 "no clock arrival at [get_full_name $pin]"
  }
  lappend late [list $arrival [get_full_name $pin]]
  lappend early $first
}
set late [lsort -real -index 0 $late]
set insertion [lindex $late end 0]
set skew [expr {$insertion - [lindex $late 0 0]}]
set spread [expr {$insertion - [tcl::mathfunc::min {*}$early]}]

set line [format "%s %s: %d sinks (%d srams), insertion %.1f ps (%s), skew %.1f ps (%s to %s), early-late spread %.1f ps" \
  $mode $corner [llength $sinks] $srams $insertion [lindex $late end 1] $skew [lindex $late 0 1] [lindex $late end 1] $spread]
if {[llength $gates]} {
  set gate_arrivals [lsort -real [lmap pin $gates { get_property $pin arrival_max_rise }]]
  append line [format "; %d clock gates, late arrival %.1f to %.1f ps" [llength $gates] [lindex $gate_arrivals 0] \
    [lindex $gate_arrivals end]]
}
file mkdir $build/reports
set out [open $build/reports/clock_${mode}_$corner.txt w]
puts $out $line
close $out
puts $line
if {$insertion > $insertion_limit || $skew > $skew_limit} {
  utl::error FLW 23 "$mode $corner: clk_core insertion or skew over its limit ($insertion_limit, $skew_limit ps)"
}
