# -----------------------------------------------------------------------------
# global_place.tcl
# Thin global placement on the base's scan chains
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

# The chains come stitched in the base's netlist. They are traced from each
# scan input and printed as the base stitching prints them, for the scan
# simulation.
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

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} continue
  set flop  [next_flop [[$block findBTerm $bterm] getNet]]
  set chain {}
  while {$flop ne "" && [llength $chain] <= $scan_flops} {
    lappend chain $flop
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  if {![llength $chain]} {
    error "scan_in\[$index\] reaches no scan flop"
  }
  if {[[[lindex $chain end] findITerm Q] getNet] ne [[$block findBTerm "scan_out\[$index\]"] getNet]} {
    error "chain $index does not end at scan_out\[$index\]"
  }
  dict set chains $index $chain
}
set stitched [tcl::mathop::+ {*}[lmap chain [dict values $chains] {llength $chain}]]
if {[dict size $chains] != $::env(SCAN_CHAINS) || $stitched != $scan_flops} {
  error "[dict size $chains] chains hold $stitched of $scan_flops scan flops"
}

# The base chose each chain's ends among the flops by the west edge, but
# the placer here pulls them back to their logic, up to 500 um east. Each end
# takes its place in the base, moved as the floorplan moved the rows, so the
# chains keep starting and ending by the scan ports.
set strip  [[odb::dbIntProperty_find $block thin_strip] getValue]
set split  [[odb::dbIntProperty_find $block thin_split] getValue]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DIR)/global_place.odb
set base [[$base_db getChip] getBlock]
dict for {index chain} $chains {
  foreach inst [list [lindex $chain 0] [lindex $chain end]] {
    set from [$base findInst [$inst getName]]
    if {$from eq "NULL"} {
      error "chain $index: [$inst getName] is not in the base"
    }
    lassign [$from getLocation] x y
    $inst setLocation $x [expr {$y > $split ? $y - $strip : $y}]
  }
}
odb::dbDatabase_destroy $base_db

dict for {index chain} $chains {
  lassign [centre [lindex $chain 0]] first_x first_y
  lassign [centre [lindex $chain end]] last_x last_y
  puts [format "chain %d: %-8s %5d flops, first at (%.1f %.1f), last at (%.1f %.1f) %s" $index \
    [clock_root [[lindex $chain 0] findITerm CLK]] [llength $chain] \
    $first_x $first_y $last_x $last_y [[lindex $chain end] getName]]
}

write_db $::env(STAGE_DIR)/global_place.odb
