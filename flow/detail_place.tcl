# -----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------

set_thread_count 8

read_db $::env(STAGE_DIR)/global_place.odb
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc

set block [ord::get_db_block]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_ROUTE_LAYER)
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports passes over inputs under case analysis, which the functional
# SDC puts on scan_en and test_mode. Both switch in test, so they get their
# buffers here.
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set masters [lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]]
  if {[llength $loads] == 1 && [string match *buf* $masters]} continue
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
    -buffer_name ${name}_port_buffer
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# repair_design passes over nets that case analysis holds. The functional
# SDC holds scan_en and test_mode, whose nets reach every scan flop and every
# bypass mux, so their constants are lifted for the repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Gain-based buffering builds balanced trees for the scan enable and the
# resets. Left to slew alone the repair strung one chain of twenty buffers
# across the die, and a plain fanout limit gave trees of weak buffers, which
# missed the shift mode by 16 and by 4.8 ns. Delay cells are left to the hold
# repair of later stages.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_design -buffer_gain $::env(REPAIR_BUFFER_GAIN)

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# The functional constants return before the timing repair, so that scan
# paths are not sized for a mode that the repair does not judge.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_worst_slack -max

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

# A tie cell beside some cells breaks the npc.2 spacing rule, so it keeps one
# free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
odb::dbBoolProperty_create $block legalized 1
write_db $::env(STAGE_DIR)/detail_place.odb
