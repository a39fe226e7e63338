# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legal placement
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source flow/regions.tcl

read_db $::env(STAGE_DIR)/detail_place.odb

define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_sdc constraints/func.sdc

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
source flow/rc.tcl
apply_rc {ss ss ff ff}

proc report_corners {title} {
  set lines {}
  foreach corner {ss ff} {
    set setup [sta::worst_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    lappend lines [format "%-10s %-3s setup WNS %8.3f ns, TNS %10.3f ns, hold WNS %8.3f ns, TNS %10.3f ns" \
      $title $corner [expr {min(0, $setup)}] [sta::total_negative_slack -scene $corner -max] \
      [expr {min(0, $hold)}] [sta::total_negative_slack -scene $corner -min]]
    lappend lines [format "%-10s %-3s worst slack setup %8.3f ns, hold %8.3f ns" $title $corner $setup $hold]
  }
  puts [join $lines "\n"]
  return $lines
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc legalize {} {
  set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
    -left [expr {max(1, $::env(DETAIL_PAD))}] -right [expr {max(1, $::env(DETAIL_PAD))}]
  puts "fence members added: [join_unit_fences [ord::get_db_block]]"
  detailed_placement
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives macro clock pins a tree of their own and balances it
# coarsely against the registers. The SRAM clock pins that sit on a port's
# clock net leave it here and join the nearest leaf of the register tree once
# it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    if {![llength [$net getBTerms]]} continue
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins moved off the port nets: [llength $sram_clock_pins]"

# An SRAM whose clock is gated takes it from a clock gate of its own, which
# the global placer leaves among the gate's enable logic. In run R6a one such
# gate drove 0.15 pF of wire to its SRAM, with two repeaters after it, and
# the SRAM's clock came 0.7 ns after its write-data registers' (hold miss at
# ss). Each gate that clocks nothing but one SRAM moves beside that SRAM's
# clock pin, outside the pin edge's keep-out, and the tree then reaches the
# gate's own clock pin there. With the skew trim the gate is taken at drive 4,
# because at drive 2 the SRAM clock pin saw 0.163 ns of slew at tt against
# 0.15 ns.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set others 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other getInst] ne $inst} {
        incr others
      }
    }
    if {$driver eq "" || $others || ![string match *dlclkp* [[$driver getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set margin [expr {30 * 1000}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set gy [expr {[$box yMin] - $margin}]
    } else {
      set gy [expr {[$box yMax] + $margin}]
    }
    $driver setLocation $x $gy
    $driver setPlacementStatus PLACED
    if {$::env(CLOCK_TRIM)} {
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
    incr gates_moved
    puts [format "sram clock gate %s beside %s/%s at (%.1f, %.1f)" [$driver getName] \
      [$inst getName] [[$iterm getMTerm] getName] [expr {$x / 1000.0}] [expr {$gy / 1000.0}]]
  }
}
puts "sram clock gates moved: $gates_moved"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tree builder gives the 186 clock gates a tree of their own beside the
# register tree, and then chains buffers (delaybuf_*) in front of the
# branches that its own estimate finds early. The estimate comes before the
# trunk and the legalizer, and in trial Q1 the chained gate branches ended up
# to 1 ns later than the register tree, which set the trim's target. With the
# skew trim the chains are taken out again, and the trim balances the
# finished tree. -balance_levels is obsolete in this release (CTS-0132) and
# does nothing.

estimate_parasitics -placement
repair_clock_inverters

clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFERS) \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_buffer $::env(CLOCK_SINK_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

if {$::env(CLOCK_TRIM)} {
  set chained [lmap inst [$block getInsts] {expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]}}]
  foreach inst $chained {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "delay buffers removed: [llength $chained]"
}

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${root}_regs" [$inst getName]]} continue
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm X] getNet]
  $iterm connect $leaf_net
  puts [format "sram clock %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_net getName] [expr {$best_distance / 1000.0}]]
}

# The clock ports sit on the west edge, far from the tree roots, and the SDC
# drives them with a small buffer. A root buffer at each port carries the
# trunk to the tree. It goes in after the tree is built, because the tree
# builder passes over a net that a clock buffer already drives (CTS-0105).
foreach name {clk ring_clk} {
  set rect [[$block findBTerm $name] getBBox]
  set x [expr {[$rect xMax] / 1000.0 + 2}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2000.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $name] \
    -location [list $x $y] -buffer_name ${name}_root_buffer -net_name ${name}_trunk
}

# The trunk from each port to its tree runs over a millimetre, so it gets
# repeaters of its own. repair_clock_nets puts repeaters on every long net of
# the tree as well, and in trial Q0 those put up to two extra stages (0.9 ns
# at ss) on some branches and none on others. With the skew trim, a load of
# the root buffer that lies over 1 mm away gets a repeater every 800 um, and
# no other net does. The repeaters serve the slew: on met4 they would shorten
# the delay only beyond about 3 mm (RSZ-0065).
proc repeat_trunk {net prefix} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$length <= 1000000} continue
    set share [expr {800000.0 / $length}]
    set x [expr {($driver_x + ($load_x - $driver_x) * $share) / 1000.0}]
    set y [expr {($driver_y + ($load_y - $driver_y) * $share) / 1000.0}]
    set name ${prefix}_[incr ::trunk_repeaters]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
      -load_pins [sta_pin $iterm] -location [list $x $y] \
      -buffer_name ${name}_buffer -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    repeat_trunk [$iterm getNet] $prefix
  }
}

