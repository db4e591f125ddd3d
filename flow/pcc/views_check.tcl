source flow/pcc/setup.tcl

proc physical_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern {TAPCELL_* FILLER* DECAP*} {
      if {[string match $pattern $name]} { incr count; break }
    }
  }
  return $count
}

# the abstract and the netlists as the layout tool of an integrator reads them
set views $build/views
read_libraries TT
read_lef $views/pcc.lef
set abstract [[ord::get_db] findMaster pcc]
if {$abstract eq "NULL" || [$abstract getType] ne "BLOCK" || [$abstract getWidth] == 0 || [$abstract getHeight] == 0} {
  utl::error FLW 62 "$views/pcc.lef: no block pcc with an outline"
}

# the routed netlist: every port a pin of the abstract, no physical cell
read_verilog $views/pcc.v
link_design pcc
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { list [$term getName] [$term getIoType] }]]
set pins [lsort [lmap mterm [$abstract getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  list [$mterm getName] [$mterm getIoType]
}]]
if {$ports ne $pins} {
  utl::error FLW 63 "$views/pcc.lef: [llength $pins] signal pins for the [llength $ports] ports of $views/pcc.v, or other names or directions"
}
set cells [llength [$block getInsts]]
if {$cells == 0 || [physical_count $block] > 0} {
  utl::error FLW 64 "$views/pcc.v: $cells cells, [physical_count $block] of them physical"
}

# the netlist for lvs: the same cells, the physical ones beside them, and every supply pin on a net
read_verilog $views/pcc_lvs.v
link_design pcc
set block [ord::get_db_block]
set added [physical_count $block]
if {[llength [$block getInsts]] - $added != $cells || $added == 0} {
  utl::error FLW 65 "$views/pcc_lvs.v: [llength [$block getInsts]] cells, $added physical, for $cells in $views/pcc.v"
}
check_supply_pins
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    utl::error FLW 66 "$views/pcc_lvs.v: no supply port $supply"
  }
}

set obstructed [lsort -unique [lmap box [$abstract getObstructions] { [$box getTechLayer] getName }]]
puts "views: pcc.lef has pcc with [llength $pins] signal pins and obstructions on [join $obstructed { }]"
puts "views: pcc.v has $cells cells, pcc_lvs.v $added physical cells more with their supplies"
