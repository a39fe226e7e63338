# -----------------------------------------------------------------------------
# floorplan.tcl
# Thin outline from the base revision's floorplan
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STAGE_DIR)/scan.v
link_design $::env(DESIGN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Base revision
# -----------------------------------------------------------------------------

set base_db    [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DIR)/floorplan.odb
set base       [[$base_db getChip] getBlock]
set base_die   [$base getDieArea]
set base_core  [$base getCoreArea]
set base_cells [odb::dbDoubleProperty_find $base floorplan_cell_area]
if {$base_cells eq "NULL"} {
  error "$::env(BASE_DIR)/floorplan.odb holds no floorplan_cell_area"
}
set cell_area [$base_cells getValue]
if {[$base getDbUnitsPerMicron] != $dbu} {
  error "the base database has [$base getDbUnitsPerMicron] units a micron, this one $dbu"
}

foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set row_h [$site getHeight]

set macro_area 0.0
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core keeps its width and loses whole rows at the south edge, as many as
# bring the base's cell area to UTILIZATION_THIN of the free core. The core
# height is rounded to rows as in the base floorplan.
set core_w    [to_um [$base_core dx]]
set base_h    [to_um [$base_core dy]]
set thin_area [expr {$cell_area / ($::env(UTILIZATION_THIN) / 100.0) + $macro_area}]
set rows      [expr {round($thin_area / $core_w / [to_um $row_h])}]
set core_h    [expr {$rows * [to_um $row_h]}]
set strip     [expr {[$base_core dy] - $rows * $row_h}]
if {$strip <= 0} {
  error [format "a core of %.2f um at %s%% is not lower than the base's %.2f um" $core_h $::env(UTILIZATION_THIN) $base_h]
}

set die_ux [$base_die xMax]
set die_uy [expr {[$base_die yMax] - $strip}]
set core_lx [$base_core xMin]
set core_ly [$base_core yMin]
set core_ux [$base_core xMax]
set core_uy [expr {[$base_core yMax] - $strip}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 [to_um $die_ux] [to_um $die_uy]] \
  -core_area [list [to_um $core_lx] [to_um $core_ly] [to_um $core_ux] [to_um $core_uy]]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# The cell area of the netlist that entered this floorplan, for the checks
set thin_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set thin_cells [expr {$thin_cells + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
odb::dbDoubleProperty_create $block floorplan_cell_area $thin_cells

set free_base [expr {$core_w * $base_h - $macro_area}]
set free_thin [expr {$core_w * $core_h - $macro_area}]
puts [format "base: core %.2f x %.2f um, %.0f um2 of standard cells, %.0f um2 of macros, utilization %.2f%%" \
  $core_w $base_h $cell_area $macro_area [expr {100.0 * $cell_area / $free_base}]]
puts [format "strip: %.2f um, %d rows" [to_um $strip] [expr {$strip / $row_h}]]
puts [format "outline: die %.2f x %.2f um" [to_um $die_ux] [to_um $die_uy]]
puts [format "core: %.2f x %.2f um at (%.2f, %.2f)" $core_w $core_h [to_um $core_lx] [to_um $core_ly]]
puts [format "utilization: %.2f%% (target %s%%), %.2f%% with the %.0f um2 of this netlist" \
  [expr {100.0 * $cell_area / $free_thin}] $::env(UTILIZATION_THIN) [expr {100.0 * $thin_cells / $free_thin}] $thin_cells]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

proc find_macro {block short} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$short*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $short: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# The strip comes out of the centre channel: whatever lies north of its
# middle keeps its distance from the north edge, the rest its distance from
# the south edge.
set north_bottom [tcl::mathfunc::min {*}[lmap short $::env(NORTH_ROW) {[[find_macro $base $short] getBBox] yMin}]]
set south_top    [tcl::mathfunc::max {*}[lmap short $::env(SOUTH_ROW) {[[find_macro $base $short] getBBox] yMax}]]
set split        [expr {($north_bottom + $south_top) / 2}]
if {$north_bottom - $south_top <= $strip} {
  error [format "the centre channel of %.2f um cannot lose %.2f um" [to_um [expr {$north_bottom - $south_top}]] [to_um $strip]]
}

proc thin_y {y} {
  return [expr {$y > $::split ? $y - $::strip : $y}]
}

foreach short [concat $::env(NORTH_ROW) $::env(SOUTH_ROW)] {
  set from [find_macro $base $short]
  set inst [$block findInst [$from getName]]
  if {$inst eq "NULL"} {
    error "macro [$from getName] is not in the scan netlist"
  }
  lassign [$from getLocation] x y
  $inst setOrient [$from getOrient]
  $inst setLocation $x [thin_y $y]
  $inst setPlacementStatus [$from getPlacementStatus]
  set box [$inst getBBox]
  puts [format "macro %-32s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
puts [format "centre channel: %.2f um between the rows" [to_um [expr {$north_bottom - $strip - $south_top}]]]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# The routing margin south of the south row has no rows.
set south_bottom [tcl::mathfunc::min {*}[lmap short $::env(SOUTH_ROW) {[[find_macro $block $short] getBBox] yMin}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $south_bottom} {
    odb::dbRow_destroy $row
  }
}


# -----------------------------------------------------------------------------
# Blockages
# -----------------------------------------------------------------------------

# Macro keep-outs, channel mouths and density caps, as the base floorplan
# made them
set copied 0
foreach blockage [$base getBlockages] {
  set box  [$blockage getBBox]
  set low  [thin_y [$box yMin]]
  set high [thin_y [$box yMax]]
  if {$high <= $low} {
    error "a blockage at [to_um [$box yMin]] to [to_um [$box yMax]] um has no height left"
  }
  set options {}
  if {[$blockage isSoft]} {
    lappend options -soft
  }
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend options -max_density [$blockage getMaxDensity]
  }
  create_blockage -region [list [to_um [$box xMin]] [to_um $low] [to_um [$box xMax]] [to_um $high]] {*}$options
  incr copied
}
puts "blockages: $copied"

# Rows are cut at the macro keep-outs that the base drew, which are the hard
# blockages, and pieces shorter than the tap distance dropped.
proc cut_row_at {row x1 x2} {
  set box    [$row getBBox]
  set site   [$row getSite]
  set step   [$site getWidth]
  set left   [$box xMin]
  set right  [$box xMax]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  foreach {from to} [list $left $x1 $x2 $right] {
    set from  [expr {$left + int(ceil(double($from - $left) / $step)) * $step}]
    set sites [expr {int(floor(double(min($to, $right) - $from) / $step))}]
    if {$sites * $step < round($::env(TAP_DISTANCE) * $::dbu)} continue
    odb::dbRow_create $::block "${name}_$from" $site $from $y $orient HORIZONTAL $sites $step
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
    if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} continue
    cut_row_at $row [$keepout xMin] [$keepout xMax]
  }
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# North, west and east pins keep their place from the north-west corner, and
# south pins stay on the south edge where they were along it.
proc edge_of {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set shapes {north 0 south 0 west 0 east 0}
foreach from [$base getBTerms] {
  if {[$from getSigType] in {POWER GROUND}} continue
  set bterm [$block findBTerm [$from getName]]
  if {$bterm eq "NULL"} {
    error "port [$from getName] is not in the scan netlist"
  }
  foreach base_pin [$from getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      set edge [edge_of $box $base_die]
      if {$edge eq "inside"} {
        error "port [$from getName] lies inside the base die"
      }
      set move [expr {$edge eq "south" ? 0 : $strip}]
      odb::dbBox_create $pin [$box getTechLayer] \
        [$box xMin] [expr {[$box yMin] - $move}] [$box xMax] [expr {[$box yMax] - $move}]
      dict incr shapes $edge
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
  }
}
puts "pins: [join [lmap {edge count} $shapes {list $edge $count}] {, }]"

# Every port must have a pin, and none near the south corners.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
  set box [$bterm getBBox]
  if {([$box xMin] == 0 || [$box xMax] == $die_ux) && [to_um [$box yMin]] < $::env(CORNER_KEEPOUT)} {
    error "port [$bterm getName] lies within $::env(CORNER_KEEPOUT) um of a south corner"
  }
}

# Global placement moves the chain ends by the same rule.
odb::dbIntProperty_create $block thin_strip $strip
odb::dbIntProperty_create $block thin_split $split

odb::dbDatabase_destroy $base_db
write_db $::env(STAGE_DIR)/floorplan.odb
