# -----------------------------------------------------------------------------
# route_antennas.tcl
# Antenna rounds after detailed routing, in a session of their own
# -----------------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
source flow/antenna_repair.tcl

read_db $::env(STAGE_DIR)/route_main.odb
set report $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)

# The router's count at the end of the route session
set violations ""
regexp {route violations (\d+)} [exec cat $report/route_main.txt] -> violations
if {$violations eq ""} {
  error "no router violation count in $report/route_main.txt"
}

# Each round puts diodes on the nets that still break the ratio, and the
# router then reroutes what changed. A round reruns the router's passes, so
# the rounds are left out while more than ANTENNA_MAX_VIOLATIONS router
# violations remain, and each round stops after a third of the passes.
set round 0
check_antennas -report_file $report/route_antennas_0.txt
while {[ant::antenna_violation_count] > 0 && $round < $::env(ANTENNA_ROUNDS)
       && $violations <= $::env(ANTENNA_MAX_VIOLATIONS)} {
  incr round
  repair_antennas_on_kept sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  global_connect
  # A router session started on a routed database stops at once on
  # DRT-1231 at RESET_B pins (R11's ECO; on B13's route after the repair
  # here, at u_detector.product[18]_reg/RESET_B). As in the ECO's replay,
  # the reset leaves' wires are cleared and routed again on their guides.
  set reset_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        odb::dbWire_destroy $wire
        incr reset_nets
        break
      }
    }
  }
  puts "antenna round $round: $reset_nets reset nets cleared for rerouting on their guides"
  detailed_route \
    -droute_end_iter [expr {max(1, $::env(ROUTE_ITERATIONS) / 3)}] \
    -output_drc $report/route_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $report/route_antennas_$round.txt
}

set antennas [ant::antenna_violation_count]
set handle [open $report/route_summary.txt w]
puts $handle "route violations $violations"
puts $handle "route antenna violations $antennas after $round repair rounds"
close $handle
puts [exec cat $report/route_summary.txt]

write_db $::env(STAGE_DIR)/route.odb
