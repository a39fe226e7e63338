# -----------------------------------------------------------------------------
# density_map.tcl
# Standard-cell density by bin and cell area by class on one database
# -----------------------------------------------------------------------------
#
# DENSITY_ODB   database to read
# DENSITY_STEP  bin size in um
# DENSITY_BOX   optional 'x1 y1 x2 y2' in um: density and classes inside it
#
# A bin's density is the area of the standard cells whose centres lie in it
# (taps, fill and macros left out) over the area of the rows inside it. Bins
# with rows over less than 30% of their area print as '.'. The map prints
# north at the top; each line starts with the bin's lower edge in um.

foreach name {DENSITY_ODB DENSITY_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "density_map: $name is not set"
  }
}
if {![file readable $::env(DENSITY_ODB)]} {
  error "density_map: cannot read $::env(DENSITY_ODB)"
}
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set step  [expr {round($::env(DENSITY_STEP) * $dbu)}]
if {$step <= 0} {
  error "density_map: DENSITY_STEP must be positive"
}

proc cell_class {master} {
  foreach {pattern class} {
    *__clkbuf_* clock_buffer *__clkinv* clock_buffer *dlclkp* clock_gate
    *__dlygate* hold_delay *__dlymetal* hold_delay *__clkdlybuf* hold_delay
    *__buf_* buffer *__inv_* inverter *__diode* diode *__conb* tie
    *__sdf* flop *__df* flop
  } {
    if {[string match $pattern $master]} {
      return $class
    }
  }
  return logic
}

set box {}
if {[info exists ::env(DENSITY_BOX)] && [string trim $::env(DENSITY_BOX)] ne ""} {
  set box [lmap value $::env(DENSITY_BOX) {expr {round($value * $dbu)}}]
  if {[llength $box] != 4} {
    error "density_map: DENSITY_BOX '$::env(DENSITY_BOX)' is not 'x1 y1 x2 y2'"
  }
}

array set cells {}
array set rows {}
array set total {}
array set inside {}
set total_area 0.0
set box_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match *__fill_* $name] || [string match *__decap_* $name] || [string match *tapvpwrvgnd* $name]} continue
  set bbox [$inst getBBox]
  set area [expr {double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set key "[expr {$x / $step}],[expr {$y / $step}]"
  set cells($key) [expr {[info exists cells($key)] ? $cells($key) + $area : $area}]
  set class [cell_class $name]
  set total($class) [expr {[info exists total($class)] ? $total($class) + $area : $area}]
  set total_area [expr {$total_area + $area}]
  incr counted
  if {[llength $box] && $x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
    set inside($class) [expr {[info exists inside($class)] ? $inside($class) + $area : $area}]
    set box_area [expr {$box_area + $area}]
  }
}
if {!$counted} {
  error "density_map: no standard cells in $::env(DENSITY_ODB)"
}

foreach row [$block getRows] {
  set rbox [$row getBBox]
  set j [expr {(([$rbox yMin] + [$rbox yMax]) / 2) / $step}]
  set x [$rbox xMin]
  while {$x < [$rbox xMax]} {
    set i [expr {$x / $step}]
    set next [expr {min([$rbox xMax], ($i + 1) * $step)}]
    set key "$i,$j"
    set area [expr {double($next - $x) * [$rbox dy] / $dbu / $dbu}]
    set rows($key) [expr {[info exists rows($key)] ? $rows($key) + $area : $area}]
    set x $next
  }
}

set die [$block getDieArea]
set bin_area [expr {double($step) * $step / $dbu / $dbu}]
puts [format "density map: %s, %g um bins, percent of row area" $::env(DENSITY_ODB) $::env(DENSITY_STEP)]
for {set j [expr {[$die yMax] / $step}]} {$j >= 0} {incr j -1} {
  set line [format "map %6.0f " [expr {$j * $step / double($dbu)}]]
  for {set i 0} {$i <= [$die xMax] / $step} {incr i} {
    set key "$i,$j"
    if {[info exists rows($key)] && $rows($key) >= 0.3 * $bin_area} {
      set area [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
      append line [format "%4d" [expr {round(100.0 * $area / $rows($key))}]]
    } else {
      append line "   ."
    }
  }
  puts $line
}

puts [format "area total %.0f um2 in %d cells" $total_area $counted]
foreach class [lsort [array names total]] {
  puts [format "area %-13s %10.0f um2" $class $total($class)]
}
if {[llength $box]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set x1 [expr {max([$rbox xMin], [lindex $box 0])}]
    set x2 [expr {min([$rbox xMax], [lindex $box 2])}]
    set y1 [expr {max([$rbox yMin], [lindex $box 1])}]
    set y2 [expr {min([$rbox yMax], [lindex $box 3])}]
    if {$x2 > $x1 && $y2 > $y1} {
      set row_area [expr {$row_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
  }
  if {$row_area <= 0} {
    error "density_map: DENSITY_BOX holds no rows"
  }
  puts [format "box %s: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $::env(DENSITY_BOX) \
    $box_area $row_area [expr {100.0 * $box_area / $row_area}]]
  foreach class [lsort [array names inside]] {
    puts [format "box %-13s %10.0f um2" $class $inside($class)]
  }
}
