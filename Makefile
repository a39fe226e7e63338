# -----------------------------------------------------------------------------
# Makefile
# Implementation flow and checks for gurla_rfi
# -----------------------------------------------------------------------------

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -ec

include flow/config.mk

BUILD_ROOT ?= build
BUILD      ?= $(BUILD_ROOT)/$(DESIGN)
THIN        = $(BUILD_ROOT)/$(DESIGN)_thin
VIEWS       = $(BUILD_ROOT)/views
STAMPS      = $(BUILD)/stamps
LOGS        = $(BUILD)/logs
REPORTS     = $(BUILD)/reports
NETLIST    ?= $(BUILD)/synth.v

VIEW_LIBS = $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lib)
VIEW_LEFS = $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

OPENROAD = openroad -no_init -no_splash -exit
SIGNOFF  = signoff

# $(call openroad,LOG,SCRIPT): the log keeps every line, errors included.
openroad = $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

export THREADS ROUTE_THREADS DESIGN TECH_LEF CELL_LEF LIB_SLOW LIB_FAST LIB_TYP RCX_SLOW RCX_FAST
export SRAM_LARGE SRAM_SMALL SRAMS DONT_USE RTL_FILES SYNTH_UNITS SYNTH_PERIOD_PS CLOCK_GATE_MIN_BITS
export UTILIZATION CORE_MARGIN_X CORE_MARGIN_Y NORTH_ROW NORTH_GAPS SOUTH_ROW SOUTH_GAPS
export NORTH_ORIENT SOUTH_ORIENT INPUT_STRIP SOUTH_MARGIN MACRO_TOP_MOD MACRO_TOP_OFF MACRO_HALO PIN_KEEPOUT_PINS PIN_EDGE_DEPTH
export NARROW_GAP PINS_NORTH PINS_SOUTH PINS_EAST PINS_WEST CORNER_KEEPOUT
export PIN_LAYER_HOR PIN_LAYER_VER RAIL_WIDTH MET4_WIDTH MET4_PITCH MET4_OFFSET
export MET5_WIDTH MET5_PITCH MET5_OFFSET SUPPLY_PIN_LENGTH TAP_DISTANCE PLACE_DENSITY PLACE_OVERFLOW PLACE_TIMING_DRIVEN PLACE_ROUTABILITY PLACE_SCREENS GLOBAL_PAD DETAIL_PAD TREE_FANOUT TREE_GROUP TREE_UPPER_GROUP
export SCAN_SPINE_STEP SCAN_TAP_WIDTH SCAN_LEAF_LOADS SCAN_BRANCH_LOADS SCAN_GATE_SPINE CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SINK_BUFFER CLOCK_LEAF_PULL CLOCK_LEAF_SPLIT CLOCK_GATED_SLEW CLOCK_RING_LAG CLOCK_REPAIR_DESIGN CLOCK_GATE_LIFT
export SCAN_CHAINS SCAN_CHAINS_RING SCAN_END_POOL SCAN_END_REACH SCAN_LANES FENCE_STRIP_UNITS FENCE_GAP_UNITS FENCE_GAP_DEPTH MIN_ROUTE_LAYER MAX_ROUTE_LAYER ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ROUTE_CRITICAL_NETS GLOBAL_ROUTE_REPAIR ANTENNA_RATIO_MARGIN ROUTE_ANTENNA_MARGIN ROUTE_CLOCK_DETOUR ROUTE_MAX_OVERFLOW ROUTE_FINAL_REROUTE ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MAX_VIOLATIONS ECO_REPAIR ECO_ROUTE_ITERATIONS ECO_GUIDE_MARGIN ECO_DETOUR_SLACK CLOCK_TRIM
export STAGE_DIR = $(BUILD)
export REPORT_DIR = $(REPORTS)
export SRAM_LIBS = $(VIEW_LIBS)
export SRAM_LEFS = $(VIEW_LEFS)
export ABC_SCRIPT = flow/abc.script

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call stage,NAME,OUTPUT,INPUT FILES,VARIABLES,COMMAND)
# The command runs when the output is missing or when the hash of the input
# files, the named variables and the command itself differs from the one kept
# for the last run. File dates play no part, so a fresh checkout or a touched
# file rebuilds nothing whose inputs are the same. The build folder's own path
# is left out of the command's hash, so that a trial built in another folder
# and moved into place keeps its stamps.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@hash=$$( { cat $(3); $(foreach name,$(4),echo '$(name)=$($(name))';) printf '%s' '$(subst ','\'',$(subst $(BUILD)/,BUILD/,$(5)))'; } | sha256sum | cut -c1-64 ); \
	stamp=$(STAMPS)/$(1).sha256; \
	if [[ -f $(2) && "$$(cat $$stamp 2>/dev/null)" == "$$hash" ]]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running"; \
	  $(5); \
	  echo "$$hash" > $$stamp; \
	fi
endef

PYTHON_EXE ?= python3

.PHONY: density-map overflow-sites overflow-sites-bad macro-views views synth floorplan pdn global-place place cts scan-repair global-route route eco eco-bad final gds clock-report clock-report-bad reset-skew reset-skew-bad views reports paths picture picture-routed \
        ci-flow check-floorplan check-floorplan-bad bench scan-netlist scan-sim scan-sim-bad xcheck xcheck-bad \
        signoff signoff-ci signoff-early clean

# -----------------------------------------------------------------------------
# Run-time views
# -----------------------------------------------------------------------------

