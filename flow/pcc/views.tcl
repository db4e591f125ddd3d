source flow/pcc/setup.tcl

set views $build/views
file mkdir $views
read_libraries TT
read_db $build/eco.odb

# taps and decaps connect to nothing but the supplies, so the netlist for chip-level lvs keeps the
# supply connections as well as the physical cells
write_verilog -include_pwr_gnd $views/pcc_lvs.v

# abstract
write_abstract_lef -bloat_occupied_layers $views/pcc.lef

# routing layers of the wires, the supplies, the pins and the cells
proc layers_in_use {block} {
  set used {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
          dict set used [[$decoder getLayer] getName] 1
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          dict set used [[$via getBottomLayer] getName] 1
          dict set used [[$via getTopLayer] getName] 1
        } else {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
  foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach pin [$mterm getMPins] { lappend boxes {*}[$pin getGeometry] }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
  set layers {}
  foreach name [dict keys $used] {
    if {[[[ord::get_db_tech] findLayer $name] getType] eq "ROUTING"} { lappend layers $name }
  }
  return $layers
}

# whether boxes {x1 y1 x2 y2} cover the area {x1 y1 x2 y2} whole
proc covers {boxes area} {
  lassign $area ax1 ay1 ax2 ay2
  set xs [list $ax1 $ax2]
  set ys [list $ay1 $ay2]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach x [list $x1 $x2] { if {$x > $ax1 && $x < $ax2} { lappend xs $x } }
    foreach y [list $y1 $y2] { if {$y > $ay1 && $y < $ay2} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside 1; break }
      }
      if {!$inside} { return 0 }
    }
  }
  return 1
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the abstract as the tool reads it, against the layout
set block [ord::get_db_block]
read_lef $views/pcc.lef
set abstract [[ord::get_db] findMaster pcc]
if {$abstract eq "NULL"} {
  utl::error FLW 60 "$views/pcc.lef: no macro pcc"
}
set faults {}
set die [box_list [$block getDieArea]]
if {[list 0 0 [$abstract getWidth] [$abstract getHeight]] ne $die} {
  lappend faults "outline [$abstract getWidth] x [$abstract getHeight] for a die of $die"
}
set blocked {}
foreach box [$abstract getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [box_list $box]
}

# every metal in use closed over the die, and the keep-out on the layers that it blocks; the
# abstract obstructs no cut layer, which needs none, as every cut up to V6 lands on obstructed metal
# and V7 on obstructed M7
set used [layers_in_use $block]
foreach layer $used {
  if {![dict exists $blocked $layer] || ![covers [dict get $blocked $layer] $die]} {
    lappend faults "$layer in use but not obstructed over the die"
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [dict get $settings keepout] keepout_width keepout_height
set keepout [list [expr {[$core xMax] - int(round($keepout_width * $dbu))}] [$core yMin] \
  [$core xMax] [expr {[$core yMin] + int(round($keepout_height * $dbu))}]]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_list $box] eq $keepout} { lappend keepout_layers [[$box getTechLayer] getName] }
}
if {[lsort $keepout_layers] ne {M1 M2 M3 M4}} {
  lappend faults "keep-out $keepout routing blockage on {$keepout_layers}, not M1 to M4"
}
foreach layer {M1 M2 M3 M4} {
  if {![dict exists $blocked $layer] || ![covers [dict get $blocked $layer] $keepout]} {
    lappend faults "keep-out not obstructed on $layer"
  }
}

# pins: the layout's ports with their shapes, signals on the pin layers at the edge that the
# floorplan gives them
set edges {}
foreach side {west south north} {
  foreach pattern [dict get $settings pins_$side] { lappend edges $pattern $side }
}
lassign $die die_x1 die_y1 die_x2 die_y2
foreach term [$block getBTerms] {
  set name [$term getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$term getIoType]} {
    lappend faults "$name is [$mterm getIoType] in the abstract, [$term getIoType] in the layout"
  }
  set layout_shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend layout_shapes [list [[$box getTechLayer] getName] {*}[box_list $box]] }
  }
  set abstract_shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] { lappend abstract_shapes [list [[$box getTechLayer] getName] {*}[box_list $box]] }
  }
  if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
    lappend faults "$name has other shapes in the abstract than in the layout"
  }
  if {[$term getSigType] in {POWER GROUND}} continue
  set side none
  foreach {pattern candidate} $edges {
    if {[string match $pattern $name]} { set side $candidate; break }
  }
  foreach shape $abstract_shapes {
    lassign $shape layer x1 y1 x2 y2
    set edge [dict get [list west [expr {$x1 == $die_x1}] south [expr {$y1 == $die_y1}] north [expr {$y2 == $die_y2}] none 0] $side]
    if {$layer ni [dict get $settings pin_layers] || !$edge} {
      lappend faults "$name on $layer at $x1 $y1 $x2 $y2, off the $side edge or the pin layers"
    }
  }
}
if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$abstract getMTerms]] pins for [llength [$block getBTerms]] ports"
}
foreach fault $faults {
  puts "views: $fault"
}
if {[llength $faults]} {
  utl::error FLW 61 "$views/pcc.lef: [llength $faults] faults against the layout"
}
puts "views: pcc.lef obstructs [join [lsort -dictionary $used] { }] over the die, the keep-out on M1 to M4 included"
