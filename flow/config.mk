# -----------------------------------------------------------------------------
# config.mk
# Flow settings for gurla_rfi on sky130hd
# -----------------------------------------------------------------------------

DESIGN = gurla_rfi

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

CELL_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF   = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF   = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW   = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST   = $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYP    = $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_SLOW   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_FAST   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

SRAM_LARGE = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SMALL = sky130_sram_1kbyte_1rw1r_32x256_8
SRAMS      = $(SRAM_LARGE) $(SRAM_SMALL)

# Probe cells carry metal on every layer, and the lpflow cells belong to
# power-gated domains, which this block does not have.
DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
           sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* \
           sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* \
           sky130_fd_sc_hd__sedfxbp_*

# -----------------------------------------------------------------------------
# Threads
# -----------------------------------------------------------------------------

# Placement, repair and routing results depend on the thread count, so it is
# fixed. Two runs at seven threads share the fifteen cores of the build host.
THREADS = 7

# make signoff routes the base and the thin revision side by side, so the
# router takes seven threads too (R11's router, alone on fourteen, took
# 70 minutes for eleven passes).
ROUTE_THREADS = 7

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

RTL_FILES           = $(sort $(wildcard rtl/*.sv))
SYNTH_UNITS         = u_input u_delay u_detector u_tracker u_capture u_fit u_fit.u_generator \
                      u_fit.u_project u_fit.u_vector u_fit.u_divide_h u_fit.u_divide_v \
                      u_canceller u_event u_ring.u_node u_ring.u_sample
SYNTH_PERIOD_PS     = 13333
CLOCK_GATE_MIN_BITS = 4

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

UTILIZATION      = 43
UTILIZATION_THIN = 47

# The thin revision's centre channel is 38 um lower than the base's, and its
# global placer packs tighter (runs/place_thin.rst, section 6).
PLACE_DENSITY_THIN = 0.70

# Die margin around the core, in sites and rows
CORE_MARGIN_X = 12
CORE_MARGIN_Y = 4

# Macro rows, west to east. A gap list gives the west end and the gap after
# each macro, in um. The north row sets the core width, and the south row's
# east end takes what is left. Gaps up to NARROW_GAP get soft blockages.
# The south row starts 350 um from the west end: with 220 um the centre
# channel between u_dly_h0 and u_template held its cells at 74 to 81% and
# 97% of the global-route overflow, most of it pushed over those two macros
# (runs/west_end.rst).
NORTH_ROW    = u_dly_h0 u_dly_h1 u_dly_v0 u_dly_v1
NORTH_GAPS   = 28 254 85 85 28
SOUTH_ROW    = u_template u_cap_h u_model u_cap_v
SOUTH_GAPS   = 350 80 80 540
NORTH_ORIENT = MX
SOUTH_ORIENT = MX
NARROW_GAP   = 100

# Strip above the north row and margin below the south row, in um. Macro top
# edges lie MACRO_TOP_OFF above a multiple of MACRO_TOP_MOD.
INPUT_STRIP   = 21
SOUTH_MARGIN  = 5
MACRO_TOP_MOD = 6.9
MACRO_TOP_OFF = 0.8
MACRO_HALO    = 4
PIN_KEEPOUT_PINS = 4

# Depth of the strip along each macro pin edge that the routing diagnosis
# counts apart, in um
PIN_EDGE_DEPTH = 12

# Pins by edge, and none on the west or east edge this close to a south corner
PINS_NORTH     = dc_*
PINS_SOUTH     = ch_*
PINS_EAST      = ev_*
PINS_WEST      = clk ring_clk rst_n ring_rst_n ring_* test_mode scan_*
CORNER_KEEPOUT = 80
PIN_LAYER_HOR  = met3
PIN_LAYER_VER  = met2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

RAIL_WIDTH        = 0.48
MET4_WIDTH        = 1.6
MET4_PITCH        = 27.14
MET4_OFFSET       = 13.57
MET5_WIDTH        = 1.6
MET5_PITCH        = 27.2
MET5_OFFSET       = 13.6
SUPPLY_PIN_LENGTH = 4.0
TAP_DISTANCE      = 14

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The density caps hold rows back from the global placer, which then finds
# 0.50 too low for the free area and places the rest at a uniform density of
# its own (GPL-0302): 0.76 with the earlier caps, 0.65 with these.
# Routability-driven placement raised that further, since its estimate
# flagged 57% of all tiles, and it is off.
PLACE_DENSITY       = 0.62
PLACE_OVERFLOW      = 0.1
PLACE_TIMING_DRIVEN = 0
PLACE_ROUTABILITY   = 0
# Density screens (flow/global_place.tcl), 'x1,y1,x2,y2,percent' in um
PLACE_SCREENS       =
# Free sites kept on each side of every cell, by the global placer and by the
# legalizer. With the caps in place the legalizer cannot fit padded cells, and
# without them padding raised the overflow (runs/route_density.rst), so both
# are zero.
GLOBAL_PAD          = 0
DETAIL_PAD          = 0
# Units held by exclusive fences to the input strip and to the widest
# north-row gap, which reaches FENCE_GAP_DEPTH um into the centre channel
FENCE_STRIP_UNITS   =
FENCE_GAP_UNITS     =
FENCE_GAP_DEPTH     = 60
TREE_FANOUT         = 128
TREE_GROUP          = 16
TREE_UPPER_GROUP    = 4
# Scan enable spine along the centre channel (flow/detail_place.tcl):
# repeater spacing and the width of the stripe that each tap serves, in um,
# then the pins of a leaf buffer and the leaves of a branch buffer. A step of
# zero gives the scan enable the fanout tree above instead. Steps of 1,000
# and 1,100 um and stripes of 400 um were slower at the east end (Run record:
# scan enable distribution). On the 220 um south row the spine made
# functional setup worse on the first global route and its global-route
# stage stopped on GRT-0229, so it was off through run R13. On the 350 um
# south row, with clkbuf_8 sink buffers, its global-route stage ends with
# no overflow, functional setup at ss -1.392 ns (TNS -1.7) against -1.295
# (TNS -32) with the fanout tree, and shift setup at ss on the global routes
# -2.094 ns (TNS -3,781) against -4.170 (TNS -16,679) (trial SP1, Run
# record: clock tree buffers and scan enable spine).
SCAN_SPINE_STEP     = 800
SCAN_TAP_WIDTH      = 250
SCAN_LEAF_LOADS     = 12
SCAN_BRANCH_LOADS   = 7
# With 1, the clock gates' taps hang from a second line of repeaters beside
# the spine, which carries nothing else (0: on the spine with the others).
# With the repair after the clock tree below, shift setup at ss after the
# scan repair went from -1.679 to -1.323 ns (TNS -1,576 to -1,179) and on a
# fresh global route from -1.780 to -1.561 ns (trials RD1 and XR1, Run
# record: clock gate trees and ring clock alignment). Alone (trial XS1) its
# global-route stage ended at -7.210 ns, on one clock gate's enable net that
# the clock tree had left 0.52 pF long.
SCAN_GATE_SPINE     = 1
SCAN_CHAINS         = 8
SCAN_CHAINS_RING    = 1
SCAN_END_POOL       = 32
SCAN_END_REACH      = 240
SCAN_LANES          = 6
MIN_ROUTE_LAYER     = met1
MAX_ROUTE_LAYER     = met4

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The skew trim (flow/cts.tcl) takes the tree builder's delay chains out, puts
# repeaters on the trunks only, splits wide leaf nets and balances the built
# tree with delay cells. On the clock-tree database it brought the spread of
# clk's register arrivals at ss from 1.82 to 0.26 ns, but on the global routes
# single branches of its tree took up to 2 ns longer than the estimate, hold
# still missed by 0.53 ns at ss after the repair there, and the overflow after
# the repairs rose from 1,780 to 2,169 (Run record: clock tree skew of clk,
# section 4). It is
# off until the global routes keep the tree's balance.
CLOCK_TRIM = 0

# Buffers of the tree builder: the list that it chooses from, the root and
# the sink-cluster buffer. With clkbuf_16 for the sink clusters (its default
# from this list, runs R12 and R13) the global-route stage ended at -2.593 ns
# functional setup at ss after its repair (TNS -319); with clkbuf_8 at
# -1.295 ns (TNS -32), hold nearly met, the same overflow and density (trial
# CB1g, Run record: cell growth after placement and density, section 4).
# A smaller list and root saved up to 11,000 um2 but spread the register
# arrivals by 0.4 to 0.6 ns more (trials CB2 and CB3).
CLOCK_BUFFERS     = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CLOCK_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
CLOCK_SINK_BUFFER = sky130_fd_sc_hd__clkbuf_8

# A clock buffer that drives only register clock pins and lies further than
# this many um from their centre moves there after the tree is built
# (flow/cts.tcl; 0 leaves it out). At 50 um it moved 107 buffers and took
# the clock pins over 150 ps at tt on the clock-tree estimate from 63 to
# 20, but on the global routes after the antenna repair the hold repair
# found 969 endpoints at -1.117 ns at ss where it found 146 without the move,
# and setup ended at -1.001 ns with 143 endpoints failing (trial LP1, Run
# record: clock tree buffers and scan enable spine). It is off.
CLOCK_LEAF_PULL = 0

# Without the skew trim, a leaf net of the clock trees whose register clock
# pins span more than this many um (x plus y) is split into groups, each with
# a buffer of its own (flow/cts.tcl, wide leaf nets; 0 leaves it out). At 250
# um it takes the clock pins over 150 ps at tt on the clock-tree estimate
# from 66 to 2 or 3, but its global-route stages ended at -9.713, -1.543 and
# -5.975 ns functional setup at ss (trials LS1, LR1 and LR2, same record),
# so it is off.
CLOCK_LEAF_SPLIT = 0

# Each buffer under a clock gate takes the smallest size of CLOCK_BUFFERS at
# which the pins that it drives see at most this many ns of slew at ss on
# placement estimates (flow/cts.tcl; 0 keeps the tree builder's sizes). At
# 0.20 ns 678 of the gates' 875 buffers became smaller (9,092 um2), and the
# global-route stage ended at -0.334 ns functional setup at ss against
# -1.392 ns, with the west 600 um at 63.9% against 65.4% and the clock-pin
# slew on the clock-tree estimate unchanged (trials GS1 and GR1, Run record:
# clock gate trees and ring clock alignment).
CLOCK_GATED_SLEW = 0.20

# Delay cells after ring_clk's root buffer bring its mean register arrival at
# ss to this many ns before clk's, for scan_en's shift budget at the ring
# registers (flow/cts.tcl; empty leaves them out). Three cells took ring_clk
# from 2.188 to 4.919 ns against clk's 5.132 ns, and the shift miss after the
# scan repair from -1.621 ns (TNS -2,547) to -1.532 ns (TNS -1,088), with
# hold met (trial RA1, same record).
CLOCK_RING_LAG = 0.5

# repair_design after the clock tree, for the clock gates' enable nets that
# the tree builder's gate moves leave long (flow/cts.tcl; 0 leaves it out).
# It repaired 57 slew and 12 capacitance violations in the base (67 and 24 in
# the thin revision), and the global-route stage ended at -0.161 ns
# functional setup at ss (TNS -0.731) against -0.334 (trial RD1, same record).
CLOCK_REPAIR_DESIGN = 1

# Delay cells in front of a clock gate whose clock pin comes more than this
# many ns before its clock's mean register arrival at ss, as far as its
# registers stay within the clock's latest arrival (flow/cts.tcl; empty
# leaves the gates as built). At 0.5 ns 23 gates took 25 cells, clk's
# register arrivals at ss narrowed from 4.454-6.591 to 4.792-6.591 ns, and
# shift setup at ss after the scan repair went from -1.323 to -0.764 ns
# (TNS -1,179 to -693), on a fresh global route from -1.561 to -1.201 ns
# (TNS -1,751 to -2,011), with the global-route stage at -0.160 ns
# functional setup (trial GL2, Run record: clock gate trees and ring clock
# alignment). It moves clk's mean arrival later, so the total shift miss
# grows (trials GL2t and GL3, same record).
CLOCK_GATE_LIFT = 0.5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing, met1 to met4.
# The horizontal layers bind in the centre channel (met4 is 13 to 20% used).
# Less held back gives less overflow but more detailed-router shorts on the
# pin-access layers: in the first pass, met1 shorts were 71,619 at 0.05 0.05
# 0.0 0.0 (R8, zero overflow) and 61,383 at 0.10 0.10 0.05 0.0 (R9, 99
# overflowing gcells), and neither route converged. These are R6's values,
# the only ones under which a detailed route of this outline converged
# (R6a, 134 violations); they left 359 overflowing gcells on G13's placement
# (G12).
ROUTE_ADJUSTMENT = 0.15 0.15 0.10 0.10

# Congestion iterations of each global route. On the placement of T23 ten
# left 54 overflowing gcells, thirty none before the repair and 6 after its
# reroute, fifty 1, eighty none (G8, adjustments 0.05 0.05 0.0 0.0).
ROUTE_CONGESTION_ITERATIONS = 80
ROUTE_CRITICAL_NETS = 0

# Slew, capacitance and timing repair on the global routes, with an
# incremental reroute of the nets that it touched (1), or none (0). The thin
# revision's repair on its first route's detoured clock estimate left its
# placement unroutable (trial thgr3), so it leaves this repair to the ECO.
GLOBAL_ROUTE_REPAIR      = 1
GLOBAL_ROUTE_REPAIR_THIN = 0

# Global-route overflow up to which detailed routing still starts, counted
# on the guides that it follows. With the south row 350 um from the west
# end the first route has none and the repaired design 1 gcell (trial W1).
# The gate leaves room for a few gcells of the reroute of the repaired
# design, which the route stage runs first when ROUTE_FINAL_REROUTE is set.
ROUTE_MAX_OVERFLOW  = 100
# The thin revision's guides overflow in the west end of its centre channel
# before any antenna repair (151 gcells in trial T3). Its router stops after
# six passes and sign-off judges the result as it stands, so its gate is
# wider.
ROUTE_MAX_OVERFLOW_THIN = 200
ROUTE_FINAL_REROUTE = 1

# The antenna repair on the global routes treats a net as breaking the rule
# once its estimated ratio comes within this many percent of the limit.
ANTENNA_RATIO_MARGIN = 10

# The route stage repairs antennas once more on its full reroute, with this
# margin, before the detailed router starts (-1 leaves it out). On R11's
# guides (267 nets over the rule) a margin of 10 put in 1,246 diodes and
# left 7 nets, 20 put in 2,169 and left 8.
ROUTE_ANTENNA_MARGIN = 10
# In the thin revision's channel the margin's extra diodes cost more room
# than they save: on one set of guides a margin of 10 put in 3,410 diodes
# and left 343 overflowing gcells and 358 nets over the rule after routing
# again with them (trial T1), a margin of 0 put in 2,860 and left 105 and
# 373 (T3).
ROUTE_ANTENNA_MARGIN_THIN = 0

# The route stage routes again, alone, every clock net whose guides run
# over this many times its pin box plus 50 um (0 leaves it out).
ROUTE_CLOCK_DETOUR = 1.5

# The detailed router stops after ROUTE_ITERATIONS passes, whatever is left,
# so that routing, fill, GDS and sign-off end within about three hours on
# this machine (R6's first twelve passes took 1 h 45 min, R9's first ten
# 2 h 32 min). What is left
# stands in the route summary and in sign-off. Antennas are repaired on the
# global routes; the rounds after detailed routing run only with at most
# ANTENNA_MAX_VIOLATIONS router violations left, each on a third of the
# passes. The timing ECO's router runs passes 0 to ECO_ROUTE_ITERATIONS, and
# can reroute nets next to the ones that the ECO touched.
ROUTE_ITERATIONS       = 10

# The thin revision's passes take longer: in trial T13 its eleven passes took
# 232 minutes (passes 0 to 5 took 109 and left 23,880 violations, pass 10
# alone 47), and its ECO at the base's passes could not end within the
# session. So that make signoff builds both revisions side by side within
# about four hours, the thin revision's router stops after passes 0 to 5 and
# the ECO's router after passes 0 and 1 of each round. What is left stands in
# its route summary and sign-off.
ROUTE_ITERATIONS_THIN     = 5
ECO_ROUTE_ITERATIONS_THIN = 1

# The ECO's router passes cover the whole block. R10 ran it report-only, but
# on a copy of R10's route both rounds at passes 0 to 3 took 53 minutes on
# six router threads, met hold and took setup from -1.805 to -1.198 ns at ss
# (trial E10), so the repair is on again. On R11's route four passes a
# round left 3,815 violations where the route had 939; eight passes with
# the plan's slew repair left 1,376 and took setup at ss to -2.366 ns in
# 66 minutes (trial E11).
ECO_REPAIR             = 1
ECO_ROUTE_ITERATIONS   = 7

# Guides of the ECO's rerouted nets. A net with a pin outside its old
# guides (mostly at a cell that the legalizer moved) takes guides over its
# pin box, widened by ECO_GUIDE_MARGIN um (one gcell) on each side, on every
# routing layer; up to R17 it took the incremental global router's, which
# in the congested west ran far around (R17: u_tracker's _40604_ from 223.5
# to 2,079 um, functional setup at ss -0.488 to -3.605 ns). A touched net
# whose wire then runs more than twice its pin box's half perimeter (times
# sqrt(n/4) for n pins over 4) plus ECO_DETOUR_SLACK um is reported, as are
# such nets left by the route stage (29 on R17's route), and all keep their
# wires: routed again on their pin-box guides they took the router from 719
# to more than 1,400 violations (trials EG2 and EG3).
ECO_GUIDE_MARGIN       = 6.9
ECO_DETOUR_SLACK       = 100

ANTENNA_ROUNDS         = 1
ANTENNA_MAX_VIOLATIONS = 200
