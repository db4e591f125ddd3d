source flow/pcc/setup.tcl

set eco [expr {[info exists ::env(PCC_ECO_BUILD)] ? $::env(PCC_ECO_BUILD) : "build/pcc_1_4"}]
set base [expr {[info exists ::env(PCC_ECO_BASE)] ? $::env(PCC_ECO_BASE) : "build/pcc_1_3"}]
read_libraries {SS FF}
read_db $base/eco.odb
read_constraints
routing_layers
read_modes
source $eco/eco_cone.tcl
file mkdir $eco/reports

set hold_floor 11.0
set hold_buffer BUFx2_ASAP7_75t_R
set main_root u_clocks.u_core_or.u_cell

# The block's worst setup path runs from the statistic units' magnitude registers into their partial
# products, and no base cell may be resized. The new comparator therefore reads each magnitude through
# a buffer of its own, the smallest load that the kit offers, beside the driver of the net of that
# magnitude with the most setup slack: the register's output or that of a repeater on it, which is
# preferred by a picosecond because it drives the extra load faster than the register.
set buffered_sources {u_search.g_lane*.u_stat.magnitude*}
set load_buffer BUFx2_ASAP7_75t_R
set repeater_bonus 1.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fillers [dict get $settings fillers]
set bin_size [expr {round(10.0 * $dbu)}]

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

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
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

proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc clock_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocks.* [$inst getName]]}
}

# a cell's function: its master without drive strength and threshold
proc function {inst} {
  regsub {x[^_]*_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}
}

# a net and the nets that buffers repeat it on; the logic sees one signal in all of them
proc buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [output_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
    }
  }
  return $found
}

