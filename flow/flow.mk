# ============================================================================
# flow.mk                    floorplan and placement stages
# ============================================================================

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place

OUTLINE_SETTINGS  := $(OUTLINE_DIR)/settings.tcl
FLOORPLAN_SCRIPTS := flow/settings.tcl $(OUTLINE_SETTINGS) flow/spares.tcl flow/floorplan.tcl $(OUTLINE_DIR)/floorplan.tcl \
                     flow/scan_insert.tcl flow/pdn.tcl flow/pins.tcl
PLACE_SCRIPTS     := flow/settings.tcl $(OUTLINE_SETTINGS) flow/spares.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl constraints/ofu_layout.sdc
CHECK_SCRIPTS     := flow/settings.tcl $(OUTLINE_SETTINGS) scripts/check_floorplan.tcl

# Open-source OpenROAD reads the DEF for the check, apart from the tools
# that made it
FLOW_CHECKER ?= openroad -no_init -no_splash -exit
FLOW_TIMEOUT ?= timeout 1800

FLOW_ENV = OFU_NETLIST=$(SYNTH_NETLIST) OFU_SDC=$(SDC) OFU_TECH=$(TECH_DIR) OFU_RESULTS=$(BUILD)

# Runs a stage script with its log; on failure the log's end is shown
define flow_run
$(FLOW_TIMEOUT) env $(FLOW_ENV) $(1) $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, scan flops, grid and pins
# ----------------------------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk $$(TECH_OUTPUTS) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)")

$(FLOORPLAN_DIR)/ofu.odb $(FLOORPLAN_DIR)/ofu.def: THREADS = 8
$(FLOORPLAN_DIR)/ofu.odb $(FLOORPLAN_DIR)/ofu.def &: $(FLOORPLAN_DIR)/inputs.stamp
	$(call flow_run,$(PNR),flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@sed -n '/^Outline derivation/,/^Macros/p' $(FLOORPLAN_DIR)/floorplan.log

.PHONY: floorplan
floorplan: $(FLOORPLAN_DIR)/ofu.odb

# ----------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, legalization, reports
# ----------------------------------------------------------------------------

$(PLACE_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/ofu.odb $(SDC) $(PLACE_SCRIPTS) tools/tools.mk $$(TECH_OUTPUTS) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)")

$(PLACE_DIR)/ofu.odb $(PLACE_DIR)/ofu.def $(PLACE_DIR)/ofu.v $(PLACE_DIR)/chains.txt: THREADS = 8
$(PLACE_DIR)/ofu.odb $(PLACE_DIR)/ofu.def $(PLACE_DIR)/ofu.v $(PLACE_DIR)/chains.txt &: $(PLACE_DIR)/inputs.stamp
	$(call flow_run,$(PNR),flow/place.tcl,$(PLACE_DIR)/place.log)
	@grep -A3 '^Setup at' $(PLACE_DIR)/place.log

$(PLACE_DIR)/ofu.png: $(PLACE_DIR)/ofu.def flow/picture.tcl flow/settings.tcl $(OUTLINE_SETTINGS)
	$(call flow_run,$(VIEWER),flow/picture.tcl,$(PLACE_DIR)/picture.log)

.PHONY: place picture
place: $(PLACE_DIR)/ofu.odb
picture: $(PLACE_DIR)/ofu.png

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(FLOORPLAN_DIR)/ofu.def $(PLACE_DIR)/ofu.def $(PLACE_DIR)/chains.txt $(CHECK_SCRIPTS)
	$(FLOW_TIMEOUT) env $(FLOW_ENV) $(FLOW_CHECKER) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v -e '^\[INFO ODB' -e '^\[WARNING ODB-0220' -e LEFPARS -e NOWIREEXTENSION -e '^$$'
