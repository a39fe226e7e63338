# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# -----------------------------------------------------------------------------

source flow/regions.tcl
source flow/rc.tcl

set report $::env(REPORT_DIR)
set mode   $::env(MODE)
set eco_in $::env(ECO_IN)

proc write_report {name lines} {
  set handle [open $name a]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# A net's pins and ports as a sorted list of {pin INST MTERM} and {port NAME}
proc members_of {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend members [list port [$bterm getName]]
  }
  return [lsort $members]
}

# -----------------------------------------------------------------------------
# Extraction, one corner per session
# -----------------------------------------------------------------------------

if {$mode eq "extract"} {
  set_thread_count $::env(THREADS)
  read_db $eco_in
  set corner $::env(CORNER)
  set rules [expr {$corner eq "ss" ? $::env(RCX_SLOW) : $::env(RCX_FAST)}]
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_SPEF)_$corner.spef
  # The header's date would make a repeated extraction of the same route a
  # different file, and the next stage's stamp hashes it (found in run
  # R14b), so the date is left out.
  exec sed -i {1,10s/^\*DATE .*/*DATE "not recorded"/} $::env(ECO_SPEF)_$corner.spef
  exit
}

set eco_mode $::env(ECO_MODE)

# -----------------------------------------------------------------------------
# Timing and repair plan
# -----------------------------------------------------------------------------

# The plan is made on a copy without detailed wires and written as a list of
# changes, which the apply session replays on the routed database. With the
# wires in place, repair_timing crashed in GlobalRouter::addDirtyNet at its
# first resize.
if {$mode in {plan timing}} {
  set_thread_count $::env(THREADS)
  read_db $eco_in
  set block [ord::get_db_block]

  if {$mode eq "plan"} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
    }
  }

  # The port budgets measure the registers' clock arrival while the SDC is
  # read, so the parasitics are read first. Nets that the repair changes
  # fall back to placement estimates.
  define_corners ss ff
  read_liberty -corner ss $::env(LIB_SLOW)
  read_liberty -corner ff $::env(LIB_FAST)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
  set_dont_use $::env(DONT_USE)
  apply_rc {ss ss ff ff}
  estimate_parasitics -placement
  read_spef -corner ss $::env(ECO_SPEF)_ss.spef
  read_spef -corner ff $::env(ECO_SPEF)_ff.spef
  set ::clock_tree_built 1
  read_sdc constraints/$eco_mode.sdc
  set_propagated_clock [all_clocks]

  proc report_scenes {mode title} {
    set lines {}
    foreach scene {ss ff} {
      set setup [sta::worst_slack -scene $scene -max]
      set hold  [sta::worst_slack -scene $scene -min]
      lappend lines [format "%-6s %-9s %-3s setup WNS %8.3f ns, TNS %10.3f ns, hold WNS %8.3f ns, TNS %8.3f ns" \
        $mode $title $scene [expr {min(0, $setup)}] [sta::total_negative_slack -scene $scene -max] \
        [expr {min(0, $hold)}] [sta::total_negative_slack -scene $scene -min]]
    }
    return $lines
  }

  if {$mode eq "timing"} {
    file delete $report/eco_result_$eco_mode.txt
    write_report $report/eco_result_$eco_mode.txt [report_scenes $eco_mode extracted]
    exit
  }

  # Each cell's master and place, and each signal net's pins
  proc netlist_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] [members_of $net]
      }
    }
    return [list $cells $nets]
  }

  set lines [report_scenes $eco_mode before]
  set failing 0
  foreach scene {ss ff} {
    if {[sta::worst_slack -scene $scene -max] < 0 || [sta::worst_slack -scene $scene -min] < 0} {
      set failing 1
    }
  }

  # With ECO_REPAIR at 0 the stage only reports, for a route that is still
  # too dirty for its reroute to be worth a pass of the router.
  set changes {}
  if {$failing && !$::env(ECO_REPAIR)} {
    lappend lines "eco $eco_mode: repair skipped (ECO_REPAIR 0)"
  } elseif {$failing} {
    lassign [netlist_state $block] cells_before nets_before

    # Nets that the route stage's reroute made longer than the repair on the
    # global routes saw keep slews of 7 ns and more (R11)
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.03
    lassign [netlist_state $block] cells_after nets_after
    lappend lines {*}[report_scenes $eco_mode estimated]

    # Changes in the order of replay: new nets, new and changed cells,
    # nets with other pins, removed cells and nets
    set created {}
    set cells {}
    set connects {}
    set removes {}
    dict for {name state} $cells_after {
      if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend cells [list cell $name {*}$state]
      }
    }
    dict for {name state} $cells_before {
      if {![dict exists $cells_after $name]} {
        lappend removes [list remove $name]
      }
    }
    dict for {name members} $nets_after {
      if {![dict exists $nets_before $name]} {
        lappend created [list net $name]
        lappend connects [list connect $name $members]
      } elseif {[dict get $nets_before $name] ne $members} {
        lappend connects [list connect $name $members]
      }
    }
    dict for {name members} $nets_before {
      if {![dict exists $nets_after $name]} {
        lappend removes [list drop $name]
      }
    }
    set changes [concat $created $cells $connects $removes]
    lappend lines "eco $eco_mode: plan of [llength $cells] new or changed cells, [llength $connects] changed nets, [llength $removes] removals"
  } else {
    lappend lines "eco $eco_mode: nothing to repair"
  }

  set handle [open $::env(ECO_CHANGES) w]
  foreach change $changes {
    puts $handle $change
  }
  close $handle

  file delete $report/eco_$eco_mode.txt
  write_report $report/eco_$eco_mode.txt $lines
  exit
}

# -----------------------------------------------------------------------------
# Replay on the routed database
# -----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
read_db $eco_in
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

set handle [open $::env(ECO_CHANGES)]
set changes [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

if {[llength $changes] == 0} {
  write_report $report/eco_$eco_mode.txt [list "eco $eco_mode: no changes, database unchanged"]
  write_db $::env(ECO_OUT)
  exit
}

proc find_term {block member} {
  lassign $member kind name pin
  if {$kind eq "port"} {
    return [$block findBTerm $name]
  }
  set inst [$block findInst $name]
  return [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
}

set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

check_antennas -report_file $report/eco_${eco_mode}_antennas_before.txt
set antennas_before [ant::antenna_violation_count]

# Changes by kind
set created   {}
set cells     {}
set planned   [dict create]
set removing  {}
set dropping  {}
foreach change $changes {
  set rest [lassign $change kind name]
  switch $kind {
    net     { lappend created $name }
    cell    { lappend cells [list $name {*}$rest] }
    connect { dict set planned $name [lindex $rest 0] }
    remove  { lappend removing $name }
    drop    { lappend dropping $name }
    default { error "eco: unknown change $kind" }
  }
}

# Nets from which each new net takes its pins: the old nets of its pins or,
# for a net between two new cells, the old nets of those cells' other pins
set origin [dict create]
set new_cells [dict create]
foreach entry $cells {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    dict set new_cells [lindex $entry 0] {}
  }
}
dict for {name members} $planned {
  foreach member $members {
    set term [find_term $block $member]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set origin $member [[$term getNet] getName]
    }
  }
}
set parents [dict create]
dict for {name members} $planned {
  set nets {}
  foreach member $members {
    if {[dict exists $origin $member]} {
      lappend nets [dict get $origin $member]
    } elseif {[dict exists $new_cells [lindex $member 1]]} {
      dict lappend new_cells [lindex $member 1] $name
    }
  }
  dict set parents $name [lsort -unique $nets]
}
foreach name $created {
  if {[llength [dict get $parents $name]]} continue
  set nets {}
  foreach member [dict get $planned $name] {
    if {![dict exists $new_cells [lindex $member 1]]} continue
    foreach other [dict get $new_cells [lindex $member 1]] {
      if {$other ne $name && $other ni $created} {
        lappend nets $other
      } elseif {$other ne $name} {
        lappend nets {*}[dict get $parents $other]
      }
    }
  }
  dict set parents $name [lsort -unique $nets]
}

# Global routes of the nets that the changes touch. The incremental global
# route sends these nets around the full channels of the routed block (in
# u_tracker with guides up to nine times their pin box), so an old net
# keeps its own guides, and a new net takes those of the nets it came from,
# wherever those guides reach every pin of the net.
set guides [dict create]
set saved {}
dict for {name members} $planned {
  lappend saved $name {*}[dict get $parents $name]
}
foreach entry $cells {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend saved [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $saved] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend boxes [list [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides $name $boxes
}

# Cells held in place
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental -allow_congestion

# New nets and cells, new masters
foreach name $created {
  odb::dbNet_create $block $name
}
set added 0
set resized 0
foreach entry $cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: master $master_name of $name not found"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block $master $name]
    incr added
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    if {![$inst swapMaster $master]} {
      error "eco: $name cannot take master $master_name"
    }
    incr resized
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Pins that leave a net are taken off first, so that every pin then joins
# its new net exactly once.
set leaving {}
dict for {name members} $planned {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  foreach iterm [$net getITerms] {
    set member [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$member ni $members} {
      $iterm disconnect
      lappend leaving $member
    }
  }
  foreach bterm [$net getBTerms] {
    if {[list port [$bterm getName]] ni $members} {
      $bterm disconnect
      lappend leaving [list port [$bterm getName]]
    }
  }
}
dict for {name members} $planned {
  set net [$block findNet $name]
  foreach member $members {
    set term [find_term $block $member]
    if {$term eq "NULL"} {
      error "eco: [join $member] of net $name not found"
    }
    if {[$term getNet] ne $net} {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $net
    }
  }
}

# Removed cells and nets
foreach name $removing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name to remove not found"
  }
  odb::dbInst_destroy $inst
}
foreach name $dropping {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins and cannot be removed"
  }
  odb::dbNet_destroy $net
}
global_connect

# Every changed net holds exactly its planned pins, every pin that left a
# net is on another unless its cell is gone, and every changed cell has its
# supplies.
foreach member $leaving {
  set term [find_term $block $member]
  if {$term ne "NULL" && [$term getNet] eq "NULL"} {
    error "eco: [join $member] left unconnected"
  }
}
dict for {name members} $planned {
  if {[members_of [$block findNet $name]] ne $members} {
    error "eco: net $name differs from the plan after the changes"
  }
}
foreach entry $cells {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      error "eco: supply pin [[$iterm getMTerm] getName] of [lindex $entry 0] is not connected"
    }
  }
}
set lines [list "eco $eco_mode: $added cells added, $resized resized, [llength $removing] removed, [dict size $planned] nets changed"]

# Legalization of the new and resized cells
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left [expr {max(1, $::env(DETAIL_PAD))}] -right [expr {max(1, $::env(DETAIL_PAD))}]
puts "fence members added: [join_unit_fences $block]"
detailed_placement
check_placement -verbose
set moved 0
foreach entry $cells {
  lassign $entry name master_name x y
  if {[[$block findInst $name] getLocation] ne [list $x $y]} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
lappend lines "eco $eco_mode: $moved of [llength $cells] new and changed cells moved by the legalizer"

# Nets to route again: those with other pins, and every net of a new or
# changed cell
set touched [dict create]
dict for {name members} $planned {
  dict set touched $name 1
}
foreach entry $cells {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# Each kept wire's entry and shape counts, to find the nets that the router
# changes besides the touched ones
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} {
    odb::dbWire_destroy $wire
  } else {
    dict set signatures [$net getName] [list [$wire length] [$wire count]]
  }
}
lappend lines "eco $eco_mode: [dict size $touched] nets cleared for rerouting, [dict size $signatures] routed nets kept"

global_route -end_incremental -allow_congestion

# Old guides back on the touched nets
proc guides_cover_pins {net boxes} {
  foreach pin [signal_pins $net] {
    set covered 0
    foreach box $boxes {
      lassign $box layer via_layer x1 y1 x2 y2
      if {[$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}
proc signal_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  return $pins
}

# Guides over a net's pin box, widened by one gcell and kept inside the
# die: one on each routing layer, so that every pin is reached on every
# layer, and one on li1 at each pin, as the global router writes them.
# Detailed routing then stays within the pins' own box. R17's ECO gave a
# net with a pin outside its old guides the incremental global router's
# guides as well, and these ran over 1,049 x 649 um for u_tracker's
# _40604_ (pin box 103 x 135 um), whose wire the router took from 223.5 to
# 2,079 um; functional setup at ss went from -0.488 to -3.605 ns.
proc pin_box_guides {block net} {
  set pins [signal_pins $net]
  if {![llength $pins]} {
    return {}
  }
  set gcell [expr {round([[$block getTech] getDbUnitsPerMicron] * $::env(ECO_GUIDE_MARGIN))}]
  set die [$block getDieArea]
  set x1 [$die xMax]; set y1 [$die yMax]; set x2 [$die xMin]; set y2 [$die yMin]
  set boxes {}
  foreach pin $pins {
    set x1 [expr {min($x1, [$pin xMin])}]
    set y1 [expr {min($y1, [$pin yMin])}]
    set x2 [expr {max($x2, [$pin xMax])}]
    set y2 [expr {max($y2, [$pin yMax])}]
    lappend boxes [list li1 met1 \
      [expr {max([$die xMin], [$pin xMin] - $gcell)}] [expr {max([$die yMin], [$pin yMin] - $gcell)}] \
      [expr {min([$die xMax], [$pin xMax] + $gcell)}] [expr {min([$die yMax], [$pin yMax] + $gcell)}] \
      0 0 1]
  }
  set x1 [expr {max([$die xMin], $x1 - $gcell)}]
  set y1 [expr {max([$die yMin], $y1 - $gcell)}]
  set x2 [expr {min([$die xMax], $x2 + $gcell)}]
  set y2 [expr {min([$die yMax], $y2 + $gcell)}]
  set tech [$block getTech]
  set bottom [[$tech findLayer $::env(MIN_ROUTE_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTE_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} continue
    lappend boxes [list [$layer getName] [$layer getName] $x1 $y1 $x2 $y2 0 0 0]
  }
  return $boxes
}
proc set_guides {block net boxes} {
  set tech [$block getTech]
  $net clearGuides
  foreach box $boxes {
    lassign $box layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
      [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}] \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}
set own 0
set inherited 0
set uncovered 0
set boxed 0
dict for {name dummy} $touched {
  set net [$block findNet $name]
  if {$name in $created} {
    set boxes {}
    foreach parent [dict get $parents $name] {
      if {[dict exists $guides $parent]} {
        lappend boxes {*}[dict get $guides $parent]
      }
    }
    set boxes [lsort -unique $boxes]
  } elseif {[dict exists $guides $name]} {
    set boxes [dict get $guides $name]
  } else {
    set boxes {}
  }
  # Old guides alone serve only a net whose pins all lie in them. A net with
  # a pin outside them (mostly at cells that the legalizer moved) takes the
  # guides over its pin box as well: E11's scan_en_gates net (net54), given
  # back only its old guides near the west port, was routed on met1
  # straight across u_dly_h0, and the incremental global router's own
  # guides, used for such nets up to R17, ran around the congested west.
  if {![llength $boxes]} {
    set_guides $block $net [pin_box_guides $block $net]
    incr boxed
    continue
  }
  if {![guides_cover_pins $net $boxes]} {
    lappend boxes {*}[pin_box_guides $block $net]
    incr uncovered
  }
  set_guides $block $net $boxes
  if {$name in $created} {
    incr inherited
  } else {
    incr own
  }
}
lappend lines "eco $eco_mode: $own nets keep their guides, $inherited new nets take their parents',\
  $uncovered of these with a pin outside them also the guides over their pin box,\
  $boxed only the guides over their pin box"

# A router session started on a routed database can stop at once on
# DRT-1231 at a RESET_B pin whose routed connection it cannot take up again
# (two pins on R11's route, with or without the ECO's changes). Clearing the
# wires of those nets let it start, so the reset leaves are routed again on
# their guides in every round.
set reset_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      odb::dbWire_destroy $wire
      dict unset signatures [$net getName]
      dict set touched [$net getName] 1
      incr reset_nets
      break
    }
  }
}
lappend lines "eco $eco_mode: $reset_nets reset nets cleared for rerouting on their guides"

# The router can stop in the same way at other pins too (run R14: at
# u_fit._959_/A1, a mux2_8 input, in the first round). Its messages are kept,
# and when it stops on DRT-1231 the nets of the pins that it names lose
# their wires, are routed again on their guides, and the router starts once
# more, up to five times.
proc route_touched {tag} {
  upvar lines lines signatures signatures touched touched
  global report eco_mode block
  set attempt 0
  while 1 {
    set route_log $report/eco_${eco_mode}_route_$tag$attempt.log
    set failed [catch {tee -file $route_log "detailed_route \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -output_drc $report/eco_${eco_mode}_drc.rpt \
      -verbose 1"} message]
    if {!$failed} break
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins] || [incr attempt] > 5} {
      error "eco $eco_mode: router stopped: $message"
    }
    foreach pin $pins {
      regexp {^(.*)/([^/]+)$} [string map {\\ ""} $pin] -> inst_name term_name
      set iterm [[$block findInst $inst_name] findITerm $term_name]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset signatures [$net getName]
      dict set touched [$net getName] 1
      lappend lines "eco $eco_mode: router stopped on DRT-1231 at $pin, [$net getName] cleared for rerouting"
    }
  }
}

# A net's routed wire length in um, from its wire's path points (the same
# figure as report_wire_length -detailed_route to within a micron; dbWire's
# own length counts its entries, not its length)
proc wire_um {block net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set total 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {double($total) / [[$block getTech] getDbUnitsPerMicron]}]
}

# Routed signal nets, clock nets apart, whose wire runs more than twice
# their pin box's half perimeter plus ECO_DETOUR_SLACK um, as {name wire_um
# box_um excess_um}, longest excess first. For a net of n pins, n over 4,
# the bound grows by sqrt(n/4), since a Steiner tree over many pins in a
# box runs several times the box's half perimeter.
proc detoured_nets {block} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] eq "NULL"} continue
    set pins [signal_pins $net]
    if {[llength $pins] < 2} continue
    set x1 [[lindex $pins 0] xMin]; set y1 [[lindex $pins 0] yMin]
    set x2 [[lindex $pins 0] xMax]; set y2 [[lindex $pins 0] yMax]
    foreach pin $pins {
      set x1 [expr {min($x1, [$pin xMin])}]
      set y1 [expr {min($y1, [$pin yMin])}]
      set x2 [expr {max($x2, [$pin xMax])}]
      set y2 [expr {max($y2, [$pin yMax])}]
    }
    set box [expr {double($x2 - $x1 + $y2 - $y1) / $units}]
    set spread [expr {max(1.0, sqrt([llength $pins] / 4.0))}]
    set length [wire_um $block $net]
    if {$length > 2 * $spread * $box + $::env(ECO_DETOUR_SLACK)} {
      lappend found [list [$net getName] $length $box [expr {$length - $box}]]
    }
  }
  return [lsort -real -decreasing -index 3 $found]
}
proc describe_detours {found} {
  set text {}
  foreach entry [lrange $found 0 4] {
    lassign $entry name length box
    lappend text [format "%s %.1f um on a %.1f um box" $name $length $box]
  }
  return [join $text ", "]
}

route_touched ""

# Detoured signal nets are counted and reported, touched or not, and keep
# their wires. Routed again on their pin-box guides, all of them (trial
# EG2) or only the touched ones (EG3), they took the router from 719 to
# more than 1,400 violations in the congested west (Run record: guides and
# detours of the timing ECO's router).
proc excess_mm {found} {
  set sum 0.0
  foreach entry $found {
    set sum [expr {$sum + [lindex $entry 3]}]
  }
  return [format %.1f [expr {$sum / 1000.0}]]
}
proc touched_only {found touched} {
  set kept {}
  foreach entry $found {
    if {[dict exists $touched [lindex $entry 0]]} {
      lappend kept $entry
    }
  }
  return $kept
}
set detours [detoured_nets $block]
set touched_detours [touched_only $detours $touched]
lappend lines "eco $eco_mode: [llength $detours] signal nets detoured after the route\
  ([excess_mm $detours] mm beyond their boxes), [llength $touched_detours] of them touched\
  [expr {[llength $touched_detours] ? "([describe_detours $touched_detours])" : ""}]"

# Wires after the router
set unrouted {}
dict for {name dummy} $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] touched nets left without wires, first [lindex $unrouted 0]"
}
set kept 0
dict for {name signature} $signatures {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [list [$wire length] [$wire count]] eq $signature} {
    incr kept
  }
}
lappend lines "eco $eco_mode: $kept untouched nets kept their wires, [expr {[dict size $signatures] - $kept}] changed by the router"
lappend lines "eco $eco_mode route violations [drt::detailed_route_num_drvs]"
check_antennas -report_file $report/eco_${eco_mode}_antennas.txt
lappend lines "eco $eco_mode antenna violations $antennas_before before, [ant::antenna_violation_count] after"

write_report $report/eco_$eco_mode.txt $lines
write_db $::env(ECO_OUT)
