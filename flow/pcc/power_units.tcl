set run $::env(PCC_POWER_RUN)
set reference $run/power/instances.tsv
if {![file exists $reference]} {
  error "$reference not found"
}

# design as the sign-off power step loads it
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
           SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $run/power/macro0.lib
read_db $run/layout/final.odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

proc pins_of {object} {
  set pins {}
  set iterator [$object pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_pwr_gnd] && ![$pin is_top_level_port]} { lappend pins $pin }
  }
  $iterator finish
  return $pins
}

proc is_clock_pin {pin} {
  set port [$pin liberty_port]
  expr {$port ne "NULL" && [get_property $port is_clock]}
}

proc kind_of {cell} {
  switch -glob $cell {
    DFF* - SDF* - DHL* - DLL* { return register }
    ICG* { return clock }
    fakeram* { return macro }
    TAPCELL* - FILLER* - DECAP* - TIE* { return physical }
    default { return combinational }
  }
}

proc unit_of_name {name} {
  if {[regexp {^u_search\.g_lane\[(\d+)\]\.u_lane\..*\.u_cell\.([a-z_]+)} $name -> lane field]} {
    return lane$lane.$field
  }
  if {[regexp {^u_search\.g_lane\[\d+\]\.u_stat\.} $name]} { return stat }
  if {[regexp {^(u_search\.)?u_([a-z_]+)\.} $name -> - unit]} { return $unit }
  return ""
}

# cells of generated names take the unit that most of their paths reach
proc votes {inst} {
  if {[info exists ::votes($inst)]} { return $::votes($inst) }
  set ::votes($inst) {}
  set tally {}
  foreach pin [pins_of $inst] {
    if {![$pin is_driver] || [set net [$pin net]] eq "NULL"} continue
    foreach load [pins_of $net] {
      if {![$load is_load]} continue
      set sink [$load instance]
      if {$::named($sink) ne ""} {
        dict incr tally $::named($sink)
      } elseif {$::kind($sink) ne "physical"} {
        dict for {unit count} [votes $sink] { dict incr tally $unit $count }
      }
    }
  }
  set ::votes($inst) $tally
}

proc sources {inst} {
  if {[info exists ::sources($inst)]} { return $::sources($inst) }
  set ::sources($inst) {}
  set tally {}
  foreach pin [pins_of $inst] {
    if {![$pin is_load] || [set net [$pin net]] eq "NULL"} continue
    foreach driver [pins_of $net] {
      if {![$driver is_driver]} continue
      set source [$driver instance]
      if {$::named($source) ne ""} {
        dict incr tally $::named($source)
      } elseif {$::kind($source) ne "physical"} {
        dict for {unit count} [sources $source] { dict incr tally $unit $count }
      }
    }
  }
  set ::sources($inst) $tally
}

proc majority {tally} {
  set best ""
  dict for {unit count} $tally {
    if {$best eq "" || $count > [dict get $tally $best]} { set best $unit }
  }
  return $best
}

# a cell that drives a clock pin is clock network, and so is what drives it, up to a clock gate's clock input
proc mark_clock {net} {
  foreach pin [pins_of $net] {
    if {![$pin is_driver]} continue
    set inst [$pin instance]
    if {$::kind($inst) in {register macro physical} || [info exists ::on_clock($inst)]} continue
    set ::on_clock($inst) 1
    set ::kind($inst) clock
    set inputs {}
    set clocks {}
    foreach input [pins_of $inst] {
      if {![$input is_load] || [$input net] eq "NULL"} continue
      lappend inputs $input
      if {[is_clock_pin $input]} { lappend clocks $input }
    }
    if {[llength $clocks]} { set inputs $clocks }
    foreach input $inputs { mark_clock [$input net] }
  }
}

set instances [sta::network_leaf_instances]
set registers {}
foreach inst $instances {
  set kind($inst) [kind_of [get_property $inst ref_name]]
  set named($inst) [unit_of_name [string map {\\ {}} [get_full_name $inst]]]
  if {$kind($inst) eq "register"} { lappend registers $inst }
}

foreach inst $instances {
  if {$kind($inst) ni {register macro clock}} continue
  foreach pin [pins_of $inst] {
    if {[$pin is_load] && [$pin net] ne "NULL" && [is_clock_pin $pin]} { mark_clock [$pin net] }
  }
}

foreach inst $instances {
  set unit($inst) $named($inst)
  if {$unit($inst) eq ""} { set unit($inst) [majority [votes $inst]] }
  if {$unit($inst) eq ""} { set unit($inst) [majority [sources $inst]] }
  if {$unit($inst) eq ""} { set unit($inst) top }
}

# instance power with the run's activity
set scene [sta::cmd_scene]
set total 0.0
foreach inst $instances {
  set power [sta::instance_power $inst $scene]
  set key [list $unit($inst) $kind($inst)]
  if {![info exists rows($key)]} { set rows($key) {0 0.0 0.0 0.0 0.0 0.0} }
  lassign $rows($key) count internal switching leakage sum clock_pin
  lassign $power inst_internal inst_switching inst_leakage inst_total
  set rows($key) [list [incr count] [expr {$internal + $inst_internal}] [expr {$switching + $inst_switching}] \
            [expr {$leakage + $inst_leakage}] [expr {$sum + $inst_total}] $clock_pin]
  set total [expr {$total + $inst_total}]
}