if {$::env(CLOCK_TRIM)} {
  set trunk_repeaters 0
  foreach name {clk ring_clk} {
    set root_buffer [[[[$block findBTerm $name] getNet] get1stSignalInput false] getInst]
    repeat_trunk [[$root_buffer getFirstOutput] getNet] ${name}_trunk
  }
  puts "trunk repeaters: $trunk_repeaters"
} else {
  repair_clock_nets -max_wire_length 500
  legalize
}

# -----------------------------------------------------------------------------
# Leaf drivers beside their registers
# -----------------------------------------------------------------------------

# The tree builder leaves some last-level buffers of the gated trees, and the
# repeaters of repair_clock_nets, 100 to 440 um from the registers that they
# drive (47 of 1,459 leaf drivers on the clock-tree database of trial CB1g,
# most of them u_tracker's, at the channel's west end beside the gated
# trees' roots). Their leaf nets then carry the long wire to 5 to 16 clock
# pins, whose slew exceeds the 150 ps bar at tt. A buffer that drives only
# register clock pins, further than CLOCK_LEAF_PULL um from their centre,
# moves to that centre, so that the long wire joins its input net, which has
# one load. No stage is added or taken out (0 leaves it out).
proc pull_leaves {limit} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {__(clkbuf_|buf_)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
        set sinks 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    if {!$sinks} continue
    set centre_x [expr {round($sum_x / $sinks)}]
    set centre_y [expr {round($sum_y / $sinks)}]
    lassign [$driver getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $limit * 1000} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    incr moved
  }
  return $moved
}

if {$::env(CLOCK_LEAF_PULL) > 0} {
  puts "leaf drivers moved beside their registers: [pull_leaves $::env(CLOCK_LEAF_PULL)]"
  legalize
}

# -----------------------------------------------------------------------------
# Buffer sizes in the gated trees
# -----------------------------------------------------------------------------

