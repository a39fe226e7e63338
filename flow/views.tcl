# -----------------------------------------------------------------------------
# views.tcl
# Abstract, netlist, pins, constraints and timing models
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_db $::env(STAGE_DIR)/final.odb
set out   $::env(VIEW_DIR)
set part  $::env(VIEW_PART)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Abstract, netlist and pins
# -----------------------------------------------------------------------------

if {$part eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $out/$::env(DESIGN).v

  # Positions count from the die's north-west corner, x eastward and depth
  # southward, so that both revisions' pins read alike on the kept edges.
  set die    [$block getDieArea]
  set handle [open $out/$::env(DESIGN)_pins.csv w]
  puts $handle "name,direction,edge,layer,x_um,y_um,from_west_um,from_north_um,width_um,height_um"
  set bterms {}
  foreach bterm [$block getBTerms] {
    lappend bterms [list [$bterm getName] $bterm]
  }
  foreach entry [lsort -dictionary -index 0 $bterms] {
    set bterm [lindex $entry 1]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [list \
          west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set edge  ""
        set least ""
        foreach {name distance} $distances {
          if {$least eq "" || $distance < $least} {
            set edge  $name
            set least $distance
          }
        }
        puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" [$bterm getName] \
          [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y \
          [expr {$x - [$die xMin] / double($dbu)}] [expr {[$die yMax] / double($dbu) - $y}] \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      }
    }
  }
  close $handle
  exit
}

# -----------------------------------------------------------------------------
# Constraints, one mode per session
# -----------------------------------------------------------------------------

# The written file holds the values that the sign-off installation's script
# computed, so it reads without that installation. Each budget refers to the
# register clock pin nearest the mean arrival when the SDC is read, so the
# extracted parasitics go in first.
set ::clock_tree_built 1

if {[regexp {^sdc_(\w+)$} $part -> mode]} {
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(STAGE_DIR)/final_ss.spef
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out/$::env(DESIGN)_$mode.sdc
  exit
}

# -----------------------------------------------------------------------------
# Timing model, one corner per session
# -----------------------------------------------------------------------------

# With several corners loaded, the fast model takes the slow corner's clock to
# output, which hides hold misses at the chip level.
if {![regexp {^model_(ss|ff)$} $part -> corner]} {
  error "unknown view part $part"
}
read_liberty [expr {$corner eq "ss" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_spef $::env(STAGE_DIR)/final_$corner.spef

# The model leaves out the ports' driving cell, since the chip's own drivers
# take its place. write_timing_model would count the cell's delay at the clock
# port into every arc (36 ps of clock to output in R20's fast model), so that
# the chip would see the block's outputs late and its hold margins too large.
set ::views_drives_left_out 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_drives_left_out
}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $::views_drives_left_out set_driving_cell command(s) left out of the model's constraints"
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
file copy -force $::env(STAGE_DIR)/final_$corner.spef $out/$::env(DESIGN)_$corner.spef
