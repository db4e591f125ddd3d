source flow/common.tcl
set build [expr {[info exists ::env(PCC_BUILD)] ? $::env(PCC_BUILD) : "build/pcc"}]

# narrowest high and low phase of clk_core at the selector output and over its sinks, one mode and
# corner a session, on the routed layout with sign-off's parasitics
set mode $::env(PCC_MODE)
set corner $::env(PCC_CORNER)
set def [expr {[info exists ::env(PCC_DEF)] ? $::env(PCC_DEF) : "$build/eco.def"}]
set spef [expr {[info exists ::env(PCC_SPEF)] ? $::env(PCC_SPEF) : "build/signoff/pcc/parasitics/$corner.spef"}]
set selector_pin u_clocks.u_core_or.u_cell/Y
set phase_limit 470.0
set source_clocks {func clk_pll listen clk_adc}
if {![dict exists $source_clocks $mode]} {
  utl::error FLW 40 "mode $mode has no clk_core source: one of [dict keys $source_clocks]"
}
set source_clock [dict get $source_clocks $mode]

foreach file [list $def $spef constraints/pcc_$mode.sdc] {
  if {![file exists $file]} {
    utl::error FLW 41 "no file $file"
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_def $def
read_spef $spef
read_sdc constraints/pcc_$mode.sdc
set ::clock_tree_built 1
read_sdc constraints/pcc_$mode.sdc

# the source's duty cycle is taken as 50%, so the fall edge is half a period after the rise
set clock [get_clocks clk_core]
set period [sta::time_sta_ui [$clock period]]
set half [expr {$period / 2.0}]
set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
if {[llength $waveform] != 2 || abs([lindex $waveform 0]) > 0.01 || abs([lindex $waveform 1] - $half) > 0.01} {
  utl::error FLW 42 "clk_core waveform {$waveform} is not a 50% duty cycle of its $period ps period"
}

# arrivals of one clock pin, late and early, rise and fall
proc clock_arrivals {pin} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks ne "clk_core"} {
    utl::error FLW 43 "$name has clocks {$clocks}, not clk_core alone"
  }
  set arrivals {}
  foreach key {max_rise max_fall min_rise min_fall} {
    set arrival [get_property $pin arrival_$key]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 44 "no $key clock arrival at $name"
    }
    dict set arrivals $key $arrival
  }
  return $arrivals
}

# time from an opening to a closing edge, within one period
proc phase {open close} {
  global period
  set gap [expr {$close - $open}]
  expr {$gap - $period * floor($gap / $period)}
}

# both edges pass the same cells, so a derate common to them cancels as path pessimism removal
# would take it; the late derate on both edges gives the figure, late against early is information
proc phases {arrivals} {
  dict with arrivals {
    list [phase $max_rise $max_fall] [phase $max_fall $max_rise] \
      [phase $max_rise $min_fall] [phase $max_fall $min_rise]
  }
}

# selector output and its input on the source clock
set selector [get_pins -quiet $selector_pin]
if {[llength $selector] != 1} {
  utl::error FLW 45 "no pin $selector_pin"
}
set selector_input {}
foreach pin [get_pins -of_objects [$selector instance] -filter "direction == input"] {
  if {$source_clock in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend selector_input $pin
  }
}
if {[llength $selector_input] != 1} {
  utl::error FLW 47 "[llength $selector_input] selector inputs carry $source_clock"
}
set input_name [get_full_name $selector_input]

# a net that the parasitics miss is timed on an estimate, so every net from the source port to
# the selector output must be annotated
set source_path [sta::vertex_worst_arrival_path_rf [lindex [$selector_input vertices] 0] rise max]
if {$source_path eq "NULL"} {
  utl::error FLW 44 "no $source_clock arrival at $input_name"
}
foreach pin [concat [$source_path pins] [list $selector]] {
  if {[$pin is_driver] && ![sta::parasitics_annotated $pin]} {
    utl::error FLW 49 "the net driven by [get_full_name $pin] has no parasitics in $spef"
  }
}

