source flow/common.tcl

# utilization (cells, taps and macros over the core, as sign-off counts it) and the SLVT share of
# the logic cells, for one DEF; fill and decap cells count in neither
set def $::env(PCC_DEF)
set slvt_limit 35.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set used 0.0
set logic 0
set slvt 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [regexp {^TAPCELL} $name]} {
    continue
  }
  incr logic
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr flavour($vt)
  }
}

set utilization [expr {100.0 * $used / $core_area}]
set share [expr {100.0 * $flavour(SL) / $logic}]
puts [format "%s: core %.1f um2, utilization %.2f%%, %d logic cells, SLVT %d (%.1f%%), LVT %d, RVT %d" \
  [file tail $def] $core_area $utilization $logic $flavour(SL) $share $flavour(L) $flavour(R)]
if {$share > $slvt_limit} {
  utl::error FLW 30 "SLVT share $share% over $slvt_limit%"
}
