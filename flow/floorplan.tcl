# -----------------------------------------------------------------------------
# floorplan.tcl
# Scan flops, outline, macro rows, taps and pins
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
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# Each flip-flop becomes the scan flop of the same function and drive
# (dfrtp_1 to sdfrtp_1) under its own name. scan_replace was not used because
# it picks sdfrbp, with an unused second output, for dfrtp.
set scan_en  [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__df(\w+)$} [$master getName] -> suffix]} continue
  set twin [$db findMaster sky130_fd_sc_hd__sdf$suffix]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan flop of the same function"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  incr replaced
}
puts "scan flops: $replaced"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} {
    set site [$lib findSite unithd]
  }
}
set site_w     [to_um [$site getWidth]]
set row_h      [to_um [$site getHeight]]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Each macro of a row is found by its instance name among the block masters.
proc find_macro {short} {
  set found [lsearch -all -inline -glob [lmap inst $::macros {$inst getName}] "*$short*"]
  if {[llength $found] != 1} {
    error "macro $short: [llength $found] instances match"
  }
  return [$::block findInst [lindex $found 0]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set north_macros [lmap short $::env(NORTH_ROW) {find_macro $short}]
set south_macros [lmap short $::env(SOUTH_ROW) {find_macro $short}]
if {[llength $macros] != [llength $north_macros] + [llength $south_macros]} {
  error "[llength $macros] macros in the netlist, rows name [expr {[llength $north_macros] + [llength $south_macros]}]"
}

# The north row and its gaps set the core width.
set north_gaps [lmap gap $::env(NORTH_GAPS) {snap_up $gap $site_w}]
set core_w     [tcl::mathop::+ {*}$north_gaps]
foreach inst $north_macros {
  set core_w [expr {$core_w + [to_um [[$inst getMaster] getWidth]]}]
}

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set core_area   [expr {$cell_area / $utilization + $macro_area}]
set core_h      [expr {round($core_area / $core_w / $row_h) * $row_h}]

set margin_x [expr {$::env(CORE_MARGIN_X) * $site_w}]
set margin_y [expr {$::env(CORE_MARGIN_Y) * $row_h}]
set core_lx  $margin_x
set core_ly  $margin_y
set core_ux  [expr {$margin_x + $core_w}]
set core_uy  [expr {$margin_y + $core_h}]
set die_ux   [expr {$core_ux + $margin_x}]
set die_uy   [expr {$core_uy + $margin_y}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# The checks read the cell area that set the outline from the database.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set used [expr {100.0 * $cell_area / ($core_w * $core_h - $macro_area)}]
puts [format "cells: %.0f um2 of standard cells, %.0f um2 of macros" $cell_area $macro_area]
puts [format "outline: die %.2f x %.2f um" $die_ux $die_uy]
puts [format "core: %.2f x %.2f um at (%.2f, %.2f)" $core_w $core_h $core_lx $core_ly]
puts [format "utilization: %.2f%% (target %s%%)" $used $::env(UTILIZATION)]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# Macro top edges lie 0.8 um above a multiple of 6.9 um, where the macros'
# pins meet the routing tracks cleanly.
proc top_edge {limit direction} {
  set step   $::env(MACRO_TOP_MOD)
  set offset $::env(MACRO_TOP_OFF)
  set count  [expr {($limit - $offset) / $step}]
  set count  [expr {$direction eq "down" ? floor($count + 1e-9) : ceil($count - 1e-9)}]
  return [expr {$count * $step + $offset}]
}

proc place_row {row gaps top orient} {
  set x [expr {$::core_lx + [lindex $gaps 0]}]
  foreach inst $row gap [lrange $gaps 1 [llength $row]] {
    if {$gap eq ""} {
      set gap 0.0
    }
    set master [$inst getMaster]
    set height [to_um [$master getHeight]]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [to_um [$master getWidth]] + $gap}]
  }
  return $x
}

set north_top [top_edge [expr {$core_uy - $::env(INPUT_STRIP)}] down]
place_row $north_macros $north_gaps $north_top $::env(NORTH_ORIENT)

# The south row shares one top edge, so the centre channel has a straight
# southern side. The last gap is the east end and takes what is left.
set south_height 0.0
foreach inst $south_macros {
  set south_height [expr {max($south_height, [to_um [[$inst getMaster] getHeight]])}]
}
set south_top  [top_edge [expr {$core_ly + $::env(SOUTH_MARGIN) + $south_height}] up]
set south_gaps [lmap gap $::env(SOUTH_GAPS) {snap_up $gap $site_w}]
set south_end  [place_row $south_macros $south_gaps $south_top $::env(SOUTH_ORIENT)]
if {$south_end > $core_ux + 1e-6} {
  error [format "south row ends at %.2f um, east of the core edge at %.2f um" $south_end $core_ux]
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-32s %s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set north_bottom [expr {$north_top - [to_um [[[lindex $north_macros 0] getMaster] getHeight]]}]
puts [format "centre channel: %.2f um between the rows" [expr {$north_bottom - $south_top}]]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# The strip south of the south row is kept for routing, so it has no rows.
set south_bottom $south_top
foreach inst $south_macros {
  set south_bottom [expr {min($south_bottom, [to_um [[$inst getBBox] yMin]])}]
}
foreach row [$block getRows] {
  if {[to_um [[$row getBBox] yMax]] <= $south_bottom + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# Each macro keeps MACRO_HALO um free on every side, and more at an edge
# with many signal pins: one met3 track for every PIN_KEEPOUT_PINS pins, so
# that their vias down to met3 and met2 land beside the macro rather than
# among the cells' met1 pins.
proc edge_of {box iterm} {
  lassign [$iterm getAvgXY] found x y
  set distances [list \
    west  [expr {abs($x - [$box xMin])}] east  [expr {abs([$box xMax] - $x)}] \
    south [expr {abs($y - [$box yMin])}] north [expr {abs([$box yMax] - $y)}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

set keepouts {}
foreach inst $macros {
  set box   [$inst getBBox]
  set count [dict create west 0 south 0 east 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    dict incr count [edge_of $box $iterm]
  }
  set depth {}
  foreach edge {west south east north} {
    set tracks [expr {ceil(double([dict get $count $edge]) / $::env(PIN_KEEPOUT_PINS))}]
    dict set depth $edge [expr {max($::env(MACRO_HALO), $tracks * 0.68)}]
  }
  set keepout [list \
    [expr {max($core_lx, [to_um [$box xMin]] - [dict get $depth west])}] \
    [expr {max($core_ly, [to_um [$box yMin]] - [dict get $depth south])}] \
    [expr {min($core_ux, [to_um [$box xMax]] + [dict get $depth east])}] \
    [expr {min($core_uy, [to_um [$box yMax]] + [dict get $depth north])}]]
  lappend keepouts $keepout
  puts [format "keep-out %-32s pins W %d S %d E %d N %d, depth W %.2f S %.2f E %.2f N %.2f um" \
    [$inst getName] {*}[dict values $count] {*}[dict values $depth]]
}

# Rows are cut at every keep-out, and pieces shorter than the tap distance
# dropped, since they would get no tap.
proc cut_row_at {row x1 x2} {
  set box   [$row getBBox]
  set site  [$row getSite]
  set step  [$site getWidth]
  set left  [$box xMin]
  set right [$box xMax]
  set name  [$row getName]
  set orient [$row getOrient]
  set y     [$box yMin]
  odb::dbRow_destroy $row
  set pieces {}
  foreach {from to} [list $left [to_dbu $x1] [to_dbu $x2] $right] {
    set from [expr {$left + int(ceil(double($from - $left) / $step)) * $step}]
    set sites [expr {int(floor(double(min($to, $right) - $from) / $step))}]
    if {$sites * $step < [to_dbu $::env(TAP_DISTANCE)]} continue
    lappend pieces [odb::dbRow_create $::block "${name}_[llength $pieces]" $site $from $y $orient HORIZONTAL $sites $step]
  }
  return $pieces
}

foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMax]] <= $y1 + 1e-6 || [to_um [$box yMin]] >= $y2 - 1e-6} continue
    if {[to_um [$box xMax]] <= $x1 + 1e-6 || [to_um [$box xMin]] >= $x2 - 1e-6} continue
    cut_row_at $row $x1 $x2
  }
}

# The global placer sees no rows, so the keep-out is a blockage for it too.
foreach keepout $keepouts {
  create_blockage -region $keepout
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# The narrow gaps inside a row are kept for the routes that cross the row.
# Soft blockages there keep logic out and still take repair buffers.
proc block_gaps {row} {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    set width     [to_um [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {$width > $::env(NARROW_GAP)} continue
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top    [expr {min([$left_box yMax], [$right_box yMax])}]
    create_blockage -soft -region [list [to_um [$left_box xMax]] [to_um $bottom] \
      [to_um [$right_box xMin]] [to_um $top]]
    puts [format "blockage: %.2f um gap after %s" $width [$left getName]]
  }
}

block_gaps $north_macros
block_gaps $south_macros

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins are spaced from the north-west corner, so that the thin revision,
# which loses height at the south edge, keeps them where they were.
proc ports {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -dictionary $names]
}

proc bits_between {names low high} {
  set picked {}
  foreach name $names {
    if {[regexp {^dc_data\[(\d+)\]$} $name -> index] && $index >= $low && $index <= $high} {
      lappend picked $name
    }
  }
  return $picked
}

proc place_on_edge {names edge start pitch} {
  set hor_layer $::env(PIN_LAYER_HOR)
  set ver_layer $::env(PIN_LAYER_VER)
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer $ver_layer -location [list $position [expr {$::die_uy - 0.5}]] -pin_size {0.28 1.0} -placed_status }
      south { place_pin -pin_name $name -layer $ver_layer -location [list $position 0.5] -pin_size {0.28 1.0} -placed_status }
      west  { place_pin -pin_name $name -layer $hor_layer -location [list 0.5 $position] -pin_size {1.0 0.3} -placed_status }
      east  { place_pin -pin_name $name -layer $hor_layer -location [list [expr {$::die_ux - 0.5}] $position] -pin_size {1.0 0.3} -placed_status }
    }
    set position [expr {$edge in {north south} ? $position + $pitch : $position - $pitch}]
  }
}

