# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift and capture constraints for gurla_rfi
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# test_mode is held high for the whole test. scan_en stays free, so that one
# mode times both shift and capture at the tester period.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk]
set ring   [at_mean_arrival ring_clk]

# The ring chain runs from scan_in[0] to scan_out[0], the others are on clk.
set sample_inputs [get_ports {dc_data[*] dc_valid dc_sync ev_ready scan_en
                              scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7]}]
set sample_outputs [get_ports {ch_data[*] ch_valid ch_sync ch_cancelled[*]
                               ch_uncancelled ev_data[*] ev_valid
                               scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                               scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid scan_in[0]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[0]}]

set_input_delay  {*}$sample -max 45.0 $sample_inputs
set_input_delay  {*}$sample -min 0.0  $sample_inputs
set_output_delay {*}$sample -max 45.0 $sample_outputs
set_output_delay {*}$sample -min 0.0  $sample_outputs
set_input_delay  {*}$ring   -max 45.0 $ring_inputs
set_input_delay  {*}$ring   -min 0.0  $ring_inputs
set_output_delay {*}$ring   -max 45.0 $ring_outputs
set_output_delay {*}$ring   -min 0.0  $ring_outputs
