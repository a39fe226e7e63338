# -----------------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_db $::env(STAGE_DIR)/pdn.odb
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Timing-driven placement repeats repair_design inside the placer. At this
# size it ran for over twenty minutes, against one minute without it, so it
# is a setting and off by default. The electrical repair follows in the
# detailed placement step.
set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
# Unit fences
source flow/regions.tcl
puts [create_unit_fences $block $::env(NORTH_ROW) $::env(SOUTH_ROW) \
  $::env(FENCE_STRIP_UNITS) $::env(FENCE_GAP_UNITS) $::env(FENCE_GAP_DEPTH)]

# Density screens: partial blockages, each 'x1,y1,x2,y2,percent' in um from
# the die's origin, that the global placer fills to the given share of their
# area. They thin the logic where the global route of earlier runs
# overflowed, and are removed after global placement like the caps below.
foreach entry $::env(PLACE_SCREENS) {
  set screen [split $entry ,]
  if {[llength $screen] != 5 || [lsearch -not [lmap value $screen {string is double -strict $value}] 1] >= 0} {
    error "PLACE_SCREENS entry '$entry' is not 'x1,y1,x2,y2,percent'"
  }
  lassign $screen x1 y1 x2 y2 percent
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $percent
  puts [format "density screen: %.1f %.1f %.1f %.1f at %g%%" $x1 $y1 $x2 $y2 $percent]
}

# The placer stops once the share of cell area over the target density is
# below -overflow. At the default of 0.1 the canceller and the ring's sample
# side were left at 73% and 65% against a target of 50%.
# Each cell is widened by GLOBAL_PAD sites on each side, so that the target
# density counts the space the legalizer later keeps beside every cell.
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -pad_left $::env(GLOBAL_PAD) -pad_right $::env(GLOBAL_PAD) {*}$options

# The density caps serve the global placer alone. The legalizer takes any
# hard blockage as full and leaves the cells under it unplaced.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# -----------------------------------------------------------------------------
# Ties of the unused SRAM ports
# -----------------------------------------------------------------------------