# Spread a list evenly along the north or south edge, on the met2 tracks.
proc spread {names edge from to} {
  set pitch [expr {floor(($to - $from) / [llength $names] / 0.46) * 0.46}]
  set first [expr {floor(($from + $pitch / 2) / 0.46) * 0.46 + 0.23}]
  place_on_edge $names $edge $first $pitch
}

# North: each polarization over its own two banks, valid and sync over the
# gap between the polarizations.
set north_boxes [lmap inst $north_macros {$inst getBBox}]
set h_from [to_um [[lindex $north_boxes 0] xMin]]
set h_to   [to_um [[lindex $north_boxes 1] xMax]]
set v_from [to_um [[lindex $north_boxes 2] xMin]]
set v_to   [to_um [[lindex $north_boxes 3] xMax]]
set north_ports [ports $::env(PINS_NORTH)]
set controls    [lsearch -all -inline -not -glob $north_ports {dc_data*}]
spread [bits_between $north_ports 0 19] north $h_from $h_to
spread [bits_between $north_ports 20 39] north $v_from $v_to
spread $controls north $h_to $v_from

# South: under the fit logic, between the last two macros of the south row.
set south_boxes [lmap inst $south_macros {$inst getBBox}]
spread [ports $::env(PINS_SOUTH)] south [to_um [[lindex $south_boxes end-1] xMax]] \
  [to_um [[lindex $south_boxes end] xMin]]