proc signal_root {net} {
  while {1} {
    set driver [driver_pin $net]
    if {$driver ne "NULL"} { set driver [$driver getInst] }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# clock domain of a flop: the cell that drives its clock, through repeaters and the clock gates
# from synthesis
set clock_roots [dict create]
proc clock_root {flop} {
  global clock_roots
  set net [[$flop findITerm CLK] getNet]
  set key [$net getName]
  if {[dict exists $clock_roots $key]} { return [dict get $clock_roots $key] }
  while {1} {
    set driver [driver_pin $net]
    if {$driver ne "NULL"} { set driver [$driver getInst] }
    if {$driver ne "NULL" && [clock_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "NULL" || ![repeater $driver]} {
      dict set clock_roots $key [expr {$driver eq "NULL" ? [$net getName] : [$driver getName]}]
      return [dict get $clock_roots $key]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}

# the layout's own extraction; the technology lef gives the cuts no resistance
proc extract {} {
  global platform
  set file [open $platform/setRC.tcl]
  foreach {line layer resistance} [regexp -all -line -inline {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $file
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

proc worst_setup {pins} {
  set worst Inf
  foreach pin $pins {
    set worst [expr {min($worst, [get_property [get_pins $pin] slack_max])}]
  }
  return $worst
}

# setup of the layout as it stands, overall and into the partial products
set product_pins {}
foreach inst [$block getInsts] {
  if {[string match u_search.g_lane*.u_stat.partial_* [$inst getName]]} { lappend product_pins "[$inst getName]/D" }
}
extract
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set products_before [worst_setup $product_pins]

global_route -start_incremental

# new registers as scan flops, with a net on each output
set added {}
set touched {}
set rewired {}
set nets [dict create]
set new_registers {}
foreach register $cone_registers {
  lassign $register name master_name pins
  if {[$block findInst $name] ne "NULL"} continue
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    utl::error FLW 60 "eco: $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster $twin]
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin terminal net_name
    if {[[$master findMTerm $terminal] getIoType] ne "OUTPUT"} continue
    set net [odb::dbNet_create $block eco_1_4_net_[llength $added]_$terminal]
    [$inst findITerm $terminal] connect $net
    dict set nets $net_name $net
    lappend touched $net
  }
  lappend added $inst
  lappend new_registers $inst
}

# nets of the layout that feed the cones; a buffered register's output gets its buffer here
set buffers {}
foreach source $cone_sources {
  lassign $source name kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
  } else {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "eco: $object is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 62 "eco: $object $pin drives no net in the layout"
  }
  if {$kind eq "instance" && [string match $buffered_sources $object]} {
    set best -Inf
    foreach candidate [buffered $net] {
      set driver [driver_pin $candidate]
      set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
      if {[$driver getInst] ne $inst} { set slack [expr {$slack + $repeater_bonus}] }
      if {$slack > $best} {
        set best $slack
        set tap $candidate
      }
    }
    set driver [[driver_pin $tap] getInst]
    set buffer [odb::dbInst_create $block [$db findMaster $load_buffer] eco_1_4_buffer_[llength $buffers]]
    set output [odb::dbNet_create $block eco_1_4_buffer_net_[llength $buffers]]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $output
    set box [$driver getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setOrient [$driver getOrient]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend added $buffer
    lappend touched $tap $output
    set net $output
  }
  dict set nets $name $net
}

# signatures: every register output, port and macro output takes 1024 random bits, and each gate's
# output the bits that its function gives, so that equal signals of both netlists show equal bits
set patterns 1024
set mask [expr {(1 << $patterns) - 1}]
expr {srand(1404)}
set signatures [dict create]
set functions [dict create]
set arguments [dict create]

proc random_bits {} {
  global patterns
  set bits 0
  for {set filled 0} {$filled < $patterns} {incr filled 32} {
    set bits [expr {($bits << 32) | int(rand() * 4294967296.0)}]
  }
  return $bits
}

proc cell_function {master_name pin} {
  global functions arguments
  set key $master_name/$pin
  if {![dict exists $functions $key]} {
    set text [get_property [lindex [get_lib_pins */$key] 0] function]
    set body [string map {! ~ * & + |} $text]
    regsub -all {\m([A-Za-z_]\w*)} $body {$\1} body
    regsub -all {\m1\M} $body {$::mask} body
    dict set arguments $key [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $text]]
    dict set functions $key [list [dict get $arguments $key] "expr {($body) & \$::mask}"]
  }
  return $key
}

proc evaluate {master_name pin inputs} {
  global functions arguments
  set key [cell_function $master_name $pin]
  apply [dict get $functions $key] {*}[lmap name [dict get $arguments $key] { dict get $inputs $name }]
}

# a layout net's signature, from its driver back to registers, ports and macros; a net met again
# on its own path closes a loop and is cut there
proc signature {root} {
  global signatures
  set pending [list $root]
  set expanded [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    if {[dict exists $signatures $net]} {
      set pending [lreplace $pending[set pending {}] end end]
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq "NULL" || [boundary [$driver getInst]]} {
      dict set signatures $net [random_bits]
      continue
    }
    set inst [$driver getInst]
    set waiting {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $signatures [$iterm getNet]]} {
        lappend waiting [$iterm getNet]
      }
    }
    if {[llength $waiting]} {
      if {![dict exists $expanded $net]} {
        dict set expanded $net 1
        foreach input $waiting {
          if {[dict exists $expanded $input]} { dict set signatures $input [random_bits] } else { lappend pending $input }
        }
        continue
      }
      foreach input $waiting { dict set signatures $input [random_bits] }
    }
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [dict get $signatures [$iterm getNet]]
      }
    }
    dict set signatures $net [evaluate [[$inst getMaster] getName] [[$driver getMTerm] getName] $inputs]
  }
  dict get $signatures $root
}

# a signal that is almost always 0 or 1 (an equality, a zero test) is left to the structure
proc telling {bits} {
  global patterns
  set ones [string length [string map {0 {}} [format %llb $bits]]]
  expr {$ones >= $patterns / 100 && $ones <= $patterns - $patterns / 100}
}

set by_signature [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set bits [signature $net]
  if {[telling $bits]} { dict lappend by_signature $bits $net }
}

# signals of the patched netlist: a source is the layout's net, a gate's output its function's bits
set drivers [dict create]
foreach cell $cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  foreach pin $pins {
    if {[[$master findMTerm [lindex $pin 0]] getIoType] eq "OUTPUT"} { dict set drivers [lindex $pin 1] $cell }
  }
}

set patched_signatures [dict create]
proc patched_signature {name} {
  global nets drivers db patched_signatures
  if {[dict exists $patched_signatures $name]} { return [dict get $patched_signatures $name] }
  if {[dict exists $nets $name]} {
    set bits [signature [dict get $nets $name]]
  } else {
    lassign [dict get $drivers $name] cell master_name pins
    set master [$db findMaster $master_name]
    set inputs [dict create]
    foreach pin $pins {
      lassign $pin terminal net_name
      if {[[$master findMTerm $terminal] getIoType] eq "OUTPUT"} {
        set output $terminal
      } else {
        dict set inputs $terminal [patched_signature $net_name]
      }
    }
    set bits [evaluate $master_name $output $inputs]
  }
  dict set patched_signatures $name $bits
  return $bits
}

# A gate of the patched netlist is realized from its inputs up: by a gate of the layout with the same
# function on the same signals, by a net of the layout with the same signature, by an inverter of one
# with the opposite signature, or else as a new gate. Behind a buffered register every gate is new.
set reused {}
set matched {}
set fresh [dict create]
foreach buffer $buffers { dict set fresh [[$buffer findITerm Y] getNet] 1 }

proc nearest_net {candidates anchors} {
  set best ""
  set best_distance Inf
  foreach net $candidates {
    set driver [driver_pin $net]
    if {$driver ne "NULL"} { set driver [$driver getInst] }
    if {$driver eq "NULL"} continue
    set gap 0
    foreach anchor $anchors { set gap [expr {$gap + [distance $driver $anchor]}] }
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $net
    }
  }
  return $best
}

