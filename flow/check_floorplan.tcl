# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed block and flow settings against the floorplan plan
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Utilization by revision, the edge of each port group, and the limits that
# the plan sets for regions, keep-outs, chains and layers. A chain end counts
# as near the west edge within 250 um, since the ring node takes the strip
# beside that edge and the clk flops start east of it.
set target_utilization {gurla_rfi 43 gurla_rfi_thin 47}
set target_sides {
  dc_*       north
  ch_*       south
  ev_*       east
  ring_*     west
  scan_*     west
  test_mode  west
  clk        west
  rst_n      west
}
set utilization_tolerance 0.5
set region_limit          60.0
set macro_spacing         60.0
set flush_limit           14.0
set corner_keepout        80.0
set macro_top_step        6.9
set macro_top_offset      0.8
set macro_top_tolerance   0.05
set west_end_limit        250.0
set chain_count           8
set ring_chain_count      1
set signal_layers         {met2 met3 met4}
set top_signal_layer      met4

# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------

set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc side_of {name} {
  foreach {pattern side} $::target_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set revision [file tail $::env(STAGE_DIR)]
check {[dict exists $target_utilization $revision]} "revision $revision has a utilization target"
set utilization_goal [dict get $target_utilization $revision]
check {$::env(UTILIZATION) == $utilization_goal} \
  "settings: utilization $::env(UTILIZATION)%, target $utilization_goal%"

foreach {variable side} {PINS_NORTH north PINS_SOUTH south PINS_EAST east PINS_WEST west} {
  foreach pattern $::env($variable) {
    set wanted [side_of [string map {* x} $pattern]]
    check {$wanted eq $side} "pin side: settings put $pattern on the $side edge, the plan on the $wanted edge"
  }
}

# Both flips of the kit's view that turn its port-0 edge to the north face
# the write ports to the input strip and the fit macros' port 0 to the centre
# channel.
foreach row {NORTH_ORIENT SOUTH_ORIENT} {
  check {$::env($row) in {MX R180}} "settings: $row $::env($row) turns port 0 north"
}
check {$::env(MAX_ROUTE_LAYER) eq $top_signal_layer} "settings: signals up to $::env(MAX_ROUTE_LAYER)"
check {$::env(CORNER_KEEPOUT) >= $corner_keepout} "settings: corner keep-out $::env(CORNER_KEEPOUT) um"
check {$::env(SCAN_CHAINS) == $chain_count && $::env(SCAN_CHAINS_RING) == $ring_chain_count} \
  "settings: $::env(SCAN_CHAINS) chains, $::env(SCAN_CHAINS_RING) on ring_clk"
foreach layer [list $::env(PIN_LAYER_HOR) $::env(PIN_LAYER_VER)] {
  check {$layer in $signal_layers} "settings: pins on $layer"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Utilization as the plan defines it: the cell area of the netlist that
# entered the floorplan, kept there, over the core less the macros.
set macros     {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set entered [odb::dbDoubleProperty_find $block floorplan_cell_area]
check {$entered ne "NULL"} "the floorplan recorded its cell area"
if {$entered ne "NULL"} {
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set used [expr {100.0 * [$entered getValue] / $free}]
  check {abs($used - $utilization_goal) <= $utilization_tolerance} \
    [format "utilization %.2f%%, target %s%%" $used $utilization_goal]
}

# Regions
source [file join [file dirname [info script]] regions.tcl]
set regions [floorplan_regions $block $::env(NORTH_ROW) $::env(SOUTH_ROW)]
set table   [region_density $block $regions]
puts [format_regions $table]
dict for {name row} $table {
  set rows [dict get $row row_area]
  set density [expr {$rows > 0 ? 100.0 * [dict get $row cell_area] / $rows : 0.0}]
  check {$density <= $region_limit} [format "region %s at %.1f%% (at most %.0f%%)" $name $density $region_limit]
}

# Macros: rows, orientation, spacing, edges and top edges
set north_names $::env(NORTH_ROW)
set south_names $::env(SOUTH_ROW)
set rows {}
foreach names [list $north_names $south_names] {
  set row {}
  foreach short $names {
    set found [lmap inst $macros {expr {[string match "*$short*" [$inst getName]] ? $inst : [continue]}}]
    check {[llength $found] == 1} "macro $short found once"
    lappend row {*}$found
  }
  lappend rows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
}
lassign $rows north south
check {[llength $north] + [llength $south] == [llength $macros]} "every macro belongs to a row"
check {[tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]] >
       [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]} "delay banks north of the fit macros"

foreach row [list $north $south] {
  foreach inst $row {
    set box  [$inst getBBox]
    set name [$inst getName]
    check {[$inst getOrient] in {MX R180}} "macro $name is [$inst getOrient], port 0 toward its channel"
    set top [um [$box yMax]]
    set off [expr {fmod($top - $macro_top_offset, $macro_top_step)}]
    check {min($off, $macro_top_step - $off) <= $macro_top_tolerance} \
      [format "macro %s top edge %.2f um, %.1f above a multiple of %.1f" $name $top $macro_top_offset $macro_top_step]
    foreach gap [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]]] {
      check {$gap < 0.01 || $gap >= $flush_limit} [format "macro %s %.2f um from a core edge" $name $gap]
    }
  }
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    check {$gap >= $macro_spacing} [format "%.2f um between %s and %s" $gap [$left getName] [$right getName]]
  }
}