# The SRAM Liberty limits address and mask pins to 0.04 ns of slew, which no
# cell meets and which stops repair_design. The copy holds them to 0.5 ns, the
# macro's default limit. The SRAM LEF has no antenna values, so its copy gives
# every input a gate area.
macro-views:
	$(call stage,macro_views,$(lastword $(VIEW_LEFS)),$(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(macro).lef),SRAMS, \
	  mkdir -p $(VIEWS); \
	  for macro in $(SRAMS); do \
	    sed -e 's/^\( *max_transition *: *\)0\.04 *;/\10.5 ;/' $(SRAM_DIR)/lib/$${macro}_TT_1p8V_25C.lib > $(VIEWS)/$$macro.lib; \
	    awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_DIR)/lef/$$macro.lef > $(VIEWS)/$$macro.lef; \
	  done)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: macro-views
	$(call stage,synth,$(BUILD)/synth.v,$(RTL_FILES) flow/synth.tcl flow/abc.script $(VIEW_LIBS),RTL_FILES SYNTH_UNITS SYNTH_PERIOD_PS CLOCK_GATE_MIN_BITS DONT_USE LIB_SLOW, \
	  yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl; \
	  grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -3)

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------

FLOORPLAN_VARIABLES = UTILIZATION CORE_MARGIN_X CORE_MARGIN_Y NORTH_ROW NORTH_GAPS SOUTH_ROW \
                      SOUTH_GAPS NORTH_ORIENT SOUTH_ORIENT INPUT_STRIP SOUTH_MARGIN MACRO_TOP_MOD MACRO_TOP_OFF \
                      MACRO_HALO PIN_KEEPOUT_PINS NARROW_GAP PINS_NORTH PINS_SOUTH PINS_EAST PINS_WEST CORNER_KEEPOUT \
                      PIN_LAYER_HOR PIN_LAYER_VER TAP_DISTANCE DONT_USE THREADS \
                     

floorplan: $(if $(filter $(BUILD)/synth.v,$(NETLIST)),synth,macro-views)
	$(call stage,floorplan,$(BUILD)/floorplan.odb,$(NETLIST) flow/floorplan.tcl $(VIEW_LEFS),$(FLOORPLAN_VARIABLES), \
	  NETLIST=$(NETLIST) $(call openroad,floorplan,flow/floorplan.tcl); \
	  grep -E "^(outline|core|utilization)" $(LOGS)/floorplan.log)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/pdn.odb,$(BUILD)/floorplan.odb flow/pdn.tcl,RAIL_WIDTH MET4_WIDTH MET4_PITCH MET4_OFFSET MET5_WIDTH MET5_PITCH MET5_OFFSET SUPPLY_PIN_LENGTH THREADS, \
	  $(call openroad,pdn,flow/pdn.tcl))

global-place: pdn
	$(call stage,global_place,$(BUILD)/global_place.odb,$(BUILD)/pdn.odb flow/global_place.tcl flow/regions.tcl $(SDC_FILES),PLACE_DENSITY PLACE_OVERFLOW PLACE_TIMING_DRIVEN PLACE_ROUTABILITY PLACE_SCREENS GLOBAL_PAD SCAN_CHAINS SCAN_CHAINS_RING SCAN_END_POOL SCAN_END_REACH SCAN_LANES FENCE_STRIP_UNITS FENCE_GAP_UNITS FENCE_GAP_DEPTH NORTH_ROW SOUTH_ROW MIN_ROUTE_LAYER MAX_ROUTE_LAYER DONT_USE THREADS, \
	  $(call openroad,global_place,flow/global_place.tcl); \
	  grep -E "^chain" $(LOGS)/global_place.log)

place: global-place
	$(call stage,detail_place,$(BUILD)/detail_place.odb,$(BUILD)/global_place.odb flow/detail_place.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES),DONT_USE TREE_FANOUT TREE_GROUP TREE_UPPER_GROUP SCAN_SPINE_STEP SCAN_TAP_WIDTH SCAN_LEAF_LOADS SCAN_BRANCH_LOADS SCAN_GATE_SPINE NORTH_ROW SOUTH_ROW DETAIL_PAD THREADS, \
	  $(call openroad,detail_place,flow/detail_place.tcl))

# -----------------------------------------------------------------------------
# Clock trees and routing
# -----------------------------------------------------------------------------

cts: place
	$(call stage,cts,$(BUILD)/cts.odb,$(BUILD)/detail_place.odb flow/cts.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES) $(VIEW_LIBS),DETAIL_PAD DONT_USE LIB_SLOW LIB_FAST MIN_ROUTE_LAYER MAX_ROUTE_LAYER CLOCK_TRIM CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SINK_BUFFER CLOCK_LEAF_PULL CLOCK_LEAF_SPLIT CLOCK_GATED_SLEW CLOCK_RING_LAG CLOCK_REPAIR_DESIGN CLOCK_GATE_LIFT THREADS, \
	  $(call openroad,cts,flow/cts.tcl); \
	  cat $(REPORTS)/cts_timing.txt)

# Shift-mode repair follows in a session of its own, with the shift SDC alone.
scan-repair: cts
	$(call stage,scan_repair,$(BUILD)/scan_repair.odb,$(BUILD)/cts.odb flow/scan_repair.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES) $(VIEW_LIBS),DETAIL_PAD DONT_USE LIB_SLOW LIB_FAST MIN_ROUTE_LAYER MAX_ROUTE_LAYER THREADS, \
	  $(call openroad,scan_repair,flow/scan_repair.tcl); \
	  cat $(REPORTS)/scan_repair_timing.txt)