proc new_gate {master inputs output_terminal} {
  global block added touched
  set index [llength $added]
  set inst [odb::dbInst_create $block $master eco_1_4_gate_$index]
  set net [odb::dbNet_create $block eco_1_4_net_$index]
  [$inst findITerm $output_terminal] connect $net
  foreach {terminal input} $inputs {
    [$inst findITerm $terminal] connect $input
    lappend touched $input
  }
  lappend touched $net
  lappend added $inst
  return $net
}

proc realize {name} {
  global nets drivers db block fresh by_signature reused matched mask
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  lassign [dict get $drivers $name] cell master_name pins
  set master [$db findMaster $master_name]
  set inputs {}
  set anchors {}
  set from_fresh 0
  foreach pin $pins {
    lassign $pin terminal net_name
    if {[[$master findMTerm $terminal] getIoType] eq "OUTPUT"} {
      set output $terminal
      continue
    }
    set input [realize $net_name]
    lappend inputs $terminal $input
    if {[dict exists $fresh $input]} { set from_fresh 1 }
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ni {NONE UNPLACED}} { lappend anchors [$iterm getInst] }
    }
  }

  set net ""
  if {!$from_fresh && [llength $inputs]} {
    set wanted [regsub {x[^_]*_ASAP7_75t_\w+$} $master_name {}]
    foreach candidate [buffered [lindex $inputs 1]] {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [function $inst] ne $wanted || [boundary $inst]} continue
        if {[output_pin $inst] eq "NULL" || [[output_pin $inst] getNet] eq "NULL"} continue
        set same 1
        foreach {terminal input} $inputs {
          set mine [[$inst findITerm $terminal] getNet]
          if {$mine eq "NULL" || [signal_root $mine] ne [signal_root $input]} { set same 0 }
        }
        if {$same} {
          set net [[output_pin $inst] getNet]
          lappend reused [$inst getName]
          break
        }
      }
      if {$net ne ""} break
    }
  }
  if {$net eq "" && !$from_fresh} {
    set bits [patched_signature $name]
    if {[dict exists $by_signature $bits]} {
      set net [nearest_net [dict get $by_signature $bits] $anchors]
      lappend matched [$net getName]
    } elseif {[dict exists $by_signature [expr {~$bits & $mask}]]} {
      set opposite [nearest_net [dict get $by_signature [expr {~$bits & $mask}]] $anchors]
      set net [new_gate [$db findMaster INVx1_ASAP7_75t_R] [list A $opposite] Y]
    }
  }
  if {$net eq ""} {
    set net [new_gate $master $inputs $output]
    if {$from_fresh} { dict set fresh $net 1 }
  }
  dict set nets $name $net
  return $net
}

# A register behind a clock gate of the patched netlist takes the gated clock of the layout's gate
# whose enable has the same signature; the registers that share the gate in both netlists confirm it.
set gate_copies [dict create]
foreach inst [$block getInsts] {
  if {[clock_gate $inst]} { dict lappend gate_copies [signature [[$inst findITerm ENA] getNet]] $inst }
}
set gated [dict create]
foreach gate $cone_gates {
  lassign $gate name gate_name enable sharing
  set bits [patched_signature $enable]
  if {![telling $bits] || ![dict exists $gate_copies $bits]} {
    utl::error FLW 64 "eco: no clock gate of the layout has the enable of $gate_name, which clocks $name"
  }
  set copies [dict get $gate_copies $bits]
  set clocks [lmap copy $copies { [[$copy findITerm GCLK] getNet] getName }]
  set clocked 0
  foreach register $sharing {
    set inst [$block findInst $register]
    if {$inst ne "NULL" && [[[$inst findITerm CLK] getNet] getName] in $clocks} { incr clocked }
  }
  dict set gated $name $copies
  puts "eco: $name takes the enable of [llength $copies] gates of the layout ([lmap copy $copies { $copy getName }]),\
    which clock $clocked of the [llength $sharing] registers that share its gate in the patched netlist"
}

