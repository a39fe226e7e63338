# -----------------------------------------------------------------------------
# shift_on_global_routes.tcl
# Trial measurement: shift-mode setup at ss on a fresh global route
# -----------------------------------------------------------------------------
#
# Not part of the flow: the global-route stage repairs and reports the
# functional mode only, so the run records use this to compare the scan
# enable's distributions before routing. It routes the database again at the
# flow's layer adjustments and congestion iterations, times it with the
# shift SDC at ss, prints WNS and TNS and writes the worst path of each group.
#
#   ODB=... VIEWS=build/views LIB_SLOW=... OUT=paths.txt [TRIAL_THREADS=n] \
#     openroad -no_splash -exit runs/scripts/shift_on_global_routes.tcl

set_thread_count [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 4}]
read_db $::env(ODB)
define_corners ss
read_liberty -corner ss $::env(LIB_SLOW)
foreach lib [glob $::env(VIEWS)/*.lib] {
  read_liberty -corner ss $lib
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
apply_rc {ss ss}
set_routing_layers -signal met1-met4 -clock met1-met4
foreach layer {met1 met2 met3 met4} adjustment {0.15 0.15 0.10 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 80
estimate_parasitics -global_routing
puts [format "shift ss setup WNS %.3f ns, TNS %.1f ns" \
  [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $::env(OUT)
