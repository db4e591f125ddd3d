set def [expr {[llength $argv] ? [lindex $argv 0] : "build/pcc/eco.def"}]

proc fail {message} {
  puts stderr "pin_table: $message"
  exit 1
}

if {[catch {open $def} file]} {
  fail "cannot read $def"
}

# header and pins section
set dbu ""
set declared ""
set statements {}
set statement ""
set inside 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {!$inside} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> dbu
    if {[string match "DIEAREA *" $line] &&
        ![regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x1 y1 x2 y2]} {
      fail "$def: die area is not a rectangle: $line"
    }
    if {[regexp {^PINS (\d+) ;$} $line -> declared]} { set inside 1 }
    continue
  }
  if {$line eq "END PINS"} {
    set inside 2
    break
  }
  append statement " " $line
  if {[string match "*;" $line]} {
    lappend statements [string trim $statement]
    set statement ""
  }
}
close $file
if {$dbu eq ""} { fail "$def: no UNITS DISTANCE MICRONS" }
if {![info exists x1]} { fail "$def: no DIEAREA" }
if {$inside != 2} { fail "$def: no complete PINS section" }
if {[llength $statements] != $declared} {
  fail "$def: [llength $statements] pins read, $declared declared"
}

# each signal pin: one shape, placed unrotated on one die edge
set groups {}
set signals 0
foreach statement $statements {
  if {![regexp {^- (\S+) } $statement -> name]} { fail "$def: unparsed pin: $statement" }
  if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
  if {![regexp {\+ DIRECTION (INPUT|OUTPUT|INOUT)} $statement -> direction]} {
    fail "$def: pin $name has no direction"
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
  if {[llength $shapes] != 6} { fail "$def: pin $name has [expr {[llength $shapes] / 6}] shapes, expected one" }
  lassign $shapes -> layer left bottom right top
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orient]} {
    fail "$def: pin $name is not placed"
  }
  if {$orient ne "N"} { fail "$def: pin $name is placed in orientation $orient" }
  set left [expr {$x + $left}]
  set right [expr {$x + $right}]
  set bottom [expr {$y + $bottom}]
  set top [expr {$y + $top}]
  if {$left == $x1} {
    set edge west
    set position [expr {($bottom + $top) / 2.0 / $dbu}]
  } elseif {$right == $x2} {
    set edge east
    set position [expr {($bottom + $top) / 2.0 / $dbu}]
  } elseif {$bottom == $y1} {
    set edge south
    set position [expr {($left + $right) / 2.0 / $dbu}]
  } elseif {$top == $y2} {
    set edge north
    set position [expr {($left + $right) / 2.0 / $dbu}]
  } else {
    fail "$def: pin $name at $left $bottom $right $top is on no die edge"
  }
  set bit ""
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name }
  dict lappend groups [list $edge $base $direction $layer] [list $position $bit]
  incr signals
}
if {!$signals} { fail "$def: no signal pins" }

# bits of a bus that lie apart on the edge are listed apart
set cluster_gap 10.0
set rows {}
dict for {key members} $groups {
  lassign $key edge base direction layer
  set members [lsort -real -index 0 $members]
  set cluster {}
  foreach member $members {
    if {[llength $cluster] && [lindex $member 0] - [lindex $cluster end 0] > $cluster_gap} {
      dict lappend rows $edge [list $base $direction $layer $cluster]
      set cluster {}
    }
    lappend cluster $member
  }
  dict lappend rows $edge [list $base $direction $layer $cluster]
}

# bit ranges, highest first
proc bit_label {base cluster} {
  if {[lindex $cluster 0 1] eq ""} { return $base }
  set bits [lsort -integer -decreasing [lmap member $cluster { lindex $member 1 }]]
  set ranges {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    set high $bit
    set low $bit
  }
  lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
  return "$base\[[join $ranges ,]\]"
}

foreach edge {west north south east} axis {y x x y} {
  if {![dict exists $rows $edge]} continue
  puts ".. list-table:: [string totitle $edge] edge"
  puts "   :header-rows: 1"
  puts ""
  puts "   * - Pins"
  puts "     - Direction"
  puts "     - Layer"
  puts "     - Pin centres, $axis (um)"
  foreach row [lsort -real -index {3 0 0} [dict get $rows $edge]] {
    lassign $row base direction layer cluster
    set first [format %.3f [lindex $cluster 0 0]]
    set last [format %.3f [lindex $cluster end 0]]
    puts "   * - ``[bit_label $base $cluster]``"
    puts "     - [dict get {INPUT in OUTPUT out INOUT inout} $direction]"
    puts "     - $layer"
    if {$first ne $last} { set first "$first to $last" }
    puts "     - $first"
  }
  puts ""
}