# the registers' inputs take their new cones; what drove them before goes if nothing else reads it
set dead {}
foreach register $cone_registers {
  lassign $register name master_name pins
  set inst [$block findInst $name]
  foreach pin $pins {
    lassign $pin terminal net_name
    set iterm [$inst findITerm $terminal]
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [realize $net_name]
    if {[$iterm getNet] eq $net} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend dead [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
  }
}

set removed {}
while {[llength $dead]} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[catch {$net getName}]} continue
  lappend rewired $net
  if {[loads $net]} {
    lappend touched $net
    continue
  }
  set driver [driver_pin $net]
  if {$driver ne "NULL"} { set driver [$driver getInst] }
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

# first places: each new cell at the middle of the placed cells on its signal pins, in rounds, so that
# a cell between two new ones waits for them
proc signal_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [centre $peer] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set unplaced [lmap inst $added { if {[$inst getPlacementStatus] ne "NONE"} continue; set inst }]
while {[llength $unplaced]} {
  set left {}
  set places {}
  foreach inst $unplaced {
    set place [signal_centre $inst]
    if {$place eq ""} {
      lappend left $inst
    } else {
      lappend places $inst $place
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 65 "eco: [llength $left] new cells connect to no placed cell"
  }
  foreach {inst place} $places {
    $inst setLocation {*}$place
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}

# clocks: the nearest copy of the gate with the register's enable, or for a register that loads every
# cycle the leaf of the nearest ungated clk_core register
set ungated {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    set driver [driver_pin [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL"} { set driver [$driver getInst] }
    if {$driver ne "NULL" && ![clock_gate $driver] && [clock_root $inst] eq $main_root} { lappend ungated $inst }
  }
}
set sinks {}
foreach inst $new_registers {
  set name [$inst getName]
  set best ""
  set best_distance Inf
  if {[dict exists $gated $name]} {
    foreach copy [dict get $gated $name] {
      if {[distance $inst $copy] < $best_distance} {
        set best_distance [distance $inst $copy]
        set best $copy
      }
    }
    set clock [[$best findITerm GCLK] getNet]
  } else {
    foreach other $ungated {
      if {[distance $inst $other] < $best_distance} {
        set best_distance [distance $inst $other]
        set best $other
      }
    }
    set clock [[$best findITerm CLK] getNet]
  }
  [$inst findITerm CLK] connect $clock
  lappend touched $clock
  lappend sinks $name
  puts "eco: $name clocked by [$clock getName], from [$best getName] [um $best_distance] um away"
}

# Legalized with every other cell locked. The lanes are placement regions that take only their group's
# cells, so a new cell whose first place lies in a lane joins that lane's group. Fill comes out only
# around the new places, 10 um and eight rows each way so that a cluster of new gates finds room, and
# goes back after.
set window_margin [expr {round(10.0 * $dbu)}]
set window_rows 8

proc join_region {inst} {
  global block
  lassign [centre $inst] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return [$region getName]
      }
    }
  }
  return ""
}

proc place_new {insts} {
  global block fillers row_height window_margin window_rows
  set windows {}
  set wanted [dict create]
  set joined 0
  foreach inst $insts {
    if {[join_region $inst] ne ""} { incr joined }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $window_margin}] [expr {[$box yMin] - $window_rows * $row_height}] \
      [expr {[$box xMax] + $window_margin}] [expr {[$box yMax] + $window_rows * $row_height}]]
    dict set wanted [$inst getName] [centre $inst]
  }
  set taken 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr taken
        break
      }
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $wanted [$inst getName]]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  set before [llength [$block getInsts]]
  filler_placement $fillers
  puts "eco: $taken fill cells taken out, [expr {[llength [$block getInsts]] - $before}] put back"

  set moves {}
  foreach inst $insts {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [centre $inst] cx cy
    lappend moves [list [$inst getName] [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  set moves [lsort -real -decreasing -index 1 $moves]
  puts "eco: [llength $insts] cells legalized, $joined of them in lane regions, the farthest [lindex $moves 0 0]\
    [um [lindex $moves 0 1]] um from its first place"
}

proc check_new_placement {} {
  global_connect
  check_supply_pins
  check_placement -verbose
}

# Each magnitude buffer goes into the run of fill nearest a pin of the net that it taps, so that its
# stub to the net's wire stays short; the legalizer alone gave stubs of several microns in the crowded
# statistic units. The other new cells are legalized after them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set runs [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getOrient]]
}
proc add_run {y x0 x1 fills orient} {
  global runs bin_size
  dict lappend runs [expr {$x0 / $bin_size}],[expr {$y / $bin_size}] [list $y $x0 $x1 $fills $orient]
}
dict for {y cells} $rows {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst orient
    if {[llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 2 end+1 $inst
      continue
    }
    if {[llength $run]} { add_run $y {*}$run }
    set run [list $x0 $x1 [list $inst] $orient]
  }
  if {[llength $run]} { add_run $y {*}$run }
}

# a box that a cell may take: wholly inside one lane region or clear of all
proc region_fit {x0 y0 x1 y1} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set inside [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
      set clear [expr {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]}]
      if {$inside} { return 1 }
      if {!$clear} { return 0 }
    }
  }
  return 1
}