global-route: scan-repair
	$(call stage,global_route,$(BUILD)/global_route.odb,$(BUILD)/scan_repair.odb flow/global_route.tcl flow/gcell_overflow.tcl flow/antenna_repair.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES),DETAIL_PAD DONT_USE LIB_SLOW LIB_FAST MIN_ROUTE_LAYER MAX_ROUTE_LAYER ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS ROUTE_CRITICAL_NETS ANTENNA_RATIO_MARGIN GLOBAL_ROUTE_REPAIR THREADS, \
	  $(call openroad,global_route,flow/global_route.tcl); \
	  cat $(REPORTS)/global_route_timing.txt)

route: global-route
	$(call stage,detail_route,$(BUILD)/route.odb,$(BUILD)/global_route.odb flow/detail_route.tcl flow/route_antennas.tcl flow/gcell_overflow.tcl flow/antenna_repair.tcl flow/rc.tcl $(SDC_FILES) $(VIEW_LIBS),ROUTE_MAX_OVERFLOW ROUTE_FINAL_REROUTE ROUTE_ANTENNA_MARGIN ROUTE_CLOCK_DETOUR DETAIL_PAD ROUTE_ADJUSTMENT ROUTE_CONGESTION_ITERATIONS LIB_SLOW LIB_FAST MIN_ROUTE_LAYER MAX_ROUTE_LAYER ROUTE_ITERATIONS ANTENNA_ROUNDS ANTENNA_MAX_VIOLATIONS ROUTE_THREADS, \
	  $(call openroad,detail_route,flow/detail_route.tcl); \
	  $(call openroad,route_antennas,flow/route_antennas.tcl); \
	  cat $(REPORTS)/route_summary.txt)

# -----------------------------------------------------------------------------
# Fill, extraction, final timing and GDS
# -----------------------------------------------------------------------------

FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
CELL_GDS   = $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS   = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export FILL_CELLS

# The routed database is extracted at both corners. Each round of the timing
# ECO (func, then shift) plans its repair on a copy without detailed wires,
# replays the changes on the routed database, routes the touched nets again
# and extracts the result for the next round (flow/eco.tcl).
eco: route
	$(call stage,eco_extract,$(BUILD)/route_ff.spef,$(BUILD)/route.odb flow/eco.tcl,RCX_SLOW RCX_FAST THREADS, \
	  for corner in ss ff; do \
	    MODE=extract CORNER=$$corner ECO_IN=$(BUILD)/route.odb ECO_SPEF=$(BUILD)/route \
	      $(call openroad,eco_extract_$$corner,flow/eco.tcl); \
	  done)
	$(call stage,eco,$(BUILD)/eco.odb,$(BUILD)/route.odb $(BUILD)/route_ss.spef $(BUILD)/route_ff.spef flow/eco.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES) $(VIEW_LIBS),LIB_SLOW LIB_FAST RCX_SLOW RCX_FAST DONT_USE DETAIL_PAD MIN_ROUTE_LAYER MAX_ROUTE_LAYER ROUTE_ADJUSTMENT ECO_ROUTE_ITERATIONS ECO_GUIDE_MARGIN ECO_DETOUR_SLACK THREADS ROUTE_THREADS ECO_REPAIR, \
	  rm -f $(REPORTS)/eco_func.txt $(REPORTS)/eco_shift.txt; \
	  input=route; \
	  for mode in func shift; do \
	    if [[ $$mode == func ]]; then output=eco_func; else output=eco; fi; \
	    export ECO_MODE=$$mode ECO_CHANGES=$(BUILD)/eco_$$mode.changes; \
	    MODE=plan ECO_IN=$(BUILD)/$$input.odb ECO_SPEF=$(BUILD)/$$input \
	      $(call openroad,eco_plan_$$mode,flow/eco.tcl); \
	    MODE=apply ECO_IN=$(BUILD)/$$input.odb ECO_OUT=$(BUILD)/$$output.odb \
	      $(call openroad,eco_apply_$$mode,flow/eco.tcl); \
	    for corner in ss ff; do \
	      MODE=extract CORNER=$$corner ECO_IN=$(BUILD)/$$output.odb ECO_SPEF=$(BUILD)/$$output \
	        $(call openroad,eco_extract_$${output}_$$corner,flow/eco.tcl); \
	    done; \
	    input=$$output; \
	  done; \
	  for mode in func shift; do \
	    MODE=timing ECO_MODE=$$mode ECO_IN=$(BUILD)/eco.odb ECO_SPEF=$(BUILD)/eco \
	      $(call openroad,eco_timing_$$mode,flow/eco.tcl); \
	  done; \
	  cat $(REPORTS)/eco_func.txt $(REPORTS)/eco_shift.txt \
	    $(REPORTS)/eco_result_func.txt $(REPORTS)/eco_result_shift.txt > $(REPORTS)/eco_summary.txt; \
	  cat $(REPORTS)/eco_summary.txt)

