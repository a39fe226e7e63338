# -----------------------------------------------------------------------------
# views.tcl
# Abstract, netlist, constraints and timing models
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_db $::env(STAGE_DIR)/final.odb
set out $::env(VIEW_DIR)

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

if {$::env(CORNER) eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
    $out/$::env(DESIGN).v
  exit
}

# -----------------------------------------------------------------------------
# Timing model, one corner per session
# -----------------------------------------------------------------------------

# With several corners loaded, the fast model takes the slow corner's clock to
# output, which hides hold misses at the chip level.
set corner $::env(CORNER)
read_liberty [expr {$corner eq "ss" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/final_$corner.spef

write_sdc $out/$::env(DESIGN)_$corner.sdc
write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
file copy -force $::env(STAGE_DIR)/final_$corner.spef $out/$::env(DESIGN)_$corner.spef