proc place_beside {buffer net} {
  global runs bin_size site_width row_height
  set width [[$buffer getMaster] getWidth]
  set best ""
  set best_distance Inf
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lassign [centre [$iterm getInst]] x y
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
      for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
        if {![dict exists $runs $i,$j]} continue
        foreach run [dict get $runs $i,$j] {
          lassign $run ry x0 x1 fills orient
          if {$x1 - $x0 < $width} continue
          set place [expr {$x0 + ($x - $width / 2 - $x0) / $site_width * $site_width}]
          set place [expr {max($x0, min($place, $x1 - $width))}]
          if {![region_fit $place $ry [expr {$place + $width}] [expr {$ry + $row_height}]]} continue
          set distance [expr {abs($place + $width / 2 - $x) + abs($ry - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $i,$j $run $place]
          }
        }
      }
    }
  }
  if {$best eq ""} { return Inf }
  lassign $best key run place
  lassign $run ry x0 x1 fills orient
  set kept {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] > $place && [$box xMin] < $place + $width} {
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  $buffer setOrient $orient
  $buffer setLocation $place $ry
  $buffer setPlacementStatus PLACED
  join_region $buffer
  dict set runs $key [lsearch -all -inline -not -exact [dict get $runs $key] $run]
  foreach {start end} [list $x0 $place [expr {$place + $width}] $x1] {
    if {$end <= $start} continue
    add_run $ry $start $end [lmap fill $kept {
      set box [$fill getBBox]
      if {[$box xMin] < $start || [$box xMax] > $end} continue
      set fill
    }] $orient
  }
  return $best_distance
}

set stubs {}
foreach buffer $buffers {
  lappend stubs [list [$buffer getName] [place_beside $buffer [[$buffer findITerm A] getNet]]]
}
set stubs [lsort -real -decreasing -index 1 $stubs]
puts "eco: [llength $buffers] magnitude buffers in fill beside the net they tap, the farthest [lindex $stubs 0 0]\
  [um [lindex $stubs 0 1]] um from a pin of it"
place_new [lmap inst $added { if {$inst in $buffers} continue; set inst }]
check_new_placement

# scan chains of the layout, traced from each scan_in through the repeaters of the hops
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[repeater $inst]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return NULL
}

set chain_count 8
set orders {}
set chain_of [dict create]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set flop [next_flop [[$block findBTerm scan_in\[$chain\]] getNet]]
  while {$flop ne "NULL"} {
    lappend order $flop
    dict set chain_of $flop $chain
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  lappend orders $order
  incr total [llength $order]
}
set base_lengths [lmap order $orders { llength $order }]

# A flop may follow another in a chain if that one is a clk_core flop, not its chain's last and not a
# synchronizer's first stage; a flop may change chains if it is neither end of its chain nor in a
# synchronizer. Both keep the clk_core part of every chain ahead of its tail and each pair together.
set leaders [dict create]
proc may_lead {flop} {
  global orders chain_of main_root leaders
  if {![dict exists $leaders $flop]} {
    dict set leaders $flop [expr {[clock_root $flop] eq $main_root && ![string match *stage1_q* [$flop getName]] &&
      $flop ne [lindex $orders [dict get $chain_of $flop] end]}]
  }
  dict get $leaders $flop
}

proc may_move {flop} {
  global orders chain_of
  set order [lindex $orders [dict get $chain_of $flop]]
  expr {[may_lead $flop] && ![string match *stage2_q* [$flop getName]] &&
        $flop ne [lindex $order 0]}
}

# flops by bins, for the nearest flop of a chain; places are final here
set bins [dict create]
set places [dict create]
proc bin_add {flop} {
  global bins bin_size places
  set place [centre $flop]
  dict set places $flop $place
  lassign $place x y
  dict lappend bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $flop
}
dict for {flop chain} $chain_of { bin_add $flop }
foreach inst $new_registers { bin_add $inst }