# The replay must refuse a change list that names a master the libraries do
# not hold.
eco-bad: eco
	@rm -rf $(BUILD)/eco_bad
	@mkdir -p $(BUILD)/eco_bad
	@awk '!done && $$1 == "cell" { $$3 = "sky130_fd_sc_hd__buf_0"; done = 1 } { print }' \
	  $(BUILD)/eco_func.changes > $(BUILD)/eco_bad/func.changes
	@grep -q "^cell [^ ]* sky130_fd_sc_hd__buf_0 " $(BUILD)/eco_bad/func.changes
	@! MODE=apply ECO_MODE=func ECO_IN=$(BUILD)/route.odb ECO_OUT=$(BUILD)/eco_bad/eco_func.odb \
	  ECO_CHANGES=$(BUILD)/eco_bad/func.changes REPORT_DIR=$(BUILD)/eco_bad \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/eco_bad/apply.log 2>&1
	@grep "eco: master sky130_fd_sc_hd__buf_0 of .* not found" $(BUILD)/eco_bad/apply.log
	@echo "eco refused $(BUILD)/eco_bad/func.changes"

final: eco
	$(call stage,final,$(BUILD)/final.odb,$(BUILD)/eco.odb flow/final.tcl,FILL_CELLS THREADS, \
	  MODE=fill $(call openroad,final_fill,flow/final.tcl))
	$(call stage,extract,$(BUILD)/final_ff.spef,$(BUILD)/final.odb flow/final.tcl,RCX_SLOW RCX_FAST THREADS, \
	  for corner in ss ff; do \
	    MODE=extract CORNER=$$corner $(call openroad,final_extract_$$corner,flow/final.tcl); \
	  done)
	$(call stage,final_reports,$(REPORTS)/final_summary.txt,$(BUILD)/final.odb $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef flow/final.tcl $(SDC_FILES),LIB_SLOW LIB_FAST THREADS, \
	  for mode in func shift; do \
	    for corner in ss ff; do \
	      MODE=$$mode CORNER=$$corner $(call openroad,final_$${mode}_$$corner,flow/final.tcl); \
	    done; \
	  done; \
	  cat $(REPORTS)/route_summary.txt $(REPORTS)/final_*_??.txt > $(REPORTS)/final_summary.txt; \
	  cat $(REPORTS)/final_summary.txt)

# KLayout reads the LEF files relative to the DEF, so the technology file is
# written beside it.
gds: final
	$(call stage,gds,$(BUILD)/final.gds,$(BUILD)/final.def $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS) $(CELL_GDS) $(SRAM_GDS),THREADS, \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(BUILD)/klayout.lyt \
	    --lef-files $(abspath $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS)) --reference-dir $(abspath $(BUILD)) \
	    > $(LOGS)/gds.log 2>&1; \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(BUILD)/final.def) \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$(abspath $(BUILD)/final.gds) -rd tech_file=$(abspath $(BUILD)/klayout.lyt) \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }; \
	  grep -E "ERROR|orphan|matching" $(LOGS)/gds.log)

# -----------------------------------------------------------------------------
# Clock trees on the final database
# -----------------------------------------------------------------------------

CONSTRAINT_DIR ?= constraints

# Every mode and corner is reported, and the target fails after them if any
# of them failed.
clock-report: final
	@status=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    rm -f $(REPORTS)/clocks_$${mode}_$$corner.txt; \
	    MODE=$$mode CORNER=$$corner CONSTRAINT_DIR=$(CONSTRAINT_DIR) \
	      $(OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	    cat $(REPORTS)/clocks_$${mode}_$$corner.txt 2>/dev/null \
	      || { tail -5 $(LOGS)/clock_report_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The copy of the constraints limits every pin to 0.05 ns, which no clock
# pin meets. The report must refuse it.
clock-report-bad: final
	@rm -rf $(BUILD)/tight_constraints
	@cp -r constraints $(BUILD)/tight_constraints
	@sed -i 's/^set_max_transition [0-9.]* \[current_design\]/set_max_transition 0.05 [current_design]/' \
	  $(BUILD)/tight_constraints/common.sdc
	@grep -q "^set_max_transition 0.05 \[current_design\]" $(BUILD)/tight_constraints/common.sdc
	@! MODE=func CORNER=ss CONSTRAINT_DIR=$(BUILD)/tight_constraints REPORT_DIR=$(BUILD)/tight_constraints \
	  $(OPENROAD) flow/clock_report.tcl > $(BUILD)/tight_constraints/clock_report.log 2>&1
	@grep -q "^FAIL clock-pin slew" $(BUILD)/tight_constraints/clock_report.log
	@echo "clock-report refused $(BUILD)/tight_constraints with a 0.05 ns limit"

# -----------------------------------------------------------------------------
# Views of the block
# -----------------------------------------------------------------------------

VIEW_DIR = $(BUILD)/views
export VIEW_DIR

views: gds
	$(call stage,views,$(VIEW_DIR)/$(DESIGN)_ff.lib,$(BUILD)/final.odb $(BUILD)/final_ss.spef $(BUILD)/final_ff.spef flow/views.tcl $(SDC_FILES),LIB_SLOW LIB_FAST THREADS, \
	  mkdir -p $(VIEW_DIR); \
	  for part in abstract sdc_func sdc_shift model_ss model_ff; do \
	    VIEW_PART=$$part $(call openroad,views_$$part,flow/views.tcl); \
	  done; \
	  cp $(BUILD)/final.gds $(VIEW_DIR)/$(DESIGN).gds; \
	  ls $(VIEW_DIR))

# -----------------------------------------------------------------------------
# Reports and picture
# -----------------------------------------------------------------------------

reports: place
	$(call stage,reports,$(REPORTS)/summary.txt,$(BUILD)/detail_place.odb flow/reports.tcl flow/regions.tcl flow/rc.tcl $(SDC_FILES),NORTH_ROW SOUTH_ROW MIN_ROUTE_LAYER MAX_ROUTE_LAYER ROUTE_ADJUSTMENT THREADS, \
	  for mode in func shift; do \
	    for corner in ss ff; do \
	      MODE=$$mode CORNER=$$corner $(call openroad,reports_$${mode}_$$corner,flow/reports.tcl); \
	    done; \
	  done; \
	  MODE=congestion $(call openroad,reports_congestion,flow/reports.tcl); \
	  { cat $(REPORTS)/timing_*_??.txt $(REPORTS)/regions.txt; grep -E "^Total|overflow" $(REPORTS)/global_route.txt | tail -8; } > $(REPORTS)/summary.txt; \
	  cat $(REPORTS)/summary.txt)

# Slack of the paths that the plan names: SRAM reads, accumulator loops and
# multiplier stages, at ss in the functional mode.
paths: place
	@$(call openroad,named_paths,flow/named_paths.tcl)
	@grep -E "^(read|pins|accumulator|multiplier|canceller)" $(LOGS)/named_paths.log | tee $(REPORTS)/named_paths.txt

# KLayout finds LEF files relative to the DEF, so their paths are absolute.
picture: reports
	klayout -b -r flow/picture.py -rd layout_def=$(BUILD)/detail_place.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS))" \
	  -rd congestion=$(REPORTS)/congestion.rpt \
	  -rd placement_png=runs/$(notdir $(BUILD))_placement.png \
	  -rd congestion_png=runs/$(notdir $(BUILD))_congestion.png

