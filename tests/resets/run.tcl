lassign $argv netlist out threads
set start [clock seconds]
set seeds {1 2 3 4 5 6 7 8}
set edges {-1 0 1}
set run_limit 300

proc fail {message} {
  puts "reset-windows: FAIL, $message"
  exit 1
}

if {$threads eq "" || ![string is integer -strict $threads] || $threads < 1} {
  fail "usage: tclsh tests/resets/run.tcl NETLIST OUT THREADS"
}
set bench tests/resets/reset_windows_tb.sv
set models tests/resets/window_cells.sv
set ram tests/models/fakeram_256x64.v
foreach file [list $netlist $bench $models $ram tests/scan/cell_models.tcl tests/cases/listen_code15.adc.hex \
                  tests/cases/full_code09.adc.hex] {
  if {![file isfile $file]} { fail "no file $file" }
}
file mkdir $out
foreach file [glob -nocomplain $out/*.log $out/*.ref] { file delete $file }

set file [open $models]
set text [read $file]
close $file
set modelled [regexp -all -inline {`PCC_WINDOW_\w+\((\w+)\)} $text]
if {![regexp {localparam realtime WIDTH = ([0-9.]+);} $text match window]} { fail "no WIDTH in $models" }
set windowed {}
foreach {match cell} $modelled { lappend windowed $cell }

set file [open $netlist]
set text [read $file]
close $file

# every sequential cell of the netlist needs a window model
set used {}
foreach {match cell} [regexp -all -inline -line {^\s*((?:DFF|SDF|ICG|DHL|DLL)\w+)\s} $text] {
  dict incr used $cell
}
foreach cell [lsort [dict keys $used]] {
  if {$cell ni $windowed} { fail "$cell ([dict get $used $cell] in the netlist) has no window model" }
}
set census {}
foreach cell [lsort [dict keys $used]] { lappend census "[dict get $used $cell] $cell" }

# probes: the selector's OR3 output, and the QN pins of flops found by their register's name, which
# in a routed netlist is escaped and can carry a suffix
if {![regexp {\n\s*(\S+)\s+\\u_clocks\.u_core_or\.u_cell\s+\(([^;]*)\);} $text match cell pins]
    || ![regexp {\.Y\((\S+)\s*\)} $pins match clk_core]} {
  fail "no selector OR3 u_clocks.u_core_or.u_cell in $netlist"
}
set registers {
  THRESHOLD u_core_cfg.threshold 12 PEAK_FLOOR u_core_cfg.peak_floor 28 FOLD u_core_cfg.fold 3 MODE u_core_cfg.mode 0
  SEND_TOGGLE u_regs.send_toggle 0 SEND_SEEN u_core_cfg.send_seen 0 WR_BIN u_fifo.wr_bin 4 WR_GRAY u_fifo.wr_gray 4
  RD_BIN u_fifo.rd_bin 4 RD_GRAY u_fifo.rd_gray 4
}
set probe [open $out/probe.vh w]
puts $probe "`define PCC_CLK_CORE dut.$clk_core"
foreach {macro register width} $registers {
  set nets {}
  for {set bit [expr {max($width, 1) - 1}]} {$bit >= 0} {incr bit -1} {
    set name [expr {$width ? "$register\[$bit\]" : $register}]
    regsub -all {[\[\].]} $name {\\&} quoted
    set pattern [format {\n\s*(?:DFF|SDF)\w+\s+\\%s(?:\$\S*)?\s+\(([^;]*)\);} $quoted]
    if {![regexp $pattern $text match pins] || ![regexp {\.QN\((\S+)\s*\)} $pins match net]} {
      fail "no flop $name in $netlist"
    }
    lappend nets "dut.$net "
  }
  puts $probe "`define PCC_$macro \{[join $nets ,]\}"
}
close $probe
unset text

puts "reset-windows: netlist $netlist, clk_core probed on $clk_core"
puts "reset-windows: sequential cells [join $census {, }]"
puts "reset-windows: window of [expr {round($window * 1000)}] ps before every rising edge on each flop's D and reset,\
      each clock gate's enable; every other cell zero-delay from the kit's Liberty, no delays"

# combinational cells from the kit, without the cells that have a window model
set env(CELL_MODELS) $out/kit_cells.v
if {[catch {exec yosys -q -c tests/scan/cell_models.tcl >& $out/cells.log}]} {
  puts [exec tail -20 $out/cells.log]
  fail "cell models"
}
set file [open $out/kit_cells.v]
set text [read $file]
close $file
set kept {}
foreach block [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
  if {![regexp {module\s+(\w+)} $block match cell]} { fail "unreadable cell model in $out/kit_cells.v" }
  if {$cell ni $windowed} { lappend kept "[string trim $block]\nendmodule" }
}
set file [open $out/cells.v w]
puts $file [join $kept \n\n]
close $file
unset text

# build; the model runs on one thread, and runs go side by side
set log $out/build.log
if {[catch {exec verilator --binary --timing --no-sched-zero-delay -O1 -j $threads --build-jobs $threads \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
      --top-module reset_windows_tb -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 --Mdir $out/obj \
      $models $out/probe.vh $bench $netlist $out/cells.v $ram >& $log}]} {
  puts [exec tail -20 $log]
  fail "build"
}
set built [clock seconds]

# runs, at most $threads at once, each under a time limit
proc run_all {jobs threads limit} {
  global out running
  set running 0
  set queue $jobs
  while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $threads} {
      set queue [lassign $queue job]
      lassign $job name arguments
      set pipe [open [list | timeout $limit $out/obj/Vreset_windows_tb +verilator+rand+reset+0 {*}$arguments 2>@1] r]
      fconfigure $pipe -blocking 0
      fileevent $pipe readable [list finish $pipe $name [open $out/$name.log w]]
      incr running
    }
    vwait running
  }
}

proc finish {pipe name log} {
  global running status
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} { return }
  close $log
  fconfigure $pipe -blocking 1
  set status($name) "exit status 0"
  if {[catch {close $pipe} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    set status($name) [expr {$code == 124 ? "timed out" : "exit status $code"}]
  }
  incr running -1
}

# the lines of one run, its verdict, and the check lines that failed
proc result {name} {
  global out status
  set lines {}
  if {[file exists $out/$name.log]} {
    set file [open $out/$name.log]
    set lines [split [read $file] \n]
    close $file
  }
  set verdict ""
  foreach line $lines {
    if {$line in {"reset-windows: PASS" "reset-windows: FAIL"}} { set verdict [lindex $line 1] }
  }
  if {$verdict eq ""} {
    set verdict "FAIL"
    lappend lines "reset-windows: no verdict ($status($name)), see $out/$name.log"
  }
  return [list $verdict $lines]
}

proc line {lines pattern} {
  foreach line $lines {
    if {[string match $pattern $line]} { return [string range $line 15 end] }
  }
  return ""
}

# references: the edge under test of each scenario
set scenarios {sweep config read send double fifo}
set jobs {}
foreach scenario $scenarios {
  lappend jobs [list ${scenario}_reference "+scenario=$scenario +record=$out/$scenario.ref +quiet"]
}
run_all $jobs [expr {min($threads, [llength $jobs])}] $run_limit
foreach scenario $scenarios {
  lassign [result ${scenario}_reference] verdict lines
  foreach line $lines {
    if {[regexp {^reset-windows: (reference|before|after|old|new|probe|full_rate|words)} $line]} { puts $line }
  }
  if {$verdict ne "PASS"} {
    foreach line $lines {
      if {[regexp {^reset-windows: \w+ +FAIL} $line] || [string match "reset-windows: no verdict*" $line]} {
        puts $line
      }
    }
    fail "${scenario}_reference"
  }
}
set referenced [clock seconds]

# the reset at each edge around the critical one, with every seed
puts "reset-windows: sweep runs: rst_core_n falls 30 ps before the clk_reg edge at which wake rose in the reference\
      (edge 0) or one cycle before or after it, for 5 ns; STATUS, RESULT, SCORE, SWEEPS and SWEEP_CYCLES are then read"
puts "reset-windows: config runs: rst_reg_n falls 30 ps before the clk_core edge that loaded the configuration in the\
      reference (edge 0) or one cycle before or after it, for 5 ns; the core's configuration flops are read"
puts "reset-windows: read runs: rst_reg_n falls 30 ps before the clk_reg edge that took a read of ID in the reference\
      (edge 0) or one cycle before or after it, for 5 ns; reg_ack and reg_rdata are checked in every cycle"
puts "reset-windows: send runs: rst_reg_n falls 30 ps before the clk_reg edge that sent THRESHOLD 0x07F in the\
      reference (edge 0) or one cycle before or after it, for 0.5 ns; the core's configuration is checked at every\
      clk_core edge"
puts "reset-windows: double runs: a first rst_reg_n pulse of 0.1 ns falls after the clk_reg edge that sent THRESHOLD\
      0x07F, and a second falls 30 ps before the clk_core edge at which the core's seen toggle followed the send in the\
      reference (edge 0) or one cycle before or after it; the core's configuration is checked at every clk_core edge"
puts "reset-windows: fifo runs: at full rate rst_core_n falls 30 ps before the clk_adc edge of a FIFO write in the\
      reference (edge 0) or one cycle before or after it, for 0.15 ns; the pointers' steps are counted"
set jobs {}
foreach scenario $scenarios {
  foreach edge $edges {
    foreach seed $seeds {
      lappend jobs [list ${scenario}_e${edge}_s$seed \
                      "+scenario=$scenario +reference=$out/$scenario.ref +edge=$edge +verilator+seed+$seed"]
    }
  }
}
run_all $jobs $threads $run_limit

proc detail {lines check} {
  return [string trim [string range [line $lines "reset-windows: $check *"] 22 end]]
}

# check lines of each scenario that give a run's outcome, and those that follow it on the run's line
set outcome_checks {sweep registers config fields read {ack read_data} send fields double fields fifo counts}
set text_checks {
  sweep {} config reset_config read second_read send reset_config double reset_config fifo {pointers clears}
}

set failed {}
set outcomes {}
set verdicts {}
foreach job $jobs {
  set name [lindex $job 0]
  regexp {^(\w+)_e(-?\d+)_s(\d+)$} $name match scenario edge seed
  lassign [result $name] verdict lines
  set draws [lindex [line $lines "reset-windows: \[0-9\]* draws"] 0]
  set parts {}
  set keys {}
  set complete 1
  foreach check [concat [dict get $outcome_checks $scenario] [dict get $text_checks $scenario]] {
    set text [detail $lines $check]
    if {$text eq ""} { set complete 0 }
    lappend parts $text
    if {$check in [dict get $outcome_checks $scenario]} { lappend keys [regsub { \(.*} $text ""] }
  }
  set outcome [join $keys {, }]
  set text [join $parts {, }]
  if {!$complete || $draws eq ""} {
    set verdict FAIL
    set outcome "no result"
    set text "no result in $out/$name.log"
  }
  puts "reset-windows: $scenario edge $edge seed $seed: [expr {$verdict eq "PASS" ? "pass" : "FAIL"}], $text,\
        $draws [expr {$draws == 1 ? "draw" : "draws"}]"
  dict lappend outcomes "$scenario edge $edge" $outcome
  dict lappend verdicts "$scenario edge $edge" $verdict
  if {$verdict ne "PASS"} {
    lappend failed $name
    foreach line $lines {
      if {[regexp {^reset-windows: (read|core|port|pointer|edges|words) } $line]
          || [regexp {^reset-windows: \w+ +FAIL} $line] || [string match "reset-windows: no verdict*" $line]} {
        puts "reset-windows:   [string range $line 15 end]"
      }
    }
  }
}

# outcomes by scenario and edge
dict for {key list} $outcomes {
  set counts {}
  foreach outcome $list { dict incr counts $outcome }
  set parts {}
  dict for {outcome count} $counts { lappend parts "$count $outcome" }
  set passed [llength [lsearch -all [dict get $verdicts $key] PASS]]
  puts "reset-windows: $key: $passed of [llength $list] pass; [join $parts {, }]"
}

set done [clock seconds]
puts "reset-windows: [llength $jobs] runs, [expr {[llength $jobs] - [llength $failed]}] pass,\
      [llength $failed] fail"
puts "reset-windows: build [expr {$built - $start}] s, references [expr {$referenced - $built}] s,\
      runs [expr {$done - $referenced}] s, $threads at a time"
if {[llength $failed]} {
  puts "reset-windows: FAIL"
  exit 1
}
puts "reset-windows: PASS"