proc gap {a b} {
  global places
  lassign [dict get $places $a] xa ya
  lassign [dict get $places $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# the nearest flop of a chain that may lead, searched in rings of bins up to a reach
proc nearest_leader {flop chain reach} {
  global bins bin_size chain_of places
  lassign [dict get $places $flop] x y
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  set best ""
  set best_distance Inf
  for {set ring 1} {$best eq "" && $ring <= $reach} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {![dict exists $bins $i,$j]} continue
        foreach other [dict get $bins $i,$j] {
          if {$other eq $flop || ![dict exists $chain_of $other] || [dict get $chain_of $other] != $chain || ![may_lead $other]} continue
          set distance [gap $flop $other]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
          }
        }
      }
    }
  }
  list $best $best_distance
}

# a flop into a chain after another: it takes the hop into the next flop, and its output drives that
# flop's scan input
proc stitch_after {inst after} {
  global orders chain_of touched rewired added_wire
  set chain [dict get $chain_of $after]
  set order [lindex $orders $chain]
  set index [lsearch -exact $order $after]
  set next [lindex $order $index+1]
  set scan_input [$next findITerm SI]
  set hop [$scan_input getNet]
  [$inst findITerm SI] connect $hop
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  lappend touched $hop [[$inst findITerm QN] getNet]
  lappend rewired $hop
  lset orders $chain [linsert $order $index+1 $inst]
  dict set chain_of $inst $chain
  lset added_wire $chain [expr {[lindex $added_wire $chain] + [gap $after $inst] + [gap $inst $next] - [gap $after $next]}]
}

# a flop out of its chain: the next flop takes its hop
proc unstitch {flop} {
  global orders chain_of touched rewired added_wire
  set chain [dict get $chain_of $flop]
  set order [lindex $orders $chain]
  set index [lsearch -exact $order $flop]
  set previous [lindex $order $index-1]
  set next [lindex $order $index+1]
  set hop [[$flop findITerm SI] getNet]
  set scan_input [$next findITerm SI]
  $scan_input disconnect
  $scan_input connect $hop
  [$flop findITerm SI] disconnect
  lappend touched $hop [[$flop findITerm QN] getNet]
  lappend rewired $hop [[$flop findITerm QN] getNet]
  lset orders $chain [lreplace $order $index $index]
  dict unset chain_of $flop
  lset added_wire $chain [expr {[lindex $added_wire $chain] + [gap $previous $next] - [gap $previous $flop] - [gap $flop $next]}]
}

# equal lengths at the end, the longer chains of the layout taking the remainder
incr total [llength $new_registers]
set ranked {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ranked [list $chain [lindex $base_lengths $chain]]
}
set targets [lrepeat $chain_count 0]
set rank 0
foreach item [lsort -integer -decreasing -index 1 $ranked] {
  lset targets [lindex $item 0] [expr {$total / $chain_count + ($rank < $total % $chain_count)}]
  incr rank
}

# Each new flop follows a clk_core flop near it. Of the chains whose nearest flop lies within 5 um of
# the nearest of all, one with room is taken first, nearest pairs first, so that fewer flops of the
# layout have to change chains below; a flop that finds none takes the nearest.
set choice_um [expr {round(5.0 * $dbu)}]
set options {}
set closest [dict create]
foreach inst $new_registers {
  set found {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [nearest_leader $inst $chain 24] flop distance
    if {$flop ne ""} { lappend found [list $distance $inst $flop] }
  }
  set found [lsort -real -index 0 $found]
  dict set closest $inst [lindex $found 0]
  foreach option $found {
    if {[lindex $option 0] <= [lindex $found 0 0] + $choice_um} { lappend options $option }
  }
}
set added_wire [lrepeat $chain_count 0]
set room [lmap target $targets length $base_lengths { expr {$target - $length} }]
set chosen [dict create]
foreach option [lsort -real -index 0 $options] {
  lassign $option distance inst flop
  set chain [dict get $chain_of $flop]
  if {[dict exists $chosen $inst] || [lindex $room $chain] <= 0} continue
  dict set chosen $inst $option
  lset room $chain [expr {[lindex $room $chain] - 1}]
}
foreach inst $new_registers {
  if {![dict exists $chosen $inst]} { dict set chosen $inst [dict get $closest $inst] }
  lassign [dict get $chosen $inst] distance inst flop
  stitch_after $inst $flop
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  lappend touched [[$flop findITerm SE] getNet]
  puts "eco: [$inst getName] in chain [dict get $chain_of $flop] after [$flop getName], [um $distance] um"
}

