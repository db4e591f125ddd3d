set platform $::env(FLOW_HOME)/platforms/asap7

proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lib [slow_libraries] {
    read_liberty $lib
  }
  # as in synthesis: no flop without a scan twin, none of the weakest sizes
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
}

proc slow_libraries {} {
  global platform
  set libdir $platform/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs {*}[lsort [glob $libdir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend libs $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  lappend libs $libdir/fakeram_256x64.lib
  return $libs
}

proc read_constraints {{sdc constraints/pcc_flow.sdc}} {
  global platform settings
  read_sdc $sdc
  source $platform/setRC.tcl
  # clock nets are routed high, so estimate them on M5 and not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
}

proc routing_layers {} {
  global settings
  set_routing_layers -signal [dict get $settings signal_layers] -clock [dict get $settings clock_layers]
}

proc load_stage {name} {
  global build
  read_libraries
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