# East: the event link, from the centre channel down.
set east_top [expr {$north_bottom - 10.0}]
place_on_edge [ports $::env(PINS_EAST)] east [expr {floor($east_top / 0.68) * 0.68 + 0.34}] 6.8

# West: the static controls in the input strip, clk where the centre channel
# starts, then the scan ports and, lowest, the ring ports beside the ring
# logic. All hang from the north-west corner at a fixed pitch.
set west_pitch  10.88
set west_ports  [lsearch -all -inline -not -exact [ports $::env(PINS_WEST)] clk]
set ring_ports  [lsearch -all -inline -glob $west_ports ring_*]
set scan_ports  {}
foreach chain [lsort -integer -decreasing [lmap port [ports scan_in*] {regexp -inline {\d+} $port}]] {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set other_ports [lsearch -all -inline -not -regexp $west_ports {^(ring_|scan_in|scan_out)}]
set west_top    [expr {floor(($core_uy - 10.0) / 0.68) * 0.68 + 0.34}]
set clock_y     [expr {floor(($north_bottom - 10.0) / 0.68) * 0.68 + 0.34}]
place_on_edge $other_ports west $west_top $west_pitch
place_on_edge clk west $clock_y 0
place_on_edge [concat $scan_ports $ring_ports] west [expr {$clock_y - $west_pitch}] $west_pitch

# Every port must have been placed, and none near the south corners.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
  if {([$box xMin] == 0 || [$box xMax] == [to_dbu $die_ux]) && [to_um [$box yMin]] < $::env(CORNER_KEEPOUT)} {
    error "port [$bterm getName] lies within $::env(CORNER_KEEPOUT) um of a south corner"
  }
}

write_db $::env(STAGE_DIR)/floorplan.odb