# The chains are regions of the die, so the nearest chain of a new flop is often not one with room.
# Flops move one at a time across the border of two chains, from a chain over its length towards one
# under it along the path of shortest borders, each after the nearest flop over the border.
set borders [dict create]
set border_flops [dict create]
dict for {flop chain} $chain_of {
  if {![may_move $flop]} continue
  lassign [dict get $places $flop] x y
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  set nearest [dict create]
  for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
    for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach other [dict get $bins $i,$j] {
        if {![dict exists $chain_of $other]} continue
        set other_chain [dict get $chain_of $other]
        if {$other_chain == $chain || ![may_lead $other]} continue
        set distance [gap $flop $other]
        if {![dict exists $nearest $other_chain] || $distance < [dict get $nearest $other_chain]} {
          dict set nearest $other_chain $distance
        }
      }
    }
  }
  dict for {other_chain distance} $nearest {
    dict lappend border_flops $chain,$other_chain $flop
    if {![dict exists $borders $chain,$other_chain] || $distance < [dict get $borders $chain,$other_chain]} {
      dict set borders $chain,$other_chain $distance
    }
  }
}

proc border {from to} {
  global border_flops chain_of
  set best ""
  set best_distance Inf
  foreach flop [dict get $border_flops $from,$to] {
    if {![dict exists $chain_of $flop] || [dict get $chain_of $flop] != $from || ![may_move $flop]} continue
    lassign [nearest_leader $flop $to 1] leader distance
    if {$leader ne "" && $distance < $best_distance} {
      set best [list $flop $leader]
      set best_distance $distance
    }
  }
  list $best $best_distance
}

set moved {}
while {1} {
  set lengths [lmap order $orders { llength $order }]
  set over {}
  set under {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $lengths $chain] > [lindex $targets $chain]} { lappend over $chain }
    if {[lindex $lengths $chain] < [lindex $targets $chain]} { lappend under $chain }
  }
  if {![llength $over]} break
  if {[llength $moved] > 40} {
    utl::error FLW 66 "eco: the chains are still unequal after [llength $moved] moves: $lengths"
  }

  # shortest border paths between all chains, and the first step of the best one from over to under
  set cost [dict create]
  set step [dict create]
  for {set from 0} {$from < $chain_count} {incr from} {
    for {set to 0} {$to < $chain_count} {incr to} {
      if {$from == $to} continue
      dict set cost $from,$to [expr {[dict exists $borders $from,$to] ? [dict get $borders $from,$to] : Inf}]
      dict set step $from,$to $to
    }
  }
  for {set via 0} {$via < $chain_count} {incr via} {
    for {set from 0} {$from < $chain_count} {incr from} {
      for {set to 0} {$to < $chain_count} {incr to} {
        if {$from == $to || $from == $via || $to == $via} continue
        set through [expr {[dict get $cost $from,$via] + [dict get $cost $via,$to]}]
        if {$through < [dict get $cost $from,$to]} {
          dict set cost $from,$to $through
          dict set step $from,$to [dict get $step $from,$via]
        }
      }
    }
  }
  set best ""
  foreach from $over {
    foreach to $under {
      if {$best eq "" || [dict get $cost $from,$to] < [dict get $cost $best]} { set best $from,$to }
    }
  }
  lassign [split $best ,] from to
  set to [dict get $step $best]
  lassign [border $from $to] pair distance
  if {$pair eq ""} {
    utl::error FLW 67 "eco: no flop of chain $from can move to chain $to"
  }
  lassign $pair flop leader
  unstitch $flop
  stitch_after $flop $leader
  lappend moved [$flop getName]
  puts "eco: [$flop getName] moves from chain $from to chain $to after [$leader getName], [um $distance] um"
}

# A net that lost a pin is routed anew; one that only gained pins keeps its wire, which the router
# extends, so that the clock leaves and the magnitude nets keep the shape that the layout was timed on.
proc route_nets {nets rewired} {
  global eco
  set names {}
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName} name]} continue
    if {$net in $rewired && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend names $name
  }
  global_route -end_incremental
  detailed_route -output_drc $eco/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  return $names
}

# register inputs that the new and moved nets reach through logic
proc endpoints {nets} {
  set pins {}
  set seen {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName} name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {![string match ICG* [$master getName]]} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  lsort -unique $pins
}

set rerouted [route_nets $touched $rewired]
extract
set checked [endpoints [lsort -unique $touched]]