# The routed block from the final DEF, supply straps above met4 hidden.
picture-routed: final
	klayout -b -r flow/picture.py -rd layout_def=$(BUILD)/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS))" \
	  -rd congestion= -rd congestion_png= \
	  -rd placement_png=runs/$(notdir $(BUILD))_routed.png

# -----------------------------------------------------------------------------
# Routing diagnosis
# -----------------------------------------------------------------------------

.PHONY: diagnose diagnose-routed diagnose-bad diagnose-routed-bad

DIAGNOSE_LEFS = $(abspath $(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS))

# $(call diagnose,STAGE,DATABASE,MARKERS,ROUTER SUMMARY,ROUTER LOG,OUTPUT PREFIX,PICTURE)
# The database, reports and log are read as they stand and never rebuilt,
# and a missing one fails.
define diagnose
	@for file in $(2) $(3) $(4) $(5); do \
	  [[ -f $$file ]] || { echo "diagnose: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(LOGS) $(dir $(6)) runs
	@DIAGNOSE_STAGE=$(1) DIAGNOSE_ODB=$(2) DIAGNOSE_MARKERS=$(3) DIAGNOSE_CHECK=$(4) DIAGNOSE_LOG=$(5) \
	  DIAGNOSE_OUT=$(6) DIAGNOSE_RTL=rtl/$(DESIGN).sv $(call openroad,diagnose_$(1),flow/diagnose.tcl)
	@klayout -b -r flow/picture.py -rd layout_def=$(6).def -rd lefs="$(DIAGNOSE_LEFS)" \
	  -rd congestion= -rd placement_png= -rd diagnosis=$(6).drawing -rd diagnosis_png=$(7) \
	  -rd title="$(notdir $(BUILD)) $(subst _, ,$(1))" > $(LOGS)/diagnose_$(1)_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/diagnose_$(1)_picture.log; exit 1; }
	@cat $(6).txt
	@tail -1 $(LOGS)/diagnose_$(1)_picture.log
endef

# The routed database is diagnosed too where it exists.
diagnose:
	$(call diagnose,global_route,$(BUILD)/global_route.odb,$(REPORTS)/global_route_congestion.rpt,$(REPORTS)/global_route_repaired.txt,,$(REPORTS)/diagnose_global_route,runs/$(notdir $(BUILD))_diagnose_global_route.png)
	@if [[ -f $(BUILD)/route.odb ]]; then $(MAKE) --no-print-directory diagnose-routed; fi

diagnose-routed:
	$(call diagnose,route,$(BUILD)/route.odb,$(REPORTS)/route_drc.rpt,$(REPORTS)/route_summary.txt,$(LOGS)/detail_route.log,$(REPORTS)/diagnose_route,runs/$(notdir $(BUILD))_diagnose_route.png)

# Global-route overflow by site: over each macro (zero-capacity gcells that
# the router pushed nets across) and elsewhere, and by bin, with the nets
# that cross the macros most. OVERFLOW_KIND=route counts the detailed
# router's violations the same way (OVERFLOW_ODB=$(BUILD)/route.odb
# OVERFLOW_REPORT=$(REPORTS)/route_drc.rpt). Reads the database and the
# report as they stand.
OVERFLOW_KIND   ?= congestion
OVERFLOW_ODB    ?= $(BUILD)/global_route.odb
OVERFLOW_REPORT ?= $(REPORTS)/global_route_congestion.rpt
OVERFLOW_TOP    ?= 12
OVERFLOW_BIN    ?= 250 110
OVERFLOW_OUT    ?= $(REPORTS)/overflow_sites_$(OVERFLOW_KIND).txt
OVERFLOW_BAD     = $(BUILD)/overflow_bad

