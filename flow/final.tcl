# -----------------------------------------------------------------------------
# final.tcl
# Fill, final database and extracted timing
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set report $::env(REPORT_DIR)
set mode   $::env(MODE)

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

if {$mode eq "fill"} {
  read_db $::env(STAGE_DIR)/eco.odb
  set block [ord::get_db_block]

  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose

  write_db  $::env(STAGE_DIR)/final.odb
  write_def $::env(STAGE_DIR)/final.def
  exit
}

# -----------------------------------------------------------------------------
# Extraction, one corner per session
# -----------------------------------------------------------------------------

read_db $::env(STAGE_DIR)/final.odb
set corner $::env(CORNER)
set spef   $::env(STAGE_DIR)/final_$corner.spef

# The slow corner takes the maximum RC rules and the fast one the minimum.
if {$mode eq "extract"} {
  set rules [expr {$corner eq "ss" ? $::env(RCX_SLOW) : $::env(RCX_FAST)}]
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  # The header's date would make a repeated extraction of the same route a
  # different file, and the next stage's stamp hashes it (found in run
  # R14b), so the date is left out.
  exec sed -i {1,10s/^\*DATE .*/*DATE "not recorded"/} $spef
  exit
}

# -----------------------------------------------------------------------------
# Extracted timing, one mode and corner per session
# -----------------------------------------------------------------------------

read_liberty [expr {$corner eq "ss" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

read_spef $spef

set name   $report/final_${mode}_$corner
set setup  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold   [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set lines [list \
  [format "%-6s %-3s setup WNS %8.3f ns, TNS %10.3f ns, %d failing endpoints" $mode $corner \
    [expr {min(0, $setup)}] $tns [sta::endpoint_violation_count max]] \
  [format "%-6s %-3s hold  WNS %8.3f ns, TNS %10.3f ns, %d failing endpoints" $mode $corner \
    [expr {min(0, $hold)}] $hold_tns [sta::endpoint_violation_count min]] \
  [format "%-6s %-3s worst slack setup %8.3f ns, hold %8.3f ns" $mode $corner $setup $hold]]
set handle [open $name.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $name.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $name.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $name.paths.txt
