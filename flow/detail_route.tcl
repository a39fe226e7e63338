# -----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna repair
# -----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)

read_db $::env(STAGE_DIR)/global_route.odb

set block  [ord::get_db_block]
set report $::env(REPORT_DIR)

# A crowded global route leaves the detailed router thousands of shorts to
# chase for hours, so the stage stops above ROUTE_MAX_OVERFLOW.
set summary [exec cat $report/global_route_timing.txt]
if {![regexp {global route overflow (\d+)} $summary -> overflow] || $overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route overflow [expr {[info exists overflow] ? $overflow : "unknown"}], detailed routing not started"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)

detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $report/route_drc.rpt \
  -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Each round puts diodes on the nets that still break the ratio, and the
# router then reroutes what changed. A round reruns the router's passes, so
# the rounds are left out while more than ANTENNA_MAX_VIOLATIONS router
# violations remain, and each round stops after a third of the passes.
write_db $::env(STAGE_DIR)/route_main.odb
set round 0
check_antennas -report_file $report/route_antennas_0.txt
while {[ant::antenna_violation_count] > 0 && $round < $::env(ANTENNA_ROUNDS)
       && [drt::detailed_route_num_drvs] <= $::env(ANTENNA_MAX_VIOLATIONS)} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  global_connect
  detailed_route \
    -droute_end_iter [expr {max(1, $::env(ROUTE_ITERATIONS) / 3)}] \
    -output_drc $report/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $report/route_antennas_$round.txt
}

set violations [drt::detailed_route_num_drvs]
set antennas   [ant::antenna_violation_count]
set handle [open $report/route_summary.txt w]
puts $handle "route violations $violations"
puts $handle "route antenna violations $antennas after $round repair rounds"
close $handle
puts [exec cat $report/route_summary.txt]

write_db $::env(STAGE_DIR)/route.odb
