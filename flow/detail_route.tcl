# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna repair
# -----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)

read_db $::env(STAGE_DIR)/global_route.odb
source flow/gcell_overflow.tcl
source flow/antenna_repair.tcl

# Clock nets whose guides run over FACTOR times their pin box plus SLACK um:
# {count excess_um nets}
proc clock_detours {factor slack} {
  set block [ord::get_db_block]
  set nets {}
  set excess 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    set pins [expr {[$box dx] + [$box dy]}]
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getType] ne "ROUTING"} continue
      set b [$guide getBox]
      set length [expr {$length + max([$b dx], [$b dy]) - min([$b dx], [$b dy])}]
    }
    set excess [expr {$excess + max(0, $length - $pins)}]
    if {$length > $factor * $pins + $slack * 1000} {
      lappend nets $net
    }
  }
  return [list [llength $nets] [expr {$excess / 1000}] $nets]
}

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)

# -----------------------------------------------------------------------------
# Global routes for the detailed router
# -----------------------------------------------------------------------------

# The repairs on the global routes reroute only the nets they touch, without
# the congestion iterations, and in R10 that took the overflow from 359 to
# 1,780 gcells. The whole design is routed again here, so that the detailed
# router follows guides from a full congestion-driven route.
if {$::env(ROUTE_FINAL_REROUTE)} {
  define_corners ss ff
  read_liberty -corner ss $::env(LIB_SLOW)
  read_liberty -corner ff $::env(LIB_FAST)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source flow/rc.tcl
  apply_rc {ss ss ff ff}

  foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  tee -quiet -file $report/route_guides.txt "global_route -allow_congestion \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $report/route_guides_congestion.rpt -verbose"
  set overflow ""
  foreach line [split [exec cat $report/route_guides.txt] "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
  }

  estimate_parasitics -global_routing
  set lines [list "route guides overflow [expr {$overflow eq "" ? "unknown" : $overflow}]"]
  foreach corner {ss ff} {
    lappend lines [format "route guides %s setup WNS %8.3f ns, TNS %10.3f ns, hold WNS %8.3f ns, TNS %10.3f ns" \
      $corner [expr {min(0, [sta::worst_slack -scene $corner -max])}] [sta::total_negative_slack -scene $corner -max] \
      [expr {min(0, [sta::worst_slack -scene $corner -min])}] [sta::total_negative_slack -scene $corner -min]]
  }
  check_antennas -report_file $report/route_guides_antennas.txt
  lappend lines "route guides antenna nets [ant::antenna_violation_count]"

  # The reroute moves nets off the routes that the global-route stage
  # repaired for antennas: on R11's guides 267 nets broke the ratio, and
  # 307 after detailed routing, where the router's own antenna round does
  # not start (939 violations). They are repaired here on the guides that
  # the router follows, with ROUTE_ANTENNA_MARGIN percent of room for the
  # detailed wires' extra length (R11's misses lay up to 5% over the
  # side-area limit).
  if {$::env(ROUTE_ANTENNA_MARGIN) >= 0 && [ant::antenna_violation_count] > 0} {
    set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
      -left [expr {max(1, $::env(DETAIL_PAD))}] -right [expr {max(1, $::env(DETAIL_PAD))}]
    set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]]
    repair_antennas_on_kept sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN) -allow_congestion
    check_placement -verbose
    set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_2]] - $diodes_before}]
    check_antennas -report_file $report/route_guides_antennas_repaired.txt
    set overflow_repair [gcell_overflow]
    lappend lines "route guides antenna repair: $diodes diodes, [ant::antenna_violation_count] nets left, overflow $overflow_repair (before $overflow)"
    # The repair routes again only the nets that it touched, without the
    # congestion iterations. On the thin revision's guides its 1,695 diodes
    # took the overflow from 14 to 167 gcells (trial t13); on the base's
    # none (R12). Where it added overflow, the design is routed again in
    # full with the diodes in place, and the antennas are counted again.
    if {$overflow ne "" && $overflow_repair > $overflow} {
      tee -quiet -file $report/route_guides_diodes.txt "global_route -allow_congestion \
        -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $report/route_guides_diodes_congestion.rpt -verbose"
      set overflow_repair [gcell_overflow]
      check_antennas -report_file $report/route_guides_antennas_rerouted.txt
      lappend lines "route guides routed again with the diodes: overflow $overflow_repair, antenna nets [ant::antenna_violation_count]"
    }
    if {$overflow ne ""} {
      set overflow [expr {max($overflow, $overflow_repair)}]
    }
  }
  # Clock nets that the congestion iterations sent the long way round. On
  # the thin revision's first global route 71 clock nets ran over 1.5 times
  # their pin box plus 50 um, 92 mm beyond it in all (a clock gate's output
  # of 154 um took 2.6 mm), and hold read -4.7 ns at ss before repair;
  # routed again alone, 16 nets stayed over the bar. Routed alone, the nets
  # follow their pin boxes across the others' guides, which stay in the
  # database as they are (the router's memory then holds only these nets,
  # so no estimate is taken after it); the detailed router shares the
  # tracks (run R12).
  if {$::env(ROUTE_CLOCK_DETOUR) > 0} {
    set detoured [clock_detours $::env(ROUTE_CLOCK_DETOUR) 50]
    lappend lines "route guides clock nets over $::env(ROUTE_CLOCK_DETOUR) times their pin box: [lindex $detoured 0] nets, [lindex $detoured 1] um beyond it"
    if {[lindex $detoured 0] > 0} {
      foreach net [lindex $detoured 2] {
        grt::add_net_to_route $net
      }
      tee -quiet -file $report/route_guides_clocks.txt "global_route -allow_congestion \
        -congestion_report_file $report/route_guides_clocks_congestion.rpt -verbose"
      set after [clock_detours $::env(ROUTE_CLOCK_DETOUR) 50]
      lappend lines "route guides clock nets after routing them alone: [lindex $after 0] nets over, [lindex $after 1] um beyond their pin boxes"
    }
  }

  set handle [open $report/route_guides_timing.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
} else {
  set summary [exec cat $report/global_route_timing.txt]
  regexp {global route overflow (\d+)} $summary -> overflow
}

# A crowded global route leaves the detailed router thousands of shorts to
# chase for hours, so the stage stops above ROUTE_MAX_OVERFLOW.
if {![info exists overflow] || $overflow eq "" || $overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route overflow [expr {[info exists overflow] && $overflow ne "" ? $overflow : "unknown"}], detailed routing not started"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $report/route_drc.rpt \
  -verbose 1

# The antenna rounds run in a session of their own (flow/route_antennas.tcl):
# in this one, after the clock nets were routed alone, the global router's
# memory holds only those nets, and repair_antennas stopped on signal 11 in
# RepairAntennas::insertDiode (trial B13). In a new session on the same
# database it put in 423 diodes.
write_db $::env(STAGE_DIR)/route_main.odb
set handle [open $report/route_main.txt w]
puts $handle "route violations [drt::detailed_route_num_drvs]"
close $handle
puts [exec cat $report/route_main.txt]
