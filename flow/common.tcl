set platform $::env(FLOW_HOME)/platforms/asap7

proc read_libraries {{corners SS}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  # as in synthesis: no flop without a scan twin, none of the weakest sizes
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
}

# the kit's files of one corner (SS, TT or FF), as sign-off reads them; the sram has its typical
# view alone, so every corner takes that
proc corner_libraries {corner} {
  global platform
  set libdir $platform/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $libdir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    }
  }
  lappend libs $libdir/fakeram_256x64.lib
  return $libs
}

proc read_constraints {{sdc constraints/pcc_flow.sdc}} {
  global platform settings
  # a constraint whose objects match nothing has no effect, so the stage stops on it
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 1 "$sdc: constraints on objects that match nothing ([llength $unmatched] warnings)"
  }
  source $platform/setRC.tcl
  # clock nets are routed high, so estimate them on M5 and not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
}

# constraint gaps; the reset inputs have no input delay, only a set_max_delay
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating
  set gaps [string trim [utl::teeStringEnd]]
  if {$gaps ne ""} {
    utl::error FLW 2 "check_setup found gaps in the constraints"
  }
}

# every supply pin on a net, after global_connect
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins unconnected, such as [lrange $open 0 3]"
  }
}

# legality of the cells placed so far (macros, taps); cells not yet placed are passed over
proc check_fixed_placement {report} {
  set block [ord::get_db_block]
  file delete $report
  if {![catch {check_placement -report_file_name $report}]} return
  set faults {}
  set category ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {^"(\w+)": \{"description"} $line -> category
    foreach {match name} [regexp -all -inline {"name": "([^"]*)"} $line] {
      set inst [$block findInst [string map {\\\\ \\} $name]]
      if {$inst ne "NULL" && [$inst getPlacementStatus] in {NONE UNPLACED}} continue
      lappend faults "$category:$name"
    }
  }
  close $file
  if {[llength $faults] || $category eq ""} {
    utl::error FLW 4 "[llength $faults] placement faults among placed cells, such as [lrange $faults 0 2]"
  }
}

# every mode at both corners once the tree is built: the flow's constraints as func, and listen and
# shift, which alone time hold between the ingress, register and core trees
proc read_modes {} {
  global platform
  set ::clock_tree_built 1
  read_sdc -mode func constraints/pcc_flow.sdc
  foreach mode {listen shift} {
    read_sdc -mode $mode constraints/pcc_$mode.sdc
    foreach corner {SS FF} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set_mode func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# macros inside the core, off every placement blockage, and with their halos apart; place_macro
# and check_placement pass a macro over the keep-out or against its neighbour
proc check_macros {halo} {
  set block [ord::get_db_block]
  set margin [expr {int(round($halo * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] outside the core"
    }
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        lappend faults "[$macro getName] over a placement blockage"
      }
    }
    foreach neighbour $macros {
      if {$neighbour eq $macro} continue
      set other [$neighbour getBBox]
      if {[$box xMax] + 2 * $margin > [$other xMin] && [$box xMin] < [$other xMax] + 2 * $margin &&
          [$box yMax] + 2 * $margin > [$other yMin] && [$box yMin] < [$other yMax] + 2 * $margin} {
        lappend faults "[$macro getName] within two halos of [$neighbour getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 5 "[llength $faults] macro placement faults: [lrange $faults 0 3]"
  }
}

proc routing_layers {} {
  global settings
  set_routing_layers -signal [dict get $settings signal_layers] -clock [dict get $settings clock_layers]
}

proc load_stage {name {corners SS}} {
  global build
  read_libraries $corners
  read_db $build/$name.odb
  read_constraints
  routing_layers
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# the scan twin of a flip-flop, or nothing
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# a cell at a place of the settings, {x y orientation} in microns, held there
proc place_fixed {inst place} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $place x y orient
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
