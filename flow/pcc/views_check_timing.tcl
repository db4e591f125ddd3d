source flow/pcc/setup.tcl

proc fail {message} {
  error "views: $message"
}

# one mode and one corner a session, on the routed netlist as an integrator reads it
set mode $::env(PCC_MODE)
set corner $::env(PCC_CORNER)
set views $build/views

# the kit's cell libraries give timing groups on output pins, which the timer passes over
suppress_msg 1212
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $views/pcc.v
link_design pcc

# parasitics: every net with a load annotated; outputs left open and inputs left unread have no
# wire and no load
read_spef $views/pcc_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "report_parasitic_annotation: unparsed line '$line'"
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "report_parasitic_annotation: $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  set connected 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr connected
  }
  $pins finish
  if {$section ne "" || $connected > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$views/pcc_$corner.spef leaves [llength $missing] loaded drivers unannotated, such as [lrange $missing 0 3]"
}

# constraints of the mode and corner: nothing sourced, since an integrator has neither the helper
# that the project's constraints source nor its folder; read without a warning
set sdc $views/pcc_${mode}_$corner.sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*$} $text line] || [regexp -line {^.*/opt/.*$} $text line]} {
  fail "$sdc does not stand alone: $line"
}
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
if {[regexp -line {^.*(?:Warning|Error).*$} $log line]} {
  fail "$sdc: $line"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "$sdc constrains no path"
}
puts [format "views: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# timing model of the mode and corner, but for shift: its own library with the cell pcc and a pin
# for each port
if {$mode ne "shift"} {
  set library pcc_${mode}_$corner
  read_liberty $views/$library.lib
  set cell [get_lib_cells -quiet $library/pcc]
  if {[llength [get_libs -quiet $library]] != 1 || [llength $cell] != 1} {
    fail "$views/$library.lib holds no cell $library/pcc"
  }
  set ports [lsort [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]]
  set pins [lsort [lmap pin [get_lib_pins -quiet $library/pcc/*] {
    if {[$pin is_bus]} continue
    list [get_name $pin] [get_property $pin direction]
  }]]
  if {$pins ne $ports} {
    set odd {}
    foreach item [concat $pins $ports] {
      if {$item ni $pins || $item ni $ports} { lappend odd $item }
    }
    fail "$views/$library.lib: pins of pcc differ from the netlist's ports: [lrange $odd 0 5]"
  }
  puts "views: $library.lib has pcc with its [llength $pins] pins"
}
