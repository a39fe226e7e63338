# -----------------------------------------------------------------------------
# regions.tcl
# Floorplan regions and their cell density
# -----------------------------------------------------------------------------

# The regions of the floorplan, from the two macro rows: the input strip north
# of the north row, the gaps and ends of the north row, the centre channel,
# and the gaps and ends of the south row with the strip below it.
# Returns {name {box ...} ...}, boxes in database units.
proc floorplan_regions {block north_names south_names} {
  set core [$block getCoreArea]
  set rows {}
  foreach names [list $north_names $south_names] {
    set row {}
    foreach short $names {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$short*" [$inst getName]]} {
          lappend row [$inst getBBox]
        }
      }
    }
    lappend rows [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
  }
  lassign $rows north south

  set north_top    [tcl::mathfunc::max {*}[lmap box $north {$box yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
  set south_top    [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]

  set regions [dict create]
  dict set regions input_strip [list [list [$core xMin] $north_top [$core xMax] [$core yMax]]]
  dict set regions north_gaps  [gaps_between $north [$core xMin] [$core xMax] $north_bottom $north_top]
  dict set regions centre      [list [list [$core xMin] $south_top [$core xMax] $north_bottom]]
  dict set regions south_logic [gaps_between $south [$core xMin] [$core xMax] [$core yMin] $south_top]
  return $regions
}

proc gaps_between {row left right bottom top} {
  set boxes {}
  set x $left
  foreach box $row {
    if {[$box xMin] > $x} {
      lappend boxes [list $x $bottom [$box xMin] $top]
    }
    set x [$box xMax]
  }
  if {$right > $x} {
    lappend boxes [list $x $bottom $right $top]
  }
  return $boxes
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Area, row area and cell area of each region, in um2. Cells count where
# their centre lies. Taps are counted apart from the logic.
proc region_density {block regions} {
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set rows  [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  set table [dict create]
  dict for {name boxes} $regions {
    set area 0.0
    set row_area 0.0
    foreach box $boxes {
      set area [expr {$area + [overlap $box $box]}]
      foreach row $rows {
        set row_area [expr {$row_area + [overlap $box $row]}]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set extent [join [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      format "%.0fx%.0f" [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]
    }] " "]
    dict set table $name [dict create extent $extent area [expr {$area / $scale}] \
      row_area [expr {$row_area / $scale}] cells 0 cell_area 0.0 tap_area 0.0]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    set is_tap [string match *tapvpwrvgnd* [$master getName]]
    dict for {name boxes} $regions {
      foreach region_box $boxes {
        lassign $region_box x1 y1 x2 y2
        if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
        if {$is_tap} {
          dict set table $name tap_area [expr {[dict get $table $name tap_area] + $cell_area}]
        } else {
          dict set table $name cells [expr {[dict get $table $name cells] + 1}]
          dict set table $name cell_area [expr {[dict get $table $name cell_area] + $cell_area}]
        }
      }
    }
  }
  return $table
}

proc format_regions {table} {
  set lines [list [format "%-12s %8s %8s %7s %10s %8s %9s  %s" region area_mm2 rows_mm2 cells cells_um2 density with_taps extent]]
  dict for {name row} $table {
    set rows    [dict get $row row_area]
    set density [expr {$rows > 0 ? 100.0 * [dict get $row cell_area] / $rows : 0.0}]
    set taps    [expr {$rows > 0 ? 100.0 * ([dict get $row cell_area] + [dict get $row tap_area]) / $rows : 0.0}]
    lappend lines [format "%-12s %8.3f %8.3f %7d %10.0f %7.1f%% %8.1f%%  %s" $name \
      [expr {[dict get $row area] / 1e6}] [expr {$rows / 1e6}] [dict get $row cells] \
      [dict get $row cell_area] $density $taps [dict get $row extent]]
  }
  return [join $lines "\n"]
}

# -----------------------------------------------------------------------------
# Unit fences
# -----------------------------------------------------------------------------

# Exclusive fences hold the input-side units to the input strip and the
# tracker to the widest north-row gap, reaching FENCE_GAP_DEPTH um into the
# centre channel below it, so that the fit engine cannot spill into them.
# The placer takes one box to a region.
proc create_unit_fence {block name box units} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  return $members
}

proc create_unit_fences {block north_names south_names strip_units gap_units gap_depth} {
  set regions [floorplan_regions $block $north_names $south_names]
  set dbu     [$block getDbUnitsPerMicron]
  set lines   {}
  if {[llength $strip_units]} {
    set box [lindex [dict get $regions input_strip] 0]
    lappend lines "fence strip: [create_unit_fence $block strip_units $box $strip_units] cells of $strip_units"
  }
  if {[llength $gap_units]} {
    set widest {}
    foreach box [dict get $regions north_gaps] {
      if {![llength $widest] || [lindex $box 2] - [lindex $box 0] > [lindex $widest 2] - [lindex $widest 0]} {
        set widest $box
      }
    }
    lset widest 1 [expr {[lindex $widest 1] - round($gap_depth * $dbu)}]
    lappend lines "fence gap: [create_unit_fence $block gap_units $widest $gap_units] cells of $gap_units"
  }
  return [join $lines "\n"]
}

# Buffers and resized cells that later steps add join no group, and the
# legalizer would move them out of the fence they were put in. Each joins
# the fence that holds its location.
proc join_unit_fences {block} {
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} continue
    set group [lindex $groups 0]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach region_box $boxes {
        lassign $region_box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}