# The tree builder builds a tree under each clock gate from the root buffer
# and the largest buffer of its list, so a gate that clocks 32 registers gets
# four or five clkbuf_16. On the clock-tree database of run R14b, 455 clkbuf_16
# stood in the west 600 um of the die, where the router leaves its
# violations, most of them in the trees of u_tracker's and u_ring's gates.
# Top down, each buffer under a clock gate takes the smallest size of
# CLOCK_BUFFERS at which every pin that it drives sees at most
# CLOCK_GATED_SLEW ns of slew at ss on placement estimates (0 leaves the
# sizes as built). A buffer's own input slew counts, since its parent was
# sized first. The register tree and the trunks keep their sizes.
proc gated_tree_buffers {net} {
  set order {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach n $queue {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__clkbuf_} [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend order $inst
        lappend next [$output getNet]
      }
    }
    set queue $next
  }
  return $order
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew]} {
      error "gated tree sizing: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc size_gated_trees {limit} {
  set block [ord::get_db_block]
  set masters [lmap name $::env(CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]
  set masters [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
  set resized 0
  set saved 0
  set buffers 0
  foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set output [$gate getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach inst [gated_tree_buffers [$output getNet]] {
      incr buffers
      set built [$inst getMaster]
      foreach master $masters {
        if {[$master getWidth] >= [$built getWidth]} {
          $inst swapMaster $built
          break
        }
        $inst swapMaster $master
        if {[load_slew $inst] <= $limit} {
          incr resized
          set saved [expr {$saved + ([$built getWidth] - [$master getWidth]) * [$master getHeight]}]
          break
        }
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [format "%d of %d buffers, %.0f um2" $resized $buffers [expr {double($saved) / $dbu / $dbu}]]
}

if {$::env(CLOCK_GATED_SLEW) > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "gated tree buffers made smaller: [size_gated_trees $::env(CLOCK_GATED_SLEW)]"
  legalize
}

# -----------------------------------------------------------------------------
# Wide leaf nets
# -----------------------------------------------------------------------------

# The tree builder stops dividing a branch at fifteen sinks however far apart
# they lie, so the small trees under the clock gates end in buffers that drive
# registers over 300 to 480 um, with up to 0.21 ns of slew at tt. The sinks of
# such a net are halved along the longer side of their box until each group
# spans at most 250 um, and each group gets a buffer of its own. A net whose
# sinks lie together but far from their driver gets one buffer beside them.
proc tree_node {inst} {
  return [expr {[$inst getFirstOutput] ne "NULL"
                && [regexp {__(clkbuf_|clkdlybuf4s|buf_|clkinv_|inv_|s?dlclkp_)} [[$inst getMaster] getName]]}]
}

proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $dx $dy]
}

proc split_sinks {iterms} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  lassign [pin_span $iterms] dx dy
  if {$dx + $dy <= $::leaf_span} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set keyed [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

proc split_leaves {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[tree_node [$iterm getInst]]} {
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL"} {
        split_leaves $output
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} return
  # A net that clocks an SRAM stays as it is: a buffer in front of the
  # macro's clock pin delays its read data against the registers that
  # capture it (trial LR1: -1.543 ns from u_fit.u_template's SRAM).
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} return
  }
  set groups [split_sinks $sinks]
  lassign [pin_span [concat $sinks [list [$net getFirstOutput]]]] dx dy
  if {[llength $groups] == 1 && $dx + $dy <= $::leaf_span} return
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / 1000.0 / [llength $group]}]
      set y [expr {$y + $pin_y / 1000.0 / [llength $group]}]
    }
    set name clkleaf_[incr ::leaf_buffers]
    set cell [expr {[llength $group] > 8 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins [lmap iterm $group {sta_pin $iterm}] -location [list $x $y] \
      -buffer_name ${name}_buffer -net_name ${name}_net
    [[lindex $group 0] getNet] setSigType CLOCK
  }
}

# With the skew trim the span is 250 um. Without it, CLOCK_LEAF_SPLIT sets
# the span in um (0 leaves the split out).
set leaf_span [expr {$::env(CLOCK_TRIM) ? 250000 : round($::env(CLOCK_LEAF_SPLIT) * 1000)}]
if {$leaf_span > 0} {
  # The gate-tree sizing above leaves placement parasitics behind, and
  # inserting buffers on them stopped the legalizer with EST-0104
  # (inconsistent parasitics state), so they are estimated again first.
  estimate_parasitics -placement
  set leaf_buffers 0
  foreach name {clk ring_clk} {
    split_leaves [[$block findBTerm $name] getNet]
  }
  puts "leaf buffers: $leaf_buffers"
  legalize
}

# -----------------------------------------------------------------------------
# Skew trim
# -----------------------------------------------------------------------------

# The gate tree reaches its registers 0.5 to 1.5 ns before the register tree
# does. The trim times the finished tree and puts delay cells in front of
# every branch, gate or leaf group that reaches its registers early, top down,
# so that each lands just below the latest register of its clock. The delays
# are the mean of each cell at ss in trial Q1, driving a clock buffer input.
# The trim and the changes above that name it run only with CLOCK_TRIM set,
# which is off for the reason given in flow/config.mk.
set trim_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.56
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.44
  sky130_fd_sc_hd__clkbuf_2        0.21
}
set trim_count 0

proc trim_cell {need} {
  foreach {cell delay} $::trim_cells {
    if {$delay <= $need} { return $cell }
  }
  return ""
}

# Latest register arrival below each load of a clock net
proc trim_scan {net} {
  set loads {}
  set worst ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    if {[tree_node $inst]} {
      set output [[$inst getFirstOutput] getNet]
    }
    if {$output eq "NULL"} {
      set output ""
    }
    if {$output ne ""} {
      set arrival [trim_scan $output]
    } else {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    }
    if {![string is double -strict $arrival] || $arrival < -1e9} continue
    lappend loads [list $iterm $output $arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  set ::trim_loads($net) $loads
  return $worst
}

proc trim_insert {net iterms cell} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 1000.0 / [llength $iterms]}]
    set y [expr {$y + $pin_y / 1000.0 / [llength $iterms]}]
  }
  set name clktrim_[incr ::trim_count]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location [list $x $y] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  [[lindex $iterms 0] getNet] setSigType CLOCK
}

