# -----------------------------------------------------------------------------
# pin_compare.tcl
# Pin shapes of the thin revision against the base
# -----------------------------------------------------------------------------

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

set base [open_block $::env(BASE_ODB)]
set thin [open_block $::env(THIN_ODB)]
set dbu  [$base getDbUnitsPerMicron]
if {[$thin getDbUnitsPerMicron] != $dbu} {
  error "the databases differ in units a micron"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------

# Each shape as edge, layer, width, height and place. The place counts from
# the north-west corner on the north, west and east edges, and from the
# south-west corner on the south edge.
proc shapes {block kind} {
  set die   [$block getDieArea]
  set found {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply != ($kind eq "supply")} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } else {
          set edge inside
        }
        set x [expr {[$box xMin] - [$die xMin]}]
        set y [expr {$edge eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
        dict lappend found [$bterm getName] \
          [list $edge [[$box getTechLayer] getName] [$box getDX] [$box getDY] $x $y]
      }
    }
  }
  dict for {name list} $found {
    dict set found $name [lsort $list]
  }
  return $found
}

proc describe {shape} {
  lassign $shape edge layer width height x y
  set corner [expr {$edge eq "south" ? "south-west" : "north-west"}]
  return "$layer [um $width] x [um $height] at ([um $x], [um $y]) from the $corner corner"
}

set base_die [$base getDieArea]
set thin_die [$thin getDieArea]
puts "die: base [um [$base_die dx]] x [um [$base_die dy]] um, thin [um [$thin_die dx]] x [um [$thin_die dy]] um"
if {[$base_die dx] != [$thin_die dx]} {
  fail "die width [um [$thin_die dx]] um, base [um [$base_die dx]] um"
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

set base_pins [shapes $base signal]
set thin_pins [shapes $thin signal]
if {[dict size $base_pins] == 0} {
  fail "the base database has no signal pins"
}

set counts {north 0 south 0 west 0 east 0 inside 0}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  if {![dict exists $thin_pins $name]} {
    fail "pin $name is missing from the thin revision"
    continue
  }
  set before [dict get $base_pins $name]
  set after  [dict get $thin_pins $name]
  if {[llength $before] != [llength $after]} {
    fail "pin $name has [llength $after] shapes, base [llength $before]"
    continue
  }
  foreach old $before new $after {
    set edge [lindex $old 0]
    dict incr counts $edge
    if {$edge eq "inside"} {
      fail "pin $name lies inside the base die"
    } elseif {[lindex $new 0] ne $edge} {
      fail "pin $name moved from the $edge edge to the [lindex $new 0] edge"
    } elseif {$old ne $new} {
      fail "pin $name $edge: base [describe $old], thin [describe $new]"
    }
  }
}
foreach name [dict keys $thin_pins] {
  if {![dict exists $base_pins $name]} {
    fail "pin $name is new in the thin revision"
  }
}

# The south pins' order along the edge, west to east
proc south_order {pins} {
  set order {}
  dict for {name list} $pins {
    foreach shape $list {
      if {[lindex $shape 0] eq "south"} {
        lappend order [list $name [lindex $shape 4]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -dictionary -index 0 $order]] {lindex $entry 0}]
}

set base_order [south_order $base_pins]
set thin_order [south_order $thin_pins]
if {![llength $base_order]} {
  fail "the base database has no south pins"
}
if {$base_order ne $thin_order} {
  foreach old $base_order new $thin_order {
    if {$old ne $new} {
      fail "south order: $new where the base has $old"
      break
    }
  }
}
puts "pins: [dict size $base_pins] compared, [join [lmap {edge count} $counts {expr {$count ? "$edge $count" : [continue]}}] {, }]"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# The supply pins are met5 strap ends. Every thin one must lie where a base
# one lies from the north-west corner, and every base one that falls within
# the thin core's height must be there.
set thin_core [$thin getCoreArea]
set lowest    [expr {[$thin_die yMax] - [$thin_core yMin]}]
set highest   [expr {[$thin_die yMax] - [$thin_core yMax]}]
set thin_supply [shapes $thin supply]
set kept 0
set cut  0
dict for {name list} [shapes $base supply] {
  set thin_list {}
  if {[dict exists $thin_supply $name]} {
    set thin_list [dict get $thin_supply $name]
  }
  foreach shape $list {
    lassign $shape edge layer width height x y
    if {$y < $highest || $y + $height > $lowest} {
      incr cut
    } elseif {$shape in $thin_list} {
      incr kept
    } else {
      fail "supply $name: base [describe $shape] is missing from the thin revision"
    }
  }
  foreach shape $thin_list {
    if {$shape ni $list} {
      fail "supply $name: thin [describe $shape] is off the base's track"
    }
  }
}
if {$kept == 0} {
  fail "no supply pin of the base is kept"
}
puts "supply: $kept strap ends kept from the north-west corner, $cut of the base's outside the thin core"

puts [expr {$failures ? "pin_compare: $failures failed" : "pin_compare: all passed"}]
exit [expr {$failures > 0}]
