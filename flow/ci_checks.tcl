# -----------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks on the placed block
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_db $::env(STAGE_DIR)/global_place.odb
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

set block    [ord::get_db_block]
set mode     $::env(MODE)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every warning while the SDC is read is taken as a constraint that matches
# nothing or cannot be applied.
tee -quiet -variable sdc_log "read_sdc constraints/$mode.sdc"
foreach line [split $sdc_log "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*Error*" $line]} {
    fail "$mode.sdc: [string trim $line]"
  }
}

# Findings of the timer's own check, as {message name ...}
foreach {what flags} {
  "inputs without an input delay"   {1 0 0 0 0 0 0}
  "outputs without an output delay" {0 1 0 0 0 0 0}
  "unconstrained endpoints"         {0 0 0 0 1 0 0}
} {
  set names {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $finding 1 end]
  }
  if {[llength $names]} {
    fail "$mode: [llength $names] $what: [lrange $names 0 9]"
  } else {
    puts "ci: $mode has no $what"
  }
}

if {$mode ne "func"} {
  exit [expr {$failures > 0}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      fail "macro $name is off the manufacturing grid"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
puts "ci: $open supply pins unconnected"

# Cells are not yet legal here, so their rails are judged after detailed
# placement. The grid itself must be one piece that reaches its pins, and
# every macro must have vias from the met5 straps onto both of its rings.
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  } else {
    puts "ci: $net grid is one piece"
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VPWR VGND} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] ||
            [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "met4"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "macro [$inst getName] has no via4 from the $net straps"
    }
  }
}
puts "ci: every macro has via4 onto VPWR and VGND"

exit [expr {$failures > 0}]