# A branch that can take a delay cell gets one, and its own branches wait
# for the next round. Early sinks of one net share a cell sized for the
# least early of them, which is a strong buffer, because a delay cell would
# drive them with a slow edge.
proc trim_apply {net target} {
  set early {}
  set least ""
  foreach load $::trim_loads($net) {
    lassign $load iterm output arrival
    set cell [trim_cell [expr {$target - $arrival}]]
    if {$output ne ""} {
      if {$cell ne ""} {
        trim_insert $net [list $iterm] $cell
      } else {
        trim_apply $output $target
      }
    } elseif {$cell ne ""} {
      lappend early $iterm
      if {$least eq "" || $target - $arrival < $least} {
        set least [expr {$target - $arrival}]
      }
    }
  }
  if {[llength $early] && $least >= 0.21} {
    trim_insert $net $early sky130_fd_sc_hd__clkbuf_8
  }
}

# The target stays at the latest arrival of the first round, so that a cell
# that overshoots does not drag the others after it.
proc trim_clock {name rounds} {
  set root [[[ord::get_db_block] findBTerm $name] getNet]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set latest [trim_scan $root]
    if {![info exists ::trim_target($name)]} {
      set ::trim_target($name) $latest
    }
    set target $::trim_target($name)
    set before $::trim_count
    trim_apply $root $target
    puts [format "trim %-8s round %d: target %.3f ns, latest %.3f ns, %d delay cells" $name $round \
      $target $latest [expr {$::trim_count - $before}]]
    if {$::trim_count == $before} break
  }
}

if {$::env(CLOCK_TRIM)} {
  foreach name {clk ring_clk} {
    trim_clock $name 8
  }
  legalize
  foreach name {clk ring_clk} {
    trim_clock $name 2
  }
  legalize
}

# -----------------------------------------------------------------------------
# Early clock gates
# -----------------------------------------------------------------------------

# A clock gate checks its test enable against its own clock pin, which comes
# before its registers by the depth of the tree under it. In shift mode
# scan_en counts from the mean register arrival, so a gate with a deep tree
# leaves the scan enable too little time: u_fit.u_project._10585_ clocks 384
# registers through a tree 1.4 ns deep and took its clock 2.0 ns before
# clk's mean on the clock-tree estimate of trial GR1. With CLOCK_GATE_LIFT
# set, delay cells in front of a gate's clock pin bring it to at most that
# many ns before its clock's mean register arrival at ss, as far as its
# registers' latest arrival stays at or below the latest register arrival
# of the clock, so that the spread of the clock does not grow (empty leaves
# the gates as built).
proc gate_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach n $queue {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_node $inst]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set queue $next
  }
  return $found
}

# The clock port above a net of the clock trees
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc latest_arrival {iterms} {
  set latest ""
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e9} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

