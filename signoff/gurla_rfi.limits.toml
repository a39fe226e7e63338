# ------------------------------------------------------------------------------
# gurla_rfi.limits.toml
# Gurla-RFI limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 13.333

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.4]

# scan shift, both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# down-converter, north edge
[[timing.port]]
name     = "dc_*"
modes    = ["func"]
input_ns = [0.0, 5.3]

# channelizer, south edge
[[timing.port]]
name      = "ch_*"
modes     = ["func"]
output_ns = [0.0, 6.0]

# monitor event link, east edge
[[timing.port]]
name      = "ev_*"
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

# ring, clocks, resets and scan on the west edge, and every port in shift
[[timing.port]]
name      = "*"
input_ns  = [0.0, 45.0]
output_ns = [0.0, 45.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 15

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_latency_cycles"
min    = 1040
max    = 1040

[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_pulse_spacing_cycles"
max    = 1300

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Base outline at 43% of the free core area, from the netlist frozen with the
# RTL: 633,407 um2 of standard cells and eight macros give a die of
# 3,548,789 um2. The bound leaves room for the die margin's shape at about 3:1
# and a small change of cell area in synthesis.
[[goal]]
figure = "die_area_um2"
max    = 3580000
