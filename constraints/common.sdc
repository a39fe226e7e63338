# -----------------------------------------------------------------------------
# common.sdc
# Uncertainty, derates, drive, load and crossings of both modes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Uncertainty and derates
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delays take twice the derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# -----------------------------------------------------------------------------
# Drive and load at every port
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# -----------------------------------------------------------------------------
# Slew limit
# -----------------------------------------------------------------------------

# The SRAM Liberty allows 0.04 ns of slew at address and mask pins, which no
# cell reaches, so those pins are held to this limit instead. OpenSTA takes a
# slew limit on the design only, and this one equals the cells' own. The flow
# holds the SRAM pins to 0.5 ns through its own copy of the SRAM Liberty.
set_max_transition 1.5 [current_design]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# Every crossing passes a two-stage synchronizer or is a word held stable
# until its synchronized request is acknowledged. Each path is bounded by one
# sample clock period, and its hold check has no meaning across the domains.
set sample_registers [all_registers -clock clk]
set ring_registers   [all_registers -clock ring_clk]
set_max_delay 13.333 -ignore_clock_latency -from $sample_registers -to $ring_registers
set_max_delay 13.333 -ignore_clock_latency -from $ring_registers -to $sample_registers
set_false_path -hold -from $sample_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $sample_registers

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, so they are bounded rather than timed against a clock.
# The input delays of 0 only give the timer a start for the bound.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 13.333 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
