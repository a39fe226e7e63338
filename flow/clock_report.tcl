# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and clock-pin slew
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set mode        $::env(MODE)
set corner      $::env(CORNER)
set constraints $::env(CONSTRAINT_DIR)

read_db $::env(STAGE_DIR)/final.odb
read_liberty [expr {$corner eq "ss" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/final_$corner.spef

# -----------------------------------------------------------------------------
# Slew limit
# -----------------------------------------------------------------------------

# The design-wide limit of the SDC. A constraint set without one has nothing
# to hold the clock pins to, and the report stops rather than pass.
set limit ""
foreach file [glob $constraints/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set limit $value
    }
  }
  close $handle
}
if {$limit eq ""} {
  error "no set_max_transition on the design in $constraints"
}

# -----------------------------------------------------------------------------
# Clock pins
# -----------------------------------------------------------------------------

# Every input pin on a net of the clock trees counts: registers, macros,
# clock gates and the tree's own buffers.
set block [ord::get_db_block]
set clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $clock_pins] == 0} {
  error "the database has no clock nets"
}

set lines {}
set failed 0
foreach clock {clk ring_clk} {
  set sinks [sta::all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    error "$clock reaches no register"
  }
  # The tied-off port-1 clocks of the single-port macros count as sinks of
  # clk but carry no clock. They are listed and left out of the figures.
  set latencies {}
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e9} {
      lappend latencies $arrival
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    lappend lines [format "%-8s %-6s %-3s no clock at %d sinks: %s" $clock $mode $corner \
      [llength $unclocked] [join $unclocked " "]]
  }
  set low  [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend lines [format "%-8s %-6s %-3s sinks %5d insertion %6.3f to %6.3f ns, mean %6.3f ns, skew %6.3f ns" \
    $clock $mode $corner [llength $sinks] $low $high $mean [expr {$high - $low}]]
}

# A clock pin that timing cannot find or give a slew stops the report.
set worst 0.0
set worst_pin ""
set over 0
set unread {}
foreach name $clock_pins {
  set pin [get_pins -quiet $name]
  set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
  if {![string is double -strict $slew]} {
    lappend unread $name
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
  }
}
if {[llength $unread] > 0} {
  error "no slew at [llength $unread] clock pins, the first [lindex $unread 0]"
}
lappend lines [format "clock pins %-6s %-3s %5d pins, worst slew %6.3f ns at %s, limit %.3f ns, %d over" \
  $mode $corner [llength $clock_pins] $worst $worst_pin $limit $over]
if {$over > 0} {
  lappend lines "FAIL clock-pin slew over $limit ns at $over pins ($mode, $corner)"
}

set handle [open $::env(REPORT_DIR)/clocks_${mode}_$corner.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$over > 0} {
  exit 1
}