set selector_arrivals [clock_arrivals $selector]
lassign [phases $selector_arrivals] high low pessimistic_high pessimistic_low
set input_rise [get_property $selector_input arrival_max_rise]
set input_fall [get_property $selector_input arrival_max_fall]

# sinks of clk_core: registers and srams, not the clock gates between
set sinks {}
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_core" in $clocks && [get_property $pin direction] eq "input" &&
      ![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set srams [llength [lsearch -all -glob [lmap pin $sinks { get_full_name $pin }] */clk]]
if {[llength $sinks] < 1000 || $srams != 6} {
  utl::error FLW 46 "[llength $sinks] clk_core sinks found, $srams of them sram clock pins"
}
set narrowest {}
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach kind {high low pessimistic_high pessimistic_low} width [phases [clock_arrivals $pin]] {
    if {![dict exists $narrowest $kind] || $width < [lindex [dict get $narrowest $kind] 0]} {
      dict set narrowest $kind [list $width $name]
    }
  }
}
lassign [lmap kind {high low pessimistic_high pessimistic_low} { lindex [dict get $narrowest $kind] 0 }] \
  sinks_high sinks_low sinks_pessimistic_high sinks_pessimistic_low

# report
set line [format "%s %s: selector high %.1f ps low %.1f ps; sinks high %.1f ps low %.1f ps" \
  $mode $corner $high $low $sinks_high $sinks_low]
file mkdir $build/reports
set report $build/reports/phase_${mode}_$corner.txt
set out [open $report w]
puts $out $line
puts $out [format "source %s, period %.1f ps, duty cycle taken as 50%% (edges at 0 and %.2f ps)" \
  $source_clock $period $half]
puts $out "layout $def, parasitics $spef, constraints constraints/pcc_$mode.sdc"
puts $out ""
puts $out [format "%-46s %8s %8s" "arrival at $selector_pin" late early]
dict with selector_arrivals {
  puts $out [format "%-46s %8.1f %8.1f" "  rise" $max_rise $min_rise]
  puts $out [format "%-46s %8.1f %8.1f" "  fall, after the fall edge" [expr {$max_fall - $half}] [expr {$min_fall - $half}]]
}
set arc "[get_property [$selector instance] ref_name] [lindex [split $input_name /] end] to [lindex [split $selector_pin /] end]"
puts $out [format "%-46s %8.1f" "  $arc, rise" [expr {[dict get $selector_arrivals max_rise] - $input_rise}]]
puts $out [format "%-46s %8.1f" "  $arc, fall" [expr {[dict get $selector_arrivals max_fall] - $input_fall}]]
puts $out ""
puts $out [format "%-46s %8s %8s" "narrowest phase" high low]
puts $out [format "%-46s %8.1f %8.1f" "  selector, late derate on both edges" $high $low]
puts $out [format "%-46s %8.1f %8.1f" "  selector, late opening against early closing" $pessimistic_high $pessimistic_low]
puts $out [format "%-46s %8.1f %8.1f" "  [llength $sinks] sinks ($srams srams), late on both edges" $sinks_high $sinks_low]
puts $out [format "%-46s %8.1f %8.1f" "  sinks, late opening against early closing" $sinks_pessimistic_high $sinks_pessimistic_low]
puts $out ""
dict for {kind found} $narrowest {
  puts $out [format "narrowest %s at %s" [string map {pessimistic_high "high, late opening against early closing,"
    pessimistic_low "low, late opening against early closing,"} $kind] [lindex $found 1]]
}
puts $out ""
close $out
foreach edge {rise fall} {
  report_path -max -format full_clock_expanded -fields {slew cap input_pins} $input_name $edge >> $report
}
puts $line
if {min($high, $low) < $phase_limit} {
  utl::error FLW 48 "$mode $corner: clk_core phase at the selector under $phase_limit ps"
}
