# -----------------------------------------------------------------------------
# netlist.tcl
# Scan-inserted netlist of the base revision
# -----------------------------------------------------------------------------

read_db $::env(BASE_DIR)/global_place.odb

# Taps belong to the floorplan, which the thin revision redoes.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [[$inst getMaster] getName]
  }
}
set taps [lsort -unique $taps]

write_verilog -remove_cells $taps $::env(STAGE_DIR)/scan.v
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] instances, taps left out: $taps"