# Cell density by 100 um bin and cell area by class on one database, with the
# density and classes inside DENSITY_BOX ('x1 y1 x2 y2' in um) when it is set
# (flow/density_map.tcl).
DENSITY_ODB  ?= $(BUILD)/global_route.odb
DENSITY_STEP ?= 100
DENSITY_BOX  ?=

density-map:
	@mkdir -p $(LOGS)
	@DENSITY_ODB=$(DENSITY_ODB) DENSITY_STEP=$(DENSITY_STEP) DENSITY_BOX="$(DENSITY_BOX)" \
	  $(call openroad,density_map,flow/density_map.tcl)
	@grep -E "^(density|map|area|box)" $(LOGS)/density_map.log

overflow-sites:
	@mkdir -p $(REPORTS)
	@mkdir -p $(LOGS)
	@OVERFLOW_KIND=$(OVERFLOW_KIND) OVERFLOW_ODB=$(OVERFLOW_ODB) OVERFLOW_REPORT=$(OVERFLOW_REPORT) \
	  OVERFLOW_TOP=$(OVERFLOW_TOP) OVERFLOW_BIN="$(OVERFLOW_BIN)" OVERFLOW_OUT=$(OVERFLOW_OUT) \
	  $(OPENROAD) flow/overflow_sites.tcl > $(LOGS)/overflow_sites.log 2>&1 \
	  || { tail -5 $(LOGS)/overflow_sites.log; exit 1; }
	@cat $(OVERFLOW_OUT)

# A copy cut inside a marker and a copy with one marker's capacity left out:
# the count must refuse both.
overflow-sites-bad:
	@rm -rf $(OVERFLOW_BAD)
	@mkdir -p $(OVERFLOW_BAD)
	@[[ -f $(OVERFLOW_REPORT) ]] || { echo "overflow-sites-bad: $(OVERFLOW_REPORT) not found"; exit 1; }
	@awk '/^violation type:/ { n++ } n == 3 && /bbox/ { exit } { print }' $(OVERFLOW_REPORT) > $(OVERFLOW_BAD)/cut.rpt
	@awk '/comment: capacity:/ && !done { sub(/capacity:[0-9]+ /, ""); done = 1 } { print }' $(OVERFLOW_REPORT) > $(OVERFLOW_BAD)/nocap.rpt
	@! cmp -s $(OVERFLOW_REPORT) $(OVERFLOW_BAD)/nocap.rpt
	@for case in cut nocap; do \
	  ! OVERFLOW_KIND=congestion OVERFLOW_ODB=$(OVERFLOW_ODB) OVERFLOW_REPORT=$(OVERFLOW_BAD)/$$case.rpt \
	    OVERFLOW_TOP=1 OVERFLOW_BIN="$(OVERFLOW_BIN)" OVERFLOW_OUT=$(OVERFLOW_BAD)/$$case.txt \
	    $(OPENROAD) flow/overflow_sites.tcl > $(OVERFLOW_BAD)/$$case.log 2>&1 || exit 1; \
	  grep "^ERROR overflow_sites:" $(OVERFLOW_BAD)/$$case.log || exit 1; \
	done
	@echo "overflow-sites refused $(OVERFLOW_BAD)/cut.rpt and $(OVERFLOW_BAD)/nocap.rpt"

# Two broken copies of the congestion report: one cut in the middle of a
# line, and one whose markers of one direction are all left out, so that it
# no longer agrees with the router's table. The diagnosis must refuse both.
DIAGNOSE_BAD = $(BUILD)/diagnose_bad

diagnose-bad:
	@rm -rf $(DIAGNOSE_BAD)
	@mkdir -p $(DIAGNOSE_BAD)
	@report=$(REPORTS)/global_route_congestion.rpt; \
	[[ -f $$report ]] || { echo "diagnose-bad: $$report not found"; exit 1; }; \
	head -c $$(( $$(stat -c %s $$report) / 2 )) $$report > $(DIAGNOSE_BAD)/cut.rpt; \
	[[ "$$(tail -c 1 $(DIAGNOSE_BAD)/cut.rpt | od -An -c | tr -d ' ')" != '\n' ]]; \
	awk '/^violation type:/ { keep = ($$0 !~ /Horizontal/) } keep' $$report > $(DIAGNOSE_BAD)/short.rpt; \
	[[ $$(grep -c '^violation type: Horizontal' $(DIAGNOSE_BAD)/short.rpt) -eq 0 && \
	   $$(grep -c '^violation type: Vertical' $(DIAGNOSE_BAD)/short.rpt) -gt 0 ]]
	@for case in cut short; do \
	  ! DIAGNOSE_STAGE=global_route DIAGNOSE_ODB=$(BUILD)/global_route.odb DIAGNOSE_MARKERS=$(DIAGNOSE_BAD)/$$case.rpt \
	    DIAGNOSE_CHECK=$(REPORTS)/global_route_repaired.txt DIAGNOSE_LOG= \
	    DIAGNOSE_OUT=$(DIAGNOSE_BAD)/$$case DIAGNOSE_RTL=rtl/$(DESIGN).sv \
	    $(OPENROAD) flow/diagnose.tcl > $(DIAGNOSE_BAD)/$$case.log 2>&1 || exit 1; \
	  grep "^ERROR diagnose:" $(DIAGNOSE_BAD)/$$case.log || exit 1; \
	done
	@echo "diagnose refused $(DIAGNOSE_BAD)/cut.rpt and $(DIAGNOSE_BAD)/short.rpt"