# setup on the new paths: a new cell on the worst path into a register input that falls under the
# layout's own worst slack takes the SLVT flavour of its cell, which has the same footprint and pins,
# so that nothing moves and no wire changes
set new_cells [dict create]
foreach inst $added { dict set new_cells [$inst getName] 1 }
set flavoured {}
for {set round 1} {$round <= 4} {incr round} {
  set late {}
  foreach pin $checked {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack < $setup_before} { lappend late [list $pin $slack] }
  }
  puts "eco: setup round $round, [llength $late] register inputs on the new paths under [format %.1f $setup_before] ps: $late"
  set swapped 0
  foreach item $late {
    foreach path [find_timing_paths -to [get_pins [lindex $item 0]] -path_delay max] {
      foreach point [get_property $path points] {
        set name [regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}]
        if {![dict exists $new_cells $name]} continue
        set inst [$block findInst $name]
        set faster [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
        if {$faster eq "NULL" || $faster eq [$inst getMaster]} continue
        $inst swapMaster $faster
        lappend flavoured $name
        incr swapped
      }
    }
  }
  if {!$swapped} break
}

# hold on the new paths: a buffer before each register input under the floor, placed and routed
# like the gates, until none is left
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set short_hold {}
  foreach pin $checked {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $hold_floor} { lappend short_hold [list $pin $slack] }
  }
  puts "eco: hold round $round, [llength $checked] register inputs on the new paths, [llength $short_hold] under $hold_floor ps: $short_hold"
  if {![llength $short_hold]} break
  global_route -start_incremental
  set inserted {}
  foreach item $short_hold {
    set index [llength $hold_buffers]
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins [lindex $item 0]] \
      -buffer_name eco_1_4_hold_$index -net_name eco_1_4_hold_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus NONE
    lappend inserted $inst
    lappend hold_buffers [$inst getName]
  }
  set hold_nets {}
  foreach inst $inserted {
    lassign [signal_centre $inst] x y
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend hold_nets [$iterm getNet] }
    }
  }
  place_new $inserted
  check_new_placement
  lappend added {*}$inserted
  lappend rerouted {*}[route_nets $hold_nets $hold_nets]
  extract
}
if {[llength $short_hold]} {
  utl::error FLW 68 "eco: [llength $short_hold] register inputs on the new paths still under $hold_floor ps of hold"
}
set faults [check_wiring]

set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set products_after [worst_setup $product_pins]
puts "eco: [llength $added] cells added: [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]"
puts "eco: [llength $new_registers] new registers, clock sinks: $sinks"
puts "eco: [llength $buffers] buffers on magnitude nets: [lmap buffer $buffers { list [$buffer getName] [[[$buffer findITerm A] getNet] getName] }]"
puts "eco: [llength [lsort -unique $reused]] gates of the layout serve again: [lsort -unique $reused]"
puts "eco: [llength $removed] gates removed: $removed"
puts "eco: [llength $hold_buffers] hold buffers: $hold_buffers"
puts "eco: [llength $flavoured] new cells in SLVT for setup: $flavoured"
puts "eco: [llength [lsort -unique $rerouted]] nets routed again: [lsort -unique $rerouted]"
puts "eco: $faults wiring faults"
puts [format "eco: worst setup %.1f ps before, %.1f ps after; into the partial products %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $products_before $products_after]
set slacks [lmap pin $checked { list $pin [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max] }]
foreach item [lrange [lsort -real -index 1 $slacks] 0 9] {
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" {*}$item]
}
foreach item [lrange [lsort -real -index 2 $slacks] 0 4] {
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" {*}$item]
}
report_worst_slack -max
report_worst_slack -min

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $eco/eco.v

# chain list: release 1.3's, with the new lengths, inversions, ends and wire
set file [open $base/scan_chains.txt]
set lines [split [string trimright [read $file]] \n]
close $file
set file [open $eco/scan_chains.txt w]
puts $file [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  lassign $line chain length inversions wire tail
  set order [lindex $orders $chain]
  set inversions [expr {$inversions + [llength $order] - $length}]
  set wire [expr {$wire + double([lindex $added_wire $chain]) / $dbu}]
  puts $file [format "%-5d %6d %10d %8.0f  %-9s %-50s %s" $chain [llength $order] $inversions $wire $tail \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  foreach inst $order {
    if {$inst in $new_registers} { puts "eco: chain $chain position [expr {[lsearch -exact $order $inst] + 1}] of [llength $order]: [$inst getName]" }
  }
}
close $file
