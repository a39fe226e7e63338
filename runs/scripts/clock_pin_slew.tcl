# -----------------------------------------------------------------------------
# clock_pin_slew.tcl
# Trial measurement: register clock-pin slew at tt on a stage database
# -----------------------------------------------------------------------------
#
# Not part of the flow: the run records use it to compare trials before
# routing. It times a clock-tree or global-route database at tt with the
# flow's fitted wire values (slow-corner set) on placement estimates
# (EST=placement) or on the global routes stored in the database, and prints the
# register clock pins over 150 ps, the worst, and the drivers of those pins.
# Sign-off measures the same bar on extracted parasitics.
#
#   ODB=... VIEWS=build/views LIB_TYP=... [EST=placement] \
#     openroad -no_splash -exit runs/scripts/clock_pin_slew.tcl

read_db $::env(ODB)
read_liberty $::env(LIB_TYP)
foreach lib [glob $::env(VIEWS)/*.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl
apply_rc_default ss
if {[info exists ::env(EST)] && $::env(EST) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set over 0
set worst 0
set pins 0
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew <= 0.150} continue
  incr over
  set driver [lindex [get_pins -of_objects [$pin net] -filter "direction==output"] 0]
  dict incr drivers [expr {$driver eq "" ? "port" : [get_full_name $driver]}]
}
if {!$pins} {
  error "no register clock pins"
}
puts [format "clock pins %d, over 150 ps %d, worst %.1f ps" $pins $over [expr {$worst * 1000}]]
dict for {driver count} $drivers {
  puts [format "  %3d pins on %s" $count $driver]
}
