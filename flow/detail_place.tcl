# -----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source flow/regions.tcl

read_db $::env(STAGE_DIR)/global_place.odb

# Both modes are timed together, so that the repair sizes the scan enable
# tree for shift as well as the logic for operation.
set libraries [concat [list $::env(LIB_SLOW)] $::env(SRAM_LIBS)]
foreach lib $libraries {
  read_liberty $lib
}
read_sdc -mode func  constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_ss  -mode func  -liberty $libraries
define_scene shift_ss -mode shift -liberty $libraries
set_mode func

set block [ord::get_db_block]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
source flow/rc.tcl
apply_rc {func_ss ss shift_ss ss}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports passes over inputs under case analysis, which the functional
# SDC puts on scan_en and test_mode. Both switch in test, so they get their
# buffers here.
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set masters [lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]]
  if {[llength $loads] == 1 && [string match *buf* $masters]} continue
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
    -buffer_name ${name}_port_buffer
}

# -----------------------------------------------------------------------------
# Fanout trees
# -----------------------------------------------------------------------------

# The scan enable, the resets and a few wide selects reach hundreds to
# thousands of pins. Each gets a tree of buffers whose loads lie together,
# built by halving the loads along the longer side of their box until a group
# is small enough for one buffer. Gain-based buffering had spread each
# buffer's loads over about 700 um, and those trees took a sixth of the wire,
# while the repair's own fanout split ran for over ten minutes on the scan
# enable without ending.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {net size master upper_size upper_master} {
  set block [ord::get_db_block]
  set level 0
  set count 0
  while 1 {
    if {$level > 0} {
      set size $upper_size
      set master $upper_master
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [concat [list $iterm] [pin_xy $iterm]]
      }
    }
    if {[llength $loads] <= $size} break
    incr level
    set index 0
    foreach group [split_loads $loads $size] {
      set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree${level}_$index"
      set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group])}]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
      incr count
    }
  }
  return [list $level $count]
}

# Clock gates check scan_en against their own clock pin, which the tree
# reaches about a nanosecond before the registers, so their test enables get
# a branch of their own from the port buffer, apart from the eleven thousand
# register pins. The branch joins the port buffer's net once that net's own
# tree is built, so that it hangs from the root. With the scan enable spine
# below, the spine serves the gates instead.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_2"} continue
  lappend gate_pins [$inst findITerm SCE]
}
set enable_net [[lindex $gate_pins 0] getNet]
foreach iterm $gate_pins {
  if {[$iterm getNet] ne $enable_net} {
    error "clock gate [[$iterm getInst] getName] takes its test enable from [[$iterm getNet] getName]"
  }
}
set spine [expr {$::env(SCAN_SPINE_STEP) > 0}]
if {!$spine} {
  set gate_net    [odb::dbNet_create $block scan_en_gates]
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] scan_en_gates_buffer]
  [$gate_buffer findITerm X] connect $gate_net
  set sum_x 0
  set sum_y 0
  foreach iterm $gate_pins {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $gate_net
  }
  $gate_buffer setLocation [expr {$sum_x / [llength $gate_pins]}] [expr {$sum_y / [llength $gate_pins]}]
  $gate_buffer setPlacementStatus PLACED
  puts "scan enable: [llength $gate_pins] clock gates on their own branch from [$enable_net getName]"
}

# Leaf buffers take TREE_GROUP loads each. Above them every buffer drives
# TREE_UPPER_GROUP buffers, so that its wire stays short: with sixteen at
# every level the scan enable's upper buffers drove 0.3 to 0.45 pF, and at
# extracted wire capacitance the tree took about six nanoseconds at ss
# against a shift budget of about four (run T21).
set tree_master  [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set upper_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
      set clock 1
    }
  }
  if {$loads >= $::env(TREE_FANOUT) && !$clock && !($spine && $net eq $enable_net)} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set name  [$net getName]
  set loads [llength [$net getITerms]]
  lassign [build_fanout_tree $net $::env(TREE_GROUP) $tree_master $::env(TREE_UPPER_GROUP) $upper_master] levels buffers
  puts [format "fanout tree: %-24s %6d loads, %d levels, %d buffers" $name $loads $levels $buffers]
}
if {!$spine} {
  [$gate_buffer findITerm A] connect $enable_net
}

# -----------------------------------------------------------------------------
# Scan enable spine
# -----------------------------------------------------------------------------

# With SCAN_SPINE_STEP above zero, the scan enable leaves its port buffer in
# the north-west corner, drops to the centre line of the channel and runs
# east along it, through a buf_16 repeater one stripe from the west end and
# then every SCAN_SPINE_STEP um. The block is cut into stripes SCAN_TAP_WIDTH
# um wide, and in each stripe the loads north of the channel, in it and south
# of it, and the clock gates, get a clkbuf_16 tap of their own on the spine.
# Below a tap, leaf buffers take SCAN_LEAF_LOADS pins and branch buffers
# SCAN_BRANCH_LOADS leaves, and a tap drives up to twice that many branches
# before another level is added. The clock gates, whose clock comes earliest,
# hang from their tap directly, or through one level of buf_16 leaves where a
# stripe holds more than twice SCAN_LEAF_LOADS of them. The taps are
# clkbuf_16 because its input is about half a buf_16's, and the spine carries
# about fifty of them.
proc spine_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::spine_nets $output
  return $buffer
}

