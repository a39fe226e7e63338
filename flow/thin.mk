# -----------------------------------------------------------------------------
# thin.mk
# Thin revision from the base's scan-inserted netlist
# -----------------------------------------------------------------------------

# The base build folder, fixed before the thin targets set BUILD to their own
BASE := $(BUILD)

THIN_STAGES = netlist-thin floorplan-thin pdn-thin global-place-thin place-thin reports-thin \
              cts-thin scan-repair-thin global-route-thin route-thin eco-thin final-thin gds-thin views-thin

.PHONY: $(THIN_STAGES) pin-compare pin-compare-bad

$(THIN_STAGES): override BUILD = $(THIN)
$(THIN_STAGES): export BASE_DIR = $(BASE)
export UTILIZATION_THIN

# -----------------------------------------------------------------------------
# Netlist, floorplan, power grid and placement
# -----------------------------------------------------------------------------

# The base is brought to global placement in a make of its own, since a
# prerequisite would take this target's build folder.
netlist-thin:
	@$(MAKE) --no-print-directory global-place BUILD=$(BASE)
	$(call stage,netlist,$(BUILD)/scan.v,$(BASE)/global_place.odb flow/thin/netlist.tcl,, \
	  $(call openroad,netlist,flow/thin/netlist.tcl); \
	  grep -E "^scan netlist" $(LOGS)/netlist.log)

floorplan-thin: netlist-thin
	$(call stage,floorplan,$(BUILD)/floorplan.odb,$(BUILD)/scan.v $(BASE)/floorplan.odb flow/thin/floorplan.tcl $(VIEW_LEFS),UTILIZATION_THIN NORTH_ROW SOUTH_ROW MACRO_HALO TAP_DISTANCE CORNER_KEEPOUT THREADS, \
	  $(call openroad,floorplan,flow/thin/floorplan.tcl); \
	  grep -E "^(base|strip|outline|core|utilization|centre|pins)" $(LOGS)/floorplan.log)

pdn-thin: floorplan-thin
	$(call stage,pdn,$(BUILD)/pdn.odb,$(BUILD)/floorplan.odb $(BASE)/floorplan.odb flow/thin/pdn.tcl flow/pdn.tcl,RAIL_WIDTH MET4_WIDTH MET4_PITCH MET4_OFFSET MET5_WIDTH MET5_PITCH MET5_OFFSET SUPPLY_PIN_LENGTH THREADS, \
	  $(call openroad,pdn,flow/thin/pdn.tcl); \
	  grep -E "^(met5|supply)" $(LOGS)/pdn.log)

global-place-thin: pdn-thin
	$(call stage,global_place,$(BUILD)/global_place.odb,$(BUILD)/pdn.odb $(BASE)/global_place.odb flow/thin/global_place.tcl $(SDC_FILES),PLACE_DENSITY_THIN PLACE_OVERFLOW PLACE_TIMING_DRIVEN PLACE_ROUTABILITY GLOBAL_PAD SCAN_CHAINS MIN_ROUTE_LAYER MAX_ROUTE_LAYER DONT_USE THREADS, \
	  PLACE_DENSITY=$(PLACE_DENSITY_THIN) $(call openroad,global_place,flow/thin/global_place.tcl); \
	  grep -E "^(tie|chain)" $(LOGS)/global_place.log)

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# From detailed placement on, the base targets run in the thin build folder.
# -o keeps each from remaking the base stage before it there.
place-thin: global-place-thin
	@$(MAKE) --no-print-directory place BUILD=$(THIN) -o global-place

reports-thin: place-thin
	@$(MAKE) --no-print-directory reports BUILD=$(THIN) -o place

cts-thin: place-thin
	@$(MAKE) --no-print-directory cts BUILD=$(THIN) -o place

scan-repair-thin: cts-thin
	@$(MAKE) --no-print-directory scan-repair BUILD=$(THIN) -o cts

global-route-thin: scan-repair-thin
	@$(MAKE) --no-print-directory global-route BUILD=$(THIN) GLOBAL_ROUTE_REPAIR=$(GLOBAL_ROUTE_REPAIR_THIN) -o scan-repair

route-thin: global-route-thin
	@$(MAKE) --no-print-directory route BUILD=$(THIN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_THIN) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW_THIN) \
	  ROUTE_ANTENNA_MARGIN=$(ROUTE_ANTENNA_MARGIN_THIN) -o global-route

eco-thin: route-thin
	@$(MAKE) --no-print-directory eco BUILD=$(THIN) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS_THIN) -o route

final-thin: eco-thin
	@$(MAKE) --no-print-directory final BUILD=$(THIN) -o eco

gds-thin: final-thin
	@$(MAKE) --no-print-directory gds BUILD=$(THIN) -o final

views-thin: gds-thin
	@$(MAKE) --no-print-directory views BUILD=$(THIN) -o gds

# -----------------------------------------------------------------------------
# Pin comparison
# -----------------------------------------------------------------------------

# Both revisions' databases of one stage are compared as they stand, never
# rebuilt.
PIN_STAGE    ?= final
PIN_BASE_ODB ?= $(BASE)/$(PIN_STAGE).odb
PIN_THIN_ODB ?= $(THIN)/$(PIN_STAGE).odb
PIN_DIR       = $(THIN)/pins
PIN_MOVED    ?= clk

pin-compare:
	@mkdir -p $(PIN_DIR)
	@status=0; \
	BASE_ODB=$(PIN_BASE_ODB) THIN_ODB=$(PIN_THIN_ODB) \
	  $(OPENROAD) flow/thin/pin_compare.tcl > $(PIN_DIR)/pin_compare.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|die|pins|supply|pin_compare)" $(PIN_DIR)/pin_compare.log || tail -20 $(PIN_DIR)/pin_compare.log; \
	exit $$status

# The copy moves one west pin up by a met3 track. The comparison must refuse
# it and name the pin.
pin-compare-bad:
	@mkdir -p $(PIN_DIR)
	@THIN_ODB=$(PIN_THIN_ODB) MOVED_PIN=$(PIN_MOVED) MOVED_ODB=$(PIN_DIR)/moved.odb \
	  $(OPENROAD) flow/thin/move_pin.tcl > $(PIN_DIR)/move_pin.log 2>&1 \
	  || { tail -20 $(PIN_DIR)/move_pin.log; exit 1; }
	@grep -E "^moved" $(PIN_DIR)/move_pin.log
	@! BASE_ODB=$(PIN_BASE_ODB) THIN_ODB=$(PIN_DIR)/moved.odb \
	  $(OPENROAD) flow/thin/pin_compare.tcl > $(PIN_DIR)/pin_compare_bad.log 2>&1
	@grep -qF "FAIL pin $(PIN_MOVED) " $(PIN_DIR)/pin_compare_bad.log
	@grep -E "^FAIL" $(PIN_DIR)/pin_compare_bad.log
	@echo "pin-compare refused $(PIN_DIR)/moved.odb with $(PIN_MOVED) moved"