# Keep-outs: no cell inside a macro's halo once placement is legal, and soft
# blockages over the narrow gaps. The global placer leaves a few cells on the
# macros, which legalization moves out.
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo &&
        $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
if {[odb::dbBoolProperty_find $block legalized] ne "NULL"} {
  check {$intruders == 0} "$intruders cells inside the $::env(MACRO_HALO) um macro keep-out"
} else {
  puts "note $intruders cells reach into a macro keep-out before legalization"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set narrow 0
foreach row [list $north $south] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]] <= $::env(NARROW_GAP)} {
      incr narrow
    }
  }
}
check {$soft == $narrow} "$soft soft blockages over $narrow narrow macro gaps"

# Pins
set south_y [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set on_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    check {$layer eq "met5" && $on_edge} "supply pin $name on $layer at the west and east edges"
    continue
  }
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                  [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set wanted [side_of [regsub {\[\d+\]$} $name ""]]
  if {$side ne $wanted} {
    check 0 "pin side: $name on the $side edge, the plan puts it on the $wanted edge"
  }
  if {$layer ni $signal_layers} {
    check 0 "pin $name on $layer"
  }
  if {$side in {west east} && [um [expr {[$box yMin] - $south_y}]] < $corner_keepout} {
    check 0 "pin $name within $corner_keepout um of a south corner"
  }
}
check 1 "[llength [$block getBTerms]] pins on their edges and layers"

# Scan chains: traced from each scan input through SCD and Q to its output
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The next scan flop on a net, through buffers that repair may have added
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {[string match *buf* [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains 0
set ring_chains 0
set stitched 0
set west [$core xMin]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set flop   [next_flop [$bterm getNet]]
  set first  $flop
  set last   ""
  set length 0
  set clocks {}
  while {$flop ne "" && $length <= $scan_flops} {
    incr length
    set last $flop
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  if {$first eq ""} {
    check 0 "chain $index: scan_in\[$index\] reaches no scan flop"
    continue
  }
  incr chains
  incr stitched $length
  set clock [dict keys $clocks]
  if {$clock eq "ring_clk"} {
    incr ring_chains
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set ends_out 0
  set out_net [[$last findITerm Q] getNet]
  set reached [list $out_net]
  while {[llength $reached]} {
    set reached [lassign $reached net]
    foreach out [$net getBTerms] {
      if {$out eq $output} {
        set ends_out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
        lappend reached [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  check {[llength $clock] == 1} "chain $index: $length flops on $clock"
  check {$ends_out} "chain $index ends at scan_out\[$index\]"
  check {![string match "*stage1_reg*" [$last getName]]} "chain $index does not end on a synchronizer's first stage"
  foreach end [list $first $last] {
    set distance [um [expr {[[$end getBBox] xMin] - $west}]]
    check {$distance <= $west_end_limit} [format "chain %d: %s %.1f um from the west edge" $index [$end getName] $distance]
  }
}
check {$chains == $chain_count} "$chains scan chains"
check {$ring_chains == $ring_chain_count} "$ring_chains chains on ring_clk"
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops on chains"

# Layers: met5 carries the supply straps and nothing else. Routed signal wires
# are held to the top layer by sign-off's routing check.
set met5 0
set foreign {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$net getName] in {VPWR VGND}} {
        incr met5
      } else {
        lappend foreign [$net getName]
      }
    }
  }
}
check {$met5 > 0} "$met5 met5 straps carry VPWR and VGND"
check {![llength $foreign]} "no other net on met5 [lsort -unique $foreign]"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures > 0}]