set expected 0.0
set file [open $reference]
gets $file
while {[gets $file line] >= 0} { set expected [expr {$expected + [lindex [split $line \t] 5]}] }
close $file
puts [format "total %.4f mW, instances.tsv %.4f mW" [expr {$total * 1e3}] [expr {$expected * 1e3}]]
if {abs($total - $expected) > 0.001 * abs($expected)} {
  error "total power differs from $reference by more than 0.1%"
}

# registers again with only the clock pin toggling
# each pin keeps its duty, because the clock pin's internal power depends on the state of D, SE, SI and QN
foreach inst $registers {
  foreach pin [pins_of $inst] {
    if {[is_clock_pin $pin]} continue
    set activity_name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($activity_name)]} {
      set duty [lindex $::so::activity($activity_name) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
foreach inst $registers {
  set key [list $unit($inst) register]
  lset rows($key) 5 [expr {[lindex $rows($key) 5] + [lindex [sta::instance_power $inst $scene] 0]}]
}

# table
set table [open $::env(PCC_POWER_TABLE) w]
set header [join {unit kind instances internal_mw switching_mw leakage_mw total_mw clock_pin_mw} \t]
puts $table $header
puts $header
foreach name {clock register combinational macro physical} { set by_kind($name) {0 0.0 0.0 0.0 0.0 0.0} }
foreach key [lsort -dictionary [array names rows]] {
  lassign $rows($key) count internal switching leakage sum clock_pin
  set fields [list {*}$key $count]
  foreach value [list $internal $switching $leakage $sum] { lappend fields [format %.4f [expr {$value * 1e3}]] }
  if {[lindex $key 1] eq "register"} {
    lappend fields [format %.4f [expr {$clock_pin * 1e3}]]
  } else {
    lappend fields -
  }
  puts $table [join $fields \t]
  puts [join $fields \t]
  set by_kind([lindex $key 1]) [lmap a $by_kind([lindex $key 1]) b $rows($key) { expr {$a + $b} }]
}
close $table

# totals by kind
proc milliwatts {watts} { format %9.4f [expr {$watts * 1e3}] }
set register_total [lindex $by_kind(register) 4]
set register_clock_pin [lindex $by_kind(register) 5]
puts "clock network         [milliwatts [lindex $by_kind(clock) 4]]"
puts "registers, clock pin  [milliwatts $register_clock_pin]"
puts "registers, data       [milliwatts [expr {$register_total - $register_clock_pin}]]"
puts "combinational         [milliwatts [lindex $by_kind(combinational) 4]]"
puts "macros                [milliwatts [lindex $by_kind(macro) 4]]"
puts "physical              [milliwatts [lindex $by_kind(physical) 4]]"
puts "standard cells        [milliwatts [expr {$total - [lindex $by_kind(macro) 4]}]]"
puts "total                 [milliwatts $total]"
foreach part {internal switching leakage} index {1 2 3} {
  set all 0.0
  foreach name [array names by_kind] { set all [expr {$all + [lindex $by_kind($name) $index]}] }
  puts [format "%-21s %s, standard cells %s" $part [milliwatts $all] [milliwatts [expr {$all - [lindex $by_kind(macro) $index]}]]]
}

# activity facts
proc high_share {register} {
  set names {}
  foreach name [array names ::so::activity u_search.u_sweep.*] {
    if {[string first "$register\$" $name] == 0 && [regexp {\.QN?$} $name]} { lappend names $name }
  }
  if {[llength $names] != 1} { error "no single output activity for $register" }
  set name [lindex $names 0]
  set duty [lindex $::so::activity($name) 1]
  list $name [expr {[string match *.QN $name] ? 1.0 - $duty : $duty}]
}
lassign [high_share u_search.u_sweep.reading] name reading
puts [format "%s duty %.4f: reading is high %.4f of the run" $name [lindex $::so::activity($name) 1] $reading]
foreach bit {0 1} {
  lassign [high_share u_search.u_sweep.mode\[$bit\]] name mode($bit)
  puts [format "%s duty %.4f: mode\[%d\] is high %.4f of the run" $name [lindex $::so::activity($name) 1] $bit $mode($bit)]
}

# mode runs IDLE, PREP, RUN, TAIL as 0 to 3 and reading is high exactly in RUN, so mode[1] beyond reading is TAIL
set tail [expr {$mode(1) - $reading}]
set prep [expr {$mode(0) - $tail}]
puts [format "sweep states: IDLE %.4f, PREP %.4f, RUN %.4f, TAIL %.4f; correlator array without fold reads %.4f" \
     [expr {1.0 - $prep - $mode(1)}] $prep $reading $tail [expr {1.0 - $reading}]]

foreach {bits low high} {19:10 10 19 9:0 0 9} {
  set rates {}
  set duties {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lassign $::so::activity(adc_data\[$bit\]) rate duty
    lappend rates [format %.1f [expr {$rate / 1e6}]]
    lappend duties [format %.3f $duty]
  }
  puts "adc_data\[$bits\] toggles (M/s, bit $high first): [lreverse $rates]"
  puts "adc_data\[$bits\] duty: [lreverse $duties]"
}
