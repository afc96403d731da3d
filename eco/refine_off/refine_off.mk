# ============================================================================
# refine_off.mk              metal-only ECO of refinement off
# ============================================================================

RO_DIR      := build/refine_off
RO_SRC      := $(RO_DIR)/src
RO_SYNTH    := $(RO_DIR)/synth
RO_LAYOUT   := $(RO_DIR)/layout
RO_VIEWS    := $(RO_DIR)/views
RO_CHECKS   := $(RO_DIR)/checks
RO_SIGNOFF    := signoff/ofu_72fps_refine_off.toml
RO_SIGNOFF_60 := signoff/ofu_refine_off.toml

RO_PATCHES  := eco/refine_off/rtl.patch eco/refine_off/spec.patch eco/refine_off/model.patch \
               eco/refine_off/test.patch
RO_COPIED   := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/*.sv tests/*.sh doc/*.rst))
RO_RTL      := $(addprefix $(RO_SRC)/,$(RTL_FILES))
RO_START    := $(BUILD)/eco

.PHONY: refine-off refine-off-src refine-off-synth refine-off-layout refine-off-views \
        refine-off-checks refine-off-check-views refine-off-signoff refine-off-picture base-masks

refine-off: $(RO_LAYOUT)/ofu.gds refine-off-views

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The base's files are copied and patched; the copies are never edited.
$(RO_SRC)/inputs.stamp: $(RO_PATCHES) $(RO_COPIED) FORCE
	@$(call stamp,)

$(RO_SRC)/applied: $(RO_SRC)/inputs.stamp
	rm -rf $(RO_SRC).new
	mkdir -p $(RO_SRC).new
	cp -r rtl tb model tests doc $(RO_SRC).new/
	for patch in $(RO_PATCHES); do patch -p1 -s -d $(RO_SRC).new < $$patch; done
	find $(RO_SRC).new -name '*.orig' -delete
	rm -rf $(RO_SRC)/rtl $(RO_SRC)/tb $(RO_SRC)/model $(RO_SRC)/tests $(RO_SRC)/doc
	mv $(RO_SRC).new/* $(RO_SRC)/
	rmdir $(RO_SRC).new
	touch $@

refine-off-src: $(RO_SRC)/applied

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL, synthesized as the base's RTL is, is the reference for
# equivalence. The layout keeps the base's netlist and wires spares.
$(RO_SYNTH)/inputs.stamp: $(RO_SRC)/applied $(SYNTH_INPUTS) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)" $$(cat $(RO_RTL) | sha256sum))

$(RO_SYNTH)/ofu.v: $(RO_SYNTH)/inputs.stamp
	$(call run_synth,$(TECH_DIR),$(RO_SYNTH),$(SDC),$(RO_RTL))
	@cat $(RO_SYNTH)/counts.txt

refine-off-synth: $(RO_SYNTH)/ofu.v

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

RO_LAYOUT_INPUTS := eco/refine_off/change.tcl $(BACK_COMMON) $(RO_START)/eco.done

$(RO_LAYOUT)/inputs.sha256: $(RO_LAYOUT_INPUTS) FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(RO_START)/ofu.odb)

$(RO_LAYOUT)/change.done: THREADS = 8
$(RO_LAYOUT)/change.done: $(RO_LAYOUT)/inputs.sha256 | back-check-tools
	$(call back_run,$(RO_LAYOUT),change,eco/refine_off/change.tcl,ROUTE_THREADS=8 RO_START=$(abspath $(RO_START)))
	cp $(PLACE_DIR)/chains.txt $(RO_LAYOUT)/chains.txt

$(RO_LAYOUT)/gds.sha256: flow/gds.py $(BACK_TECH)/tech.tcl $(RO_LAYOUT)/change.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(RO_LAYOUT)/ofu.def)

$(RO_LAYOUT)/ofu.gds: $(RO_LAYOUT)/gds.sha256
	$(BACK_PYTHON) flow/gds.py --tech $(BACK_TECH)/tech.tcl \
	    --def $(RO_LAYOUT)/ofu.def --top ofu --out $@ \
	    > $(RO_LAYOUT)/gds.log 2>&1 || { tail -20 $(RO_LAYOUT)/gds.log; exit 1; }

refine-off-layout: $(RO_LAYOUT)/change.done

# ----------------------------------------------------------------------------
# Hand-off views of the changed block
# ----------------------------------------------------------------------------

$(RO_VIEWS)/inputs.sha256: flow/views.tcl $(BACK_COMMON) $(RO_LAYOUT)/change.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(RO_LAYOUT)/ofu.odb)

$(RO_VIEWS)/views.done: $(RO_VIEWS)/inputs.sha256 | back-check-tools
	$(call back_run,$(RO_VIEWS),views,flow/views.tcl,IN_DB=$(abspath $(RO_LAYOUT)/ofu.odb))

$(RO_VIEWS)/%.done: $(RO_VIEWS)/inputs.sha256 | back-check-tools
	$(call back_run,$(RO_VIEWS),$*,flow/views.tcl,IN_DB=$(abspath $(RO_LAYOUT)/ofu.odb) VIEW_CORNER=$*)

refine-off-views: $(RO_VIEWS)/views.done $(foreach corner,$(BACK_CORNERS) $(VIEWS_TYPICAL),$(RO_VIEWS)/$(corner).done)

# ----------------------------------------------------------------------------
# Base masks
# ----------------------------------------------------------------------------

# The base's GDS and the changed GDS are compared on the layers that a
# metal-only change must leave alone; the check must also fail on a copy of
# the changed GDS in which one cell is moved.
base-masks: $(RO_LAYOUT)/ofu.gds $(ECO_DIR)/$(BACK_DESIGN).gds
	tests/run_base_masks.sh $(ECO_DIR)/$(BACK_DESIGN).gds $(RO_LAYOUT)/ofu.gds $(RO_CHECKS)/base_masks

# ----------------------------------------------------------------------------
# The project's own checks on the changed block
# ----------------------------------------------------------------------------

# The base's checks, run on the patched RTL, the changed netlist and its
# chain list. Every check runs; the target fails at the end if any did.
refine-off-checks: $(RO_SRC)/applied $(RO_LAYOUT)/change.done
	status=0; \
	SKID_RTL=$(abspath $(RO_SRC)/rtl/ofu_ingress.sv) tests/run_skid_proof.sh $(abspath $(RO_CHECKS))/skid_proof || status=1; \
	RTL_FILES="$(RO_RTL)" tests/run_xprop.sh $(RO_CHECKS)/xprop || status=1; \
	RTL_FILES="$(RO_RTL)" PIX_PERIOD=10.716 tests/run_latency.sh $(RO_CHECKS)/latency_72fps || status=1; \
	RTL_FILES="$(RO_RTL)" PIX_PERIOD=12.86 tests/run_latency.sh $(RO_CHECKS)/latency_60fps || status=1; \
	tests/run_scan_shift.sh $(RO_LAYOUT)/ofu.v $(RO_CHECKS)/scan_shift $(RO_LAYOUT)/chains.txt || status=1; \
	$(MAKE) check-floorplan CHECK_PLACED_DEF=$(RO_LAYOUT)/ofu.def CHECK_CHAINS=$(RO_LAYOUT)/chains.txt || status=1; \
	$(BACK_PYTHON) scripts/rc_correlation.py --tech $(BACK_TECH)/tech.tcl --rc $(BACK_TECH)/rc.tcl \
	    --def $(RO_LAYOUT)/ofu.def --work $(RO_CHECKS)/rc_correlation || status=1; \
	$(MAKE) refine-off-check-views || status=1; \
	$(MAKE) base-masks || status=1; \
	grep -H . $(RO_LAYOUT)/change_result.rpt; \
	for item in overflow_gcells router_markers antenna_nets; do \
	    count=$$(awk -v key=$$item '$$1 == key {print $$2}' $(RO_LAYOUT)/change_result.rpt); \
	    if [ -z "$$count" ] || [ "$$count" -gt 0 ]; then \
	        echo "refine-off: $$item is '$$count'"; status=1; fi; \
	done; \
	exit $$status

refine-off-check-views: refine-off-views $(RO_LAYOUT)/ofu.gds
	$(BACK_PYTHON) scripts/check_views.py --design ofu --views $(RO_VIEWS) \
	    --def $(RO_LAYOUT)/ofu.def --gds $(RO_LAYOUT)/ofu.gds \
	    --tech $(BACK_TECH)/tech.tcl --limits signoff/ofu_72fps.limits.toml \
	    --corners $(BACK_CORNERS) --spef-corners $(VIEWS_TYPICAL) \
	    | tee $(RO_VIEWS)/check_views.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

refine-off-signoff: $(RO_SRC)/applied $(RO_SYNTH)/ofu.v refine-off
	status=0; \
	signoff run $(RO_SIGNOFF) || status=1; \
	signoff run $(RO_SIGNOFF_60) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(RO_LAYOUT)/refine_off.png: $(RO_LAYOUT)/change.done eco/refine_off/picture.py
	$(BACK_PYTHON) eco/refine_off/picture.py --def $(RO_LAYOUT)/ofu.def \
	    --lef $(BACK_TECH)/cells.lef $(BACK_TECH)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	          $(BACK_TECH)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	    --spares $(RO_LAYOUT)/spares_used.rpt --out $@

refine-off-picture: $(RO_LAYOUT)/refine_off.png
