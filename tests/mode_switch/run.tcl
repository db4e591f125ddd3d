lassign $argv netlist cells ram out threads
file mkdir $out
set start [clock seconds]

# the selector's OR3 and the net it drives
set file [open $netlist]
set text [read $file]
close $file
if {![regexp {\n\s*(\S+)\s+\\u_clocks\.u_core_or\.u_cell\s+\(([^;]*)\);} $text match cell pins]} {
  puts "mode-switch: FAIL, no instance u_clocks.u_core_or.u_cell in $netlist"
  exit 1
}
if {![string match OR3* $cell] || ![regexp {\.Y\((\S+)\s*\)} $pins match net]} {
  puts "mode-switch: FAIL, u_clocks.u_core_or.u_cell is $cell with pins $pins"
  exit 1
}
unset text
set probe [open $out/probe.vh w]
puts $probe "`define PCC_CLK_CORE dut.$net "
close $probe
puts "mode-switch: netlist $netlist, clk_core probed on $net at the output of $cell u_clocks.u_core_or.u_cell"
puts "mode-switch: zero-delay simulation: cell functions from the kit's Liberty, no SDF, no specify timing, no delay"
puts "mode-switch: on the clock gates or the OR3, so a glitch or runt that only delays could cause is not seen"

# build; the C++ is compiled without optimization, which takes a sixth of the time and
# still runs the bench in seconds
set log $out/build.log
if {[catch {exec verilator --binary --timing -O1 -j $threads --build-jobs $threads --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --top-module mode_switch_tb \
      -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --Mdir $out/obj \
      $out/probe.vh tests/mode_switch/mode_switch_tb.sv $netlist $cells $ram >& $log}]} {
  puts [exec tail -20 $log]
  puts "mode-switch: FAIL, build"
  exit 1
}
set built [clock seconds]

# run
set log $out/run.log
catch {exec $out/obj/Vmode_switch_tb +verilator+rand+reset+0 >& $log}
set file [open $log]
set lines [split [read $file] \n]
close $file
set passed 0
foreach line $lines {
  if {[string match "mode-switch:*" $line]} { puts $line }
  if {$line eq "mode-switch: PASS"} { set passed 1 }
}
puts "mode-switch: build [expr {$built - $start}] s, run [expr {[clock seconds] - $built}] s"
exit [expr {!$passed}]