# The south macros face port 1 to the routing margin, which has no rows. The
# placer puts the tie cells of those pins beside the macro's far side, and
# their wires then cross the macro, whose four routing layers are blocked.
# Each such tie cell moves to the bottom of the nearer side gap, and its wire
# runs along the margin.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins $load
      }
    }
  }
  if {[llength $pins] == 0} continue
  set sram [lsort -unique [lmap pin $pins {expr {[[[$pin getInst] getMaster] isBlock] ? [$pin getInst] : "cell"}}]]
  if {[llength $sram] != 1 || $sram eq "cell"} continue
  set box [$sram getBBox]
  lassign [pin_xy [lindex $pins 0]] x y
  if {$y > ([$box yMin] + [$box yMax]) / 2 || [$box yMin] > ([$core yMin] + [$core yMax]) / 2} continue

  # The nearer side of the macro, and just beyond it the gap's lowest row
  set left  [expr {$x - [$box xMin]}]
  set right [expr {[$box xMax] - $x}]
  set gap_x [expr {$left < $right ? [$box xMin] - 8000 : [$box xMax] + 8000}]
  set gap_x [expr {max([$core xMin], min([$core xMax] - 5000, $gap_x))}]
  $inst setLocation $gap_x [expr {[$box yMin] + 2000}]
  incr moved
}
puts "tie cells moved to side gaps: $moved"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The clock port that reaches a register pin, through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on the first stage of a synchronizer, whose output may
# drive only the second stage, nor on a port register, whose output net
# already belongs to a port.
proc can_end {inst} {
  if {[string match "*stage1_reg*" [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Flops in bands by height. Each band is split again by height into
# SCAN_LANES lanes, which the chain runs through in turn, eastward and back
# westward, so that both ends lie at its west end. A single U over a whole
# band left its links about 47 um long on average, since consecutive flops
# lay anywhere in the band's height.
proc bands_of {flops count} {
  set flops [lsort -integer -index 2 [lmap inst $flops {concat [list $inst] [centre $inst]}]]
  set size  [expr {double([llength $flops]) / $count}]
  set lanes $::env(SCAN_LANES)
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $flops [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
    set lane_size [expr {double([llength $members]) / $lanes}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_members [lrange $members [expr {round($lane * $lane_size)}] [expr {round(($lane + 1) * $lane_size) - 1}]]
      set sorted [lsort -integer -index 1 $lane_members]
      if {$lane % 2} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    }
    lappend bands $order
  }
  return $bands
}

proc end_clear {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && ![can_end [lindex $chain $last]]} {
    incr last -1
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  dict lappend domains [clock_root $clock_pin] $inst
}
foreach root [dict keys $domains] {
  if {$root ni {clk ring_clk}} {
    error "[llength [dict get $domains $root]] scan flops are clocked from '$root'"
  }
}

# The ring chain is scan_in[0] to scan_out[0]. The clk chains take the other
# scan ports in the order of their pins along the west edge.
proc pin_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index != 0} {
    lappend clock_ports [list $index [pin_y [$bterm getName]]]
  }
}
set clock_ports [lsort -integer -index 1 $clock_ports]
if {$::env(SCAN_CHAINS_RING) != 1 || [llength $clock_ports] + 1 != $::env(SCAN_CHAINS)} {
  error "the scan ports give one ring chain and [llength $clock_ports] clk chains"
}
set clock_bands [bands_of [dict get $domains clk] [llength $clock_ports]]

# The north row and the template store reach the west edge, and the ring node
# takes most of the strip beside it. Each clk chain therefore starts and ends
# on flops drawn from the clk flops within SCAN_END_REACH of the west edge
# that lie nearest to the scan pins, counting the distance from the edge and
# the height outside the pins' span.
set port_ys [lmap port $clock_ports {lindex $port 1}]
set scan_low  [tcl::mathfunc::min {*}$port_ys]
set scan_high [tcl::mathfunc::max {*}$port_ys]
set west_edge [[$block getCoreArea] xMin]
set reach     [expr {round($::env(SCAN_END_REACH) * $dbu)}]
set eligible  [lmap inst [dict get $domains clk] {
  lassign [centre $inst] x y
  set cost [expr {($x - $west_edge) + max(0, $scan_low - $y, $y - $scan_high)}]
  expr {[can_end $inst] && $x - $west_edge <= $reach ? [list $inst $cost] : [continue]}
}]
if {[llength $eligible] < $::env(SCAN_END_POOL)} {
  error "[llength $eligible] clk flops can end a chain within $::env(SCAN_END_REACH) um of the west edge"
}
set near_west [lmap entry [lrange [lsort -integer -index 1 $eligible] 0 [expr {$::env(SCAN_END_POOL) - 1}]] {
  lindex $entry 0
}]

# The nearest by distance from the west edge plus distance in height
proc take_nearest {y} {
  set west  [[$::block getCoreArea] xMin]
  set best  ""
  foreach inst $::near_west {
    lassign [centre $inst] x inst_y
    set cost [expr {($x - $west) + abs($inst_y - $y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  set ::near_west [lsearch -all -inline -not -exact $::near_west $best]
  return $best
}

set ends {}
foreach port $clock_ports {
  set index [lindex $port 0]
  lappend ends [take_nearest [pin_y "scan_in\[$index\]"]] [take_nearest [pin_y "scan_out\[$index\]"]]
}

set order  0
set chains [list [end_clear [lindex [bands_of [dict get $domains ring_clk] 1] 0]]]
foreach port $clock_ports band $clock_bands {first last} $ends {
  foreach inst $ends {
    set band [lsearch -all -inline -not -exact $band $inst]
  }
  lappend order [lindex $port 0]
  lappend chains [concat [list $first] $band [list $last]]
}

# The scan output ports are tied low in the RTL. The tie and its buffer give
# way to the last flop of the chain.
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set busy   0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set busy 1
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {$busy} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}

foreach index $order chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source   [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set source [$output getNet]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  sweep $tied
  $scan_out connect $source

  set first [centre [lindex $chain 0]]
  set last  [centre [lindex $chain end]]
  puts [format "chain %d: %-8s %5d flops, first at (%.1f %.1f), last at (%.1f %.1f) %s" $index \
    [clock_root [[lindex $chain 0] findITerm CLK]] [llength $chain] \
    [expr {[lindex $first 0] / double($dbu)}] [expr {[lindex $first 1] / double($dbu)}] \
    [expr {[lindex $last 0] / double($dbu)}] [expr {[lindex $last 1] / double($dbu)}] \
    [[lindex $chain end] getName]]
}

write_db $::env(STAGE_DIR)/global_place.odb
