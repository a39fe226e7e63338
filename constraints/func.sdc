# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints for gurla_rfi
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 100.0  [get_ports ring_clk]

# Test controls are held low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk]
set ring   [at_mean_arrival ring_clk]

# Down-converter, north edge
set dc_ports [get_ports {dc_data[*] dc_valid dc_sync}]
set_input_delay {*}$sample -max 5.3 $dc_ports
set_input_delay {*}$sample -min 0.0 $dc_ports

# Channelizer, south edge
set ch_ports [get_ports {ch_data[*] ch_valid ch_sync ch_cancelled[*] ch_uncancelled}]
set_output_delay {*}$sample -max 6.0 $ch_ports
set_output_delay {*}$sample -min 0.0 $ch_ports

# Monitor event link, east edge
set_input_delay  {*}$sample -max 7.0 [get_ports ev_ready]
set_input_delay  {*}$sample -min 0.0 [get_ports ev_ready]
set_output_delay {*}$sample -max 7.0 [get_ports {ev_data[*] ev_valid}]
set_output_delay {*}$sample -min 0.0 [get_ports {ev_data[*] ev_valid}]

# Ring, west edge
set_input_delay  {*}$ring -max 45.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 45.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_data[*] ring_out_valid}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# With scan_en low the chains carry no data, but the scan flops still check
# their scan inputs. The scan ports are bounded like asynchronous pins here
# and timed against the shift clocks in shift mode. The delays of 0 only give
# the timer a start and an end for the bounds.
set_input_delay  0.0 -clock ring_clk [get_ports {scan_in[0]}]
set_output_delay 0.0 -clock ring_clk [get_ports {scan_out[0]}]
set_input_delay  0.0 -clock clk [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay 0.0 -clock clk [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_max_delay 13.333 -from [get_ports {scan_in[*]}]
set_max_delay 13.333 -to   [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]