# Exactly count groups of about equal size, cut along the longer side
proc split_count {entries count} {
  if {$count <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set first  [expr {$count / 2}]
  set cut    [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_count [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spine_level {entries size master prefix} {
  set block  [ord::get_db_block]
  set inputs {}
  set index  0
  set count  [expr {([llength $entries] + $size - 1) / $size}]
  foreach group [split_count $entries $count] {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master ${prefix}_${index}_buffer]
    set output [odb::dbNet_create $block ${prefix}_$index]
    [$buffer findITerm X] connect $output
    foreach entry $group {
      [lindex $entry 0] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::spine_nets $output
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

proc build_spine {net step width leaf_size branch_size} {
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set base     [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set repeater [$db findMaster sky130_fd_sc_hd__buf_16]
  set tap      [$db findMaster sky130_fd_sc_hd__clkbuf_16]
  set branch   [$db findMaster sky130_fd_sc_hd__buf_16]
  set leaf     [$db findMaster sky130_fd_sc_hd__buf_8]
  set ::spine_nets [list $net]

  set regions [floorplan_regions $block $::env(NORTH_ROW) $::env(SOUTH_ROW)]
  lassign [lindex [dict get $regions centre] 0] left bottom right top
  set spine_y [expr {($bottom + $top) / 2}]
  set step    [expr {round($step * 1000)}]
  set width   [expr {round($width * 1000)}]

  # Loads by stripe and side
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    set stripe [expr {max(0, ($x - $left) / $width)}]
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      set side gates
    } elseif {$y >= $top} {
      set side north
    } elseif {$y >= $bottom} {
      set side channel
    } else {
      set side south
    }
    dict lappend groups [list $stripe $side] [list $iterm $x $y]
    $iterm disconnect
  }

  # Port buffer and repeaters
  [[$net getFirstOutput] getInst] swapMaster $repeater
  set segments [list $net]
  for {set x [expr {$left + $width}]} {$x < $right} {incr x $step} {
    set buffer [spine_buffer $repeater ${base}_spine[llength $segments] $x $spine_y [lindex $segments end]]
    lappend segments [[$buffer findITerm X] getNet]
  }

  # With SCAN_GATE_SPINE set, the clock gates' taps hang from a second line
  # of repeaters beside the first, which carries nothing else, so that the
  # gates at the east end do not wait for the register taps' load.
  set gate_segments $segments
  if {$::env(SCAN_GATE_SPINE)} {
    set gate_segments [list $net]
    set gate_y [expr {$spine_y + 20000}]
    for {set x [expr {$left + $width}]} {$x < $right} {incr x $step} {
      set buffer [spine_buffer $repeater ${base}_gate_spine[llength $gate_segments] $x $gate_y [lindex $gate_segments end]]
      lappend gate_segments [[$buffer findITerm X] getNet]
    }
  }

  # Taps and their trees
  set taps 0
  dict for {key entries} $groups {
    lassign $key stripe side
    set x       [expr {$left + $stripe * $width + $width / 2}]
    set index   [expr {$x < $left + $width ? 0 : 1 + ($x - $left - $width) / $step}]
    set line    [expr {$side eq "gates" ? $gate_segments : $segments}]
    set segment [lindex $line [expr {min($index, [llength $line] - 1)}]]
    set prefix  ${base}_tap${stripe}_$side
    if {$side eq "gates"} {
      if {[llength $entries] > 2 * $leaf_size} {
        set entries [spine_level $entries $leaf_size $branch ${prefix}_leaf]
      }
    } else {
      set entries [spine_level $entries $leaf_size $leaf ${prefix}_leaf]
      set level 0
      while {[llength $entries] > 2 * $branch_size} {
        set entries [spine_level $entries $branch_size $branch ${prefix}_branch[incr level]]
      }
    }
    set buffer [spine_buffer $tap $prefix $x $spine_y $segment]
    foreach entry $entries {
      [lindex $entry 0] connect [[$buffer findITerm X] getNet]
    }
    incr taps
  }
  return [list [expr {[llength $segments] + [llength $gate_segments] - 2}] $taps [expr {[llength $::spine_nets] - 1}]]
}

# The repair would take out or add buffers on the spine and its trees, as it
# took out the trunk of trial S1, so their nets are kept from it. Their cells
# can still be resized.
if {$spine} {
  lassign [build_spine $enable_net $::env(SCAN_SPINE_STEP) $::env(SCAN_TAP_WIDTH) \
    $::env(SCAN_LEAF_LOADS) $::env(SCAN_BRANCH_LOADS)] repeaters taps buffers
  foreach net $spine_nets {
    $net setDoNotTouch 1
  }
  puts "scan enable spine: $repeaters repeaters, $taps taps, $buffers buffers in all"
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# repair_design passes over nets that case analysis holds. The functional
# SDC holds scan_en and test_mode, whose nets reach every scan flop and every
# bypass mux, so their constants are lifted for the repair. Delay cells are
# left to the hold repair of later stages.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# The functional constants return before the timing repair. Scan paths are
# judged in the shift scene.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
foreach scene {func_ss shift_ss} {
  puts [format "%-8s worst setup slack %.3f ns" $scene [sta::worst_slack -scene $scene -max]]
}

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# Every cell keeps DETAIL_PAD free sites on each side, so that the router
# reaches its met1 pins from beside it (runs/route_base.rst: met1 shorts
# between abutting cells dominated the first detailed route). A tie cell
# beside some cells breaks the npc.2 spacing rule, so it keeps at least one.
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left [expr {max(1, $::env(DETAIL_PAD))}] -right [expr {max(1, $::env(DETAIL_PAD))}]
puts "fence members added: [join_unit_fences [ord::get_db_block]]"
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
odb::dbBoolProperty_create $block legalized 1
write_db $::env(STAGE_DIR)/detail_place.odb