if {$::env(CLOCK_GATE_LIFT) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock {clk ring_clk} {
    set mean($clock) [mean_clock_arrival $clock ss]
    set latest($clock) -1e9
    foreach pin [sta::all_registers -clock [get_clocks $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > $latest($clock)} {
        set latest($clock) $arrival
      }
    }
  }
  set lifted 0
  set lift_cells 0
  foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set output [$gate getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set arrival [get_property [sta_pin $clock_pin] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e9} continue
    set clock [clock_port [$clock_pin getNet]]
    if {![info exists mean($clock)]} continue
    set registers [latest_arrival [gate_registers [$output getNet]]]
    if {$registers eq ""} continue
    set need [expr {min($mean($clock) - $::env(CLOCK_GATE_LIFT) - $arrival, $latest($clock) - $registers)}]
    set cells {}
    while {[set cell [trim_cell $need]] ne ""} {
      lappend cells $cell
      set need [expr {$need - [dict get $::trim_cells $cell]}]
    }
    if {![llength $cells]} continue
    lassign [$clock_pin getAvgXY] found x y
    foreach cell $cells {
      set name clklift_[incr lift_cells]
      insert_buffer -buffer_cell $cell -net [get_nets [[$clock_pin getNet] getName]] \
        -load_pins [list [sta_pin $clock_pin]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${name}_buffer -net_name ${name}_net
      [$clock_pin getNet] setSigType CLOCK
    }
    incr lifted
    puts [format "gate %s (%s): clock %.3f ns, mean %.3f ns, registers' latest %.3f ns, %d delay cells" \
      [$gate getName] $clock $arrival $mean($clock) $registers [llength $cells]]
  }
  puts "clock gates lifted: $lifted, delay cells: $lift_cells"
  legalize
}

# -----------------------------------------------------------------------------
# ring_clk's insertion against clk's
# -----------------------------------------------------------------------------

# This runs after the gate lift above, which moves clk's mean arrival: in
# trial GL2t, with the lift after the alignment, ring_clk ended 0.22 ns
# before clk's mean and the ring registers' scan enables missed by 1.53 ns
# on a fresh global route.

# In shift mode scan_en is one port on clk's budget, which counts from clk's
# mean register arrival, but it also reaches the 1,100 scan enables of the
# ring registers, whose clock arrives about 3 ns earlier at ss (ring_clk's
# tree is short). Run R14b's worst shift path ran from scan_en to
# u_ring.u_node.slot_en[7]_reg/SCE at -2.102 ns: the ring register's clock
# came 3.64 ns before the reference, which left 0.44 ns for a fanout tree
# that takes 2.4 ns. Delay cells after ring_clk's root buffer bring its mean
# register arrival at ss to CLOCK_RING_LAG ns before clk's (empty leaves it
# out). The clocks cross only through paths under set_max_delay
# -ignore_clock_latency, and ring_clk's own port budgets count from its own
# mean arrival, so no other check moves with the delay; the lag left keeps
# scan_en's hold at the ring registers at ff.
if {$::env(CLOCK_RING_LAG) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set ring_root [[[[$block findBTerm ring_clk] getNet] get1stSignalInput false] getInst]
  set ring_cells 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival ring_clk ss] - $::env(CLOCK_RING_LAG)}]
    puts [format "ring_clk alignment round %d: clk mean %.3f ns, ring_clk mean %.3f ns at ss, %.3f ns to add" \
      $round [mean_clock_arrival clk ss] [mean_clock_arrival ring_clk ss] $gap]
    set added 0
    lassign [[$ring_root getFirstOutput] getAvgXY] found x y
    while {[set cell [trim_cell $gap]] ne ""} {
      set net [[$ring_root getFirstOutput] getNet]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location [list [expr {$x / 1000.0 + 5}] [expr {$y / 1000.0}]] \
        -buffer_name ring_clk_align_[incr ring_cells] -net_name ring_clk_align_[set ring_cells]_net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          foreach other [[$iterm getInst] getITerms] {
            if {[$other getNet] ne "NULL"} {
              [$other getNet] setSigType CLOCK
            }
          }
        }
      }
      set gap [expr {$gap - [dict get $::trim_cells $cell]}]
      incr added
    }
    if {!$added} break
  }
  puts "ring_clk alignment cells: $ring_cells"
  legalize
}

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read a second time.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [report_corners "clock tree"]

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

# The tree builder moves the clock gates (median 107 um in run R13) and leaves
# their enable logic where it was. The clock-tree report of run R15 lists
# 259 pins over the 1.5 ns slew limit at ss, up to 3.56 ns at the enables of
# u_ring's gates, and the thin revision, which is not repaired on its global
# routes, takes them to its ECO. With CLOCK_REPAIR_DESIGN set,
# repair_design buffers such nets before the timing repair.
if {$::env(CLOCK_REPAIR_DESIGN)} {
  repair_design
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05

legalize
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set after [report_corners "repaired"]

foreach clock {clk ring_clk} {
  foreach corner {ss ff} {
    lappend after [format "%-10s %-3s mean clock arrival %-8s %6.3f ns" "repaired" $corner $clock \
      [mean_clock_arrival $clock $corner]]
  }
}

# Register clock arrivals at ss
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [sta::all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e9} {
      lappend arrivals $arrival
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lappend after [format "%-10s ss  clock arrival %-8s %6.3f to %6.3f ns, spread %5.3f ns, %d pins" \
    "repaired" $clock $low $high [expr {$high - $low}] [llength $arrivals]]
}
set handle [open $report/cts_timing.txt w]
puts $handle [join [concat $before $after] "\n"]
close $handle

file delete $report/cts_clocks.txt
foreach corner {ss ff} {
  set handle [open $report/cts_clocks.txt a]
  puts $handle "corner $corner"
  close $handle
  report_clock_skew -setup -scenes $corner >> $report/cts_clocks.txt
  report_clock_skew -hold -scenes $corner >> $report/cts_clocks.txt
  report_clock_latency -scenes $corner >> $report/cts_clocks.txt
}
report_cts -out_file $report/cts_tree.txt
puts [exec cat $report/cts_timing.txt $report/cts_clocks.txt $report/cts_tree.txt]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report/cts_paths.txt

report_design_area
write_db $::env(STAGE_DIR)/cts.odb
