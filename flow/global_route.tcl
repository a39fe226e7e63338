# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair and routed timing
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source flow/regions.tcl
source flow/gcell_overflow.tcl
source flow/antenna_repair.tcl

read_db $::env(STAGE_DIR)/scan_repair.odb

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

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

set_dont_use $::env(DONT_USE)
source flow/rc.tcl
apply_rc {ss ss ff ff}

proc report_corners {title} {
  set lines {}
  foreach corner {ss ff} {
    set setup [sta::worst_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    lappend lines [format "%-12s %-3s setup WNS %8.3f ns, TNS %10.3f ns, hold WNS %8.3f ns, TNS %10.3f ns" \
      $title $corner [expr {min(0, $setup)}] [sta::total_negative_slack -scene $corner -max] \
      [expr {min(0, $hold)}] [sta::total_negative_slack -scene $corner -min]]
  }
  puts [join $lines "\n"]
  return $lines
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Congestion is allowed so that a crowded run still leaves its database and
# reports. The overflow is recorded, and detailed routing refuses to start
# while it is above ROUTE_MAX_OVERFLOW.
tee -quiet -file $report/global_route_final.txt "global_route -allow_congestion \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) \
  -congestion_report_file $report/global_route_congestion.rpt -verbose"

proc read_overflow {file} {
  set overflow unknown
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} break
  }
  return $overflow
}
set overflow [read_overflow $report/global_route_final.txt]
puts "global route overflow $overflow"

# -----------------------------------------------------------------------------
# Repair on the global routes and antenna repair
# -----------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired with global-route
# parasitics, the moved cells legalized, and only the nets that changed are
# routed again. A full reroute at eighty congestion iterations detoured nets
# that the repair had just sized, and left setup at -3.3 ns (run G8).
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left [expr {max(1, $::env(DETAIL_PAD))}] -right [expr {max(1, $::env(DETAIL_PAD))}]

estimate_parasitics -global_routing
set before_repair [report_corners "before repair"]
set overflow_before $overflow
set reroute_failed ""
# The thin revision is not repaired here (GLOBAL_ROUTE_REPAIR 0). Its first
# route detours clock nets round the overflowing gcells at the top edge of
# u_template (71 nets, 92 mm beyond their pin boxes), so the estimate reads
# hold -2.3 to -4.7 ns at ss that the route stage's clock reroute takes
# back. Repaired on that estimate, the design no longer routed: the
# incremental reroute of the 8,482 nets that the repair and its
# legalization touched left 4,459 overflowing gcells where the first route
# had 13 (trial thgr3), or stopped on GRT-0228 (R11, R12). The slew,
# capacitance and timing repair of the thin revision on routed wires is the
# ECO's, on extracted parasitics.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  puts "fence members added: [join_unit_fences [ord::get_db_block]]"
  detailed_placement
  check_placement -verbose
  # The thin revision's incremental reroute after its hold repair stopped on
  # GRT-0228 in every run (R11, twice); the nets are then routed again in full,
  # as the route stage does anyway before detailed routing. The stop is logged.
  # It does not carry the thin revision through: in trial thgr2 the full
  # reroute overflowed in 4,905 gcells, and the repair after the antenna
  # repair stopped on GRT-0228 at an edge over u_dly_h0 whose usage read
  # 65,528 (run R12).
  if {[catch {tee -quiet -file $report/global_route_repaired.txt "global_route -end_incremental -allow_congestion -verbose"} reroute_failed]} {
    puts "incremental reroute after repair stopped: $reroute_failed; full reroute"
    # The congestion report is named: without it the router wrote one under
    # a name of stray bytes into the checkout (R12).
    tee -quiet -file $report/global_route_repaired.txt "global_route -allow_congestion \
      -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) \
      -congestion_report_file $report/global_route_repaired_congestion.rpt -verbose"
    set reroute_failed "incremental reroute after repair stopped ($reroute_failed), routed again in full"
  } else {
    set reroute_failed ""
  }
  set overflow [gcell_overflow]
  puts "global route overflow after repair $overflow (before $overflow_before)"
}

# Antennas are repaired on the global routes, so that the detailed router
# places the diodes' wires with the rest. Diodes put in after detailed
# routing (run R6) took the router from 134 violations to 57,824. A net is
# repaired once its estimated ratio comes within ANTENNA_RATIO_MARGIN percent
# of the limit: at 30 the repair put 5,039 diodes into G13's channel (R9),
# where R6a's detailed routes broke the rule on 753 nets.
# Without the timing repair (the thin revision) these routes serve only the
# report, and the route stage repairs antennas on guides of its own. Diodes
# placed here would stay in the channel: in run R20 the thin revision's
# 3,536 diodes raised the overflow from 117 to 497 gcells.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  repair_antennas_on_kept sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -allow_congestion
  check_placement -verbose

  # The antenna repair reroutes the nets that it touches, and some came back
  # far longer (a 0.6 pF net with a 6 ns slew in run G11), so slew,
  # capacitance and setup are repaired once more on the new routes.
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  # The incremental reroute can stop on a wrapped edge usage (GRT-0229 with
  # usage 65,535 in run R20), and is then replaced by a full reroute.
  if {[catch {global_route -end_incremental -allow_congestion} antenna_reroute_failed]} {
    puts "incremental reroute after the antenna repair stopped: $antenna_reroute_failed; full reroute"
    tee -quiet -file $report/global_route_antennas_rerouted.txt "global_route -allow_congestion \
      -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
      -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) \
      -congestion_report_file $report/global_route_antennas_congestion.rpt -verbose"
    set note "incremental reroute after the antenna repair stopped ($antenna_reroute_failed), routed again in full"
    set reroute_failed [string trimleft "$reroute_failed; $note" "; "]
  }
  set overflow_antennas [gcell_overflow]
  puts "global route overflow after the antenna repair $overflow_antennas"
  set overflow [expr {max($overflow, $overflow_antennas)}]
}
check_antennas -report_file $report/global_route_antennas.txt

# -----------------------------------------------------------------------------
# Timing on the global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set lines $before_repair
lappend lines {*}[report_corners "global route"]
lappend lines "global route overflow before repair $overflow_before"
if {!$::env(GLOBAL_ROUTE_REPAIR)} {
  lappend lines "global route note: not repaired on the global routes (GLOBAL_ROUTE_REPAIR 0)"
}
lappend lines "global route overflow $overflow"
if {$reroute_failed ne ""} {
  lappend lines "global route note: $reroute_failed"
}
set handle [open $report/global_route_timing.txt w]
puts $handle [join $lines "\n"]
close $handle

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report/global_route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report/global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report/global_route_paths.txt

write_db $::env(STAGE_DIR)/global_route.odb