# The same for the router's report, cut in the middle of a line.
diagnose-routed-bad:
	@rm -rf $(DIAGNOSE_BAD)_routed
	@mkdir -p $(DIAGNOSE_BAD)_routed
	@report=$(REPORTS)/route_drc.rpt; \
	[[ -f $$report && -f $(BUILD)/route.odb ]] || { echo "diagnose-routed-bad: $$report or $(BUILD)/route.odb not found"; exit 1; }; \
	head -c $$(( $$(stat -c %s $$report) / 2 )) $$report > $(DIAGNOSE_BAD)_routed/cut.rpt; \
	[[ "$$(tail -c 1 $(DIAGNOSE_BAD)_routed/cut.rpt | od -An -c | tr -d ' ')" != '\n' ]]
	@! DIAGNOSE_STAGE=route DIAGNOSE_ODB=$(BUILD)/route.odb DIAGNOSE_MARKERS=$(DIAGNOSE_BAD)_routed/cut.rpt \
	  DIAGNOSE_CHECK=$(REPORTS)/route_summary.txt DIAGNOSE_LOG=$(LOGS)/detail_route.log \
	  DIAGNOSE_OUT=$(DIAGNOSE_BAD)_routed/cut DIAGNOSE_RTL=rtl/$(DESIGN).sv \
	  $(OPENROAD) flow/diagnose.tcl > $(DIAGNOSE_BAD)_routed/cut.log 2>&1
	@grep "^ERROR diagnose:" $(DIAGNOSE_BAD)_routed/cut.log
	@echo "diagnose refused $(DIAGNOSE_BAD)_routed/cut.rpt"

# -----------------------------------------------------------------------------
# Thin revision
# -----------------------------------------------------------------------------

include flow/thin.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci-flow: global-place
	@for mode in func shift; do \
	  MODE=$$mode $(call openroad,ci_checks_$$mode,flow/ci_checks.tcl); \
	  grep -E "^(ci|FAIL)" $(LOGS)/ci_checks_$$mode.log; \
	done

CHECK_ODB ?= $(BUILD)/global_place.odb

check-floorplan:
	@mkdir -p $(LOGS)
	@CHECK_ODB=$(CHECK_ODB) $(call openroad,check_floorplan,flow/check_floorplan.tcl)
	@grep -E "^(FAIL|check_floorplan)" $(LOGS)/check_floorplan.log

# The settings in the case put the event link on the north edge. The check
# must refuse them and say why.
check-floorplan-bad:
	@! $(MAKE) --no-print-directory check-floorplan SETTINGS_CASE=tests/cases/floorplan_wrong_pin_side.mk
	@grep -q "^FAIL pin side" $(LOGS)/check_floorplan.log
	@echo "check-floorplan refused tests/cases/floorplan_wrong_pin_side.mk"

ifdef SETTINGS_CASE
include $(SETTINGS_CASE)
endif

bench:
	tb/run_bench.sh

# -----------------------------------------------------------------------------
# Scan and four-state simulation
# -----------------------------------------------------------------------------

SCAN_ODB       ?= $(BUILD)/detail_place.odb
SCAN_CHAIN_LOG ?= $(LOGS)/global_place.log
SCAN_DIR        = $(BUILD)/scan
XCHECK_DIR      = $(BUILD_ROOT)/xcheck

# The placed database is read, never rebuilt, and the chain lengths come from
# the stitching lines of the same run.
scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_ODB) || { echo "scan-sim: $(SCAN_ODB) not found"; exit 1; }
	@SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/$(DESIGN).v \
	  $(OPENROAD) flow/scan_netlist.tcl > $(SCAN_DIR)/scan_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/scan_netlist.log; exit 1; }

scan-sim: scan-netlist
	tb/scan_sim.sh $(SCAN_DIR)/$(DESIGN).v $(SCAN_CHAIN_LOG) $(SCAN_DIR)

# The copy swaps the scan inputs of the first two flops whose scan input is a
# plain net, which shortens a chain or moves bits between chains. The
# simulation must refuse it at the flush.
scan-sim-bad: scan-netlist
	@lines=($$(grep -n -m2 -E '^ *\.SCD\((net[0-9]+|_[0-9]+_)\),$$' $(SCAN_DIR)/$(DESIGN).v | cut -d: -f1)); \
	nets=($$(grep -m2 -E '^ *\.SCD\((net[0-9]+|_[0-9]+_)\),$$' $(SCAN_DIR)/$(DESIGN).v | sed -E 's/^ *\.SCD\(([^)]*)\),$$/\1/')); \
	sed -e "$${lines[0]}s/(\b$${nets[0]}\b)/($${nets[1]})/" -e "$${lines[1]}s/(\b$${nets[1]}\b)/($${nets[0]})/" \
	  $(SCAN_DIR)/$(DESIGN).v > $(SCAN_DIR)/$(DESIGN)_swapped.v; \
	echo "scan-sim-bad: scan inputs $${nets[0]} and $${nets[1]} swapped at lines $${lines[0]} and $${lines[1]}"; \
	test "$$(diff $(SCAN_DIR)/$(DESIGN).v $(SCAN_DIR)/$(DESIGN)_swapped.v | grep -c '^>')" -eq 2
	@! tb/scan_sim.sh $(SCAN_DIR)/$(DESIGN)_swapped.v $(SCAN_CHAIN_LOG) $(SCAN_DIR)/swapped
	@grep -q "^ERROR chain" $(SCAN_DIR)/swapped/scan_shift.log
	@echo "scan-sim refused $(SCAN_DIR)/$(DESIGN)_swapped.v"

xcheck:
	tb/xcheck.sh rtl $(XCHECK_DIR)

# The copy of the RTL leaves ev_valid out of its register's reset.
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad_rtl
	@mkdir -p $(XCHECK_DIR)/bad_rtl
	@cp rtl/*.sv $(XCHECK_DIR)/bad_rtl/
	@sed -i '0,/^ *ev_valid *<= 1.b0;$$/{//d}' $(XCHECK_DIR)/bad_rtl/rfi_event.sv
	@test "$$(diff rtl/rfi_event.sv $(XCHECK_DIR)/bad_rtl/rfi_event.sv | grep -c '^<')" -eq 1
	@! tb/xcheck.sh $(XCHECK_DIR)/bad_rtl $(XCHECK_DIR)/bad
	@grep -q "^ERROR.* ev_valid x" $(XCHECK_DIR)/bad/xcheck.log
	@echo "xcheck refused $(XCHECK_DIR)/bad_rtl with ev_valid out of reset"

# Reset release with the synchronizer's copy of rst_n a clock edge off
RESET_SKEW_DIR = $(BUILD_ROOT)/reset_skew

reset-skew:
	tb/reset_skew.sh rtl $(RESET_SKEW_DIR)/rtl

# The copy of the RTL takes rst_sram_n from the first flip-flop of its pair,
# so the two reset nets release one edge apart.
reset-skew-bad:
	@rm -rf $(RESET_SKEW_DIR)/bad_rtl
	@mkdir -p $(RESET_SKEW_DIR)/bad_rtl
	@cp rtl/*.sv $(RESET_SKEW_DIR)/bad_rtl/
	@sed -i 's/^\( *assign rst_sync_out_n *= test_mode ? rst_in_n : sync_hold\)\[1\];/\1[0];/' $(RESET_SKEW_DIR)/bad_rtl/rfi_reset_sync_pair.sv
	@test "$$(diff rtl/rfi_reset_sync_pair.sv $(RESET_SKEW_DIR)/bad_rtl/rfi_reset_sync_pair.sv | grep -c '^<')" -eq 1
	@! tb/reset_skew.sh $(RESET_SKEW_DIR)/bad_rtl $(RESET_SKEW_DIR)/bad
	@grep -q "^ERROR" $(RESET_SKEW_DIR)/bad/reset_skew.log
	@echo "reset-skew refused $(RESET_SKEW_DIR)/bad_rtl with rst_sram_n one stage early"

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# The full sign-off of both routed revisions: the command on each, then the
# project's own scripts for what it does not judge. Every part runs, and the
# target fails if any of them failed. Once the base has its global placement
# (the thin revision starts from its scan-inserted netlist), the two
# revisions are built side by side, each at THREADS, the thin one in a make
# of its own that logs to $(THIN_MAKE_LOG). The base's sign-off and scripts
# run as soon as its GDS exists. A flow that stops fails only its own parts.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures.
SIGNOFF_ARGS  ?=
THIN_MAKE_LOG  = $(BUILD_ROOT)/$(DESIGN)_thin_make.log

signoff: global-place
	@status=0; thin_ok=0; base_ok=0; \
	mkdir -p $(BUILD_ROOT); \
	echo "make signoff: thin revision built beside the base, log $(THIN_MAKE_LOG)"; \
	$(MAKE) --no-print-directory gds-thin > $(THIN_MAKE_LOG) 2>&1 & thin_pid=$$!; \
	$(MAKE) --no-print-directory gds && base_ok=1 || status=1; \
	if (( base_ok )); then \
	  $(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory clock-report || status=1; \
	  $(MAKE) --no-print-directory clock-report-bad || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_ODB=$(BUILD)/final.odb || status=1; \
	  $(MAKE) --no-print-directory scan-sim-bad SCAN_ODB=$(BUILD)/final.odb || status=1; \
	  $(MAKE) --no-print-directory views || status=1; \
	else \
	  echo "make signoff: base flow stopped"; \
	fi; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-bad || status=1; \
	$(MAKE) --no-print-directory reset-skew || status=1; \
	$(MAKE) --no-print-directory reset-skew-bad || status=1; \
	wait $$thin_pid && thin_ok=1 || status=1; \
	tail -5 $(THIN_MAKE_LOG); \
	if (( thin_ok )); then \
	  $(SIGNOFF) run signoff/$(DESIGN)_thin.toml -D build=$(THIN) -D base=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory views-thin || status=1; \
	else \
	  echo "make signoff: thin revision flow stopped, see $(THIN_MAKE_LOG)"; \
	fi; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	$(MAKE) --no-print-directory pin-compare-bad || status=1; \
	if (( ! thin_ok )); then \
	  echo "make signoff: pin comparison of the global-route databases instead:"; \
	  $(MAKE) --no-print-directory pin-compare PIN_STAGE=global_route || status=1; \
	fi; \
	echo "make signoff: $$( (( status )) && echo FAILED || echo done)"; \
	exit $$status

signoff-ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS)

signoff-early: global-place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/global_place.odb

clean:
	rm -rf $(BUILD) $(THIN) $(VIEWS)
