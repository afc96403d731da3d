# ============================================================================
# zero_rule.mk               zero-rule ECO on the routed block
# ============================================================================

ZR_DIR      := build/zero_rule
ZR_SRC      := $(ZR_DIR)/src
ZR_SYNTH    := $(ZR_DIR)/synth
ZR_LAYOUT   := $(ZR_DIR)/layout
ZR_VIEWS    := $(ZR_DIR)/views
ZR_CHECKS   := $(ZR_DIR)/checks
ZR_SIGNOFF  := signoff/ofu_zero_rule.toml

ZR_PATCHES  := eco/zero_rule/rtl.patch eco/zero_rule/spec.patch eco/zero_rule/test.patch
ZR_COPIED   := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/*.sv tests/*.sh doc/*.rst))
ZR_RTL      := $(addprefix $(ZR_SRC)/,$(RTL_FILES))
ZR_START    := $(BUILD)/eco

.PHONY: zero-rule zero-rule-src zero-rule-synth zero-rule-layout zero-rule-views \
        zero-rule-checks zero-rule-signoff

zero-rule: $(ZR_LAYOUT)/ofu.gds zero-rule-views

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The frozen files are copied and patched; the copies are never edited.
$(ZR_SRC)/inputs.stamp: $(ZR_PATCHES) $(ZR_COPIED) FORCE
	@$(call stamp,)

$(ZR_SRC)/applied: $(ZR_SRC)/inputs.stamp
	rm -rf $(ZR_SRC).new
	mkdir -p $(ZR_SRC).new
	cp -r rtl tb model tests doc $(ZR_SRC).new/
	for patch in $(ZR_PATCHES); do patch -p1 -s -d $(ZR_SRC).new < $$patch; done
	find $(ZR_SRC).new -name '*.orig' -delete
	rm -rf $(ZR_SRC)/rtl $(ZR_SRC)/tb $(ZR_SRC)/model $(ZR_SRC)/tests $(ZR_SRC)/doc
	mv $(ZR_SRC).new/* $(ZR_SRC)/
	rmdir $(ZR_SRC).new
	touch $@

zero-rule-src: $(ZR_SRC)/applied

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL, synthesized as the frozen RTL was, is the reference for
# equivalence. The layout keeps the frozen netlist and adds the change.
$(ZR_SYNTH)/inputs.stamp: $(ZR_SRC)/applied $(SYNTH_INPUTS) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)" $$(cat $(ZR_RTL) | sha256sum))

$(ZR_SYNTH)/ofu.v: $(ZR_SYNTH)/inputs.stamp
	$(call run_synth,$(TECH_DIR),$(ZR_SYNTH),$(SDC),$(ZR_RTL))
	@cat $(ZR_SYNTH)/counts.txt

zero-rule-synth: $(ZR_SYNTH)/ofu.v

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

ZR_LAYOUT_INPUTS := eco/zero_rule/change.tcl $(BACK_COMMON) $(ZR_START)/eco.done $(PLACE_DIR)/chains.txt

$(ZR_LAYOUT)/inputs.sha256: $(ZR_LAYOUT_INPUTS) FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ZR_START)/ofu.odb)

$(ZR_LAYOUT)/change.done: THREADS = 8
$(ZR_LAYOUT)/change.done: $(ZR_LAYOUT)/inputs.sha256 | back-check-tools
	$(call back_run,$(ZR_LAYOUT),change,eco/zero_rule/change.tcl,ROUTE_THREADS=8 ZR_START=$(abspath $(ZR_START)) ZR_CHAINS=$(abspath $(PLACE_DIR)/chains.txt))

$(ZR_LAYOUT)/gds.sha256: flow/gds.py $(BACK_TECH)/tech.tcl $(ZR_LAYOUT)/change.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ZR_LAYOUT)/ofu.def)

$(ZR_LAYOUT)/ofu.gds: $(ZR_LAYOUT)/gds.sha256
	$(BACK_PYTHON) flow/gds.py --tech $(BACK_TECH)/tech.tcl \
	    --def $(ZR_LAYOUT)/ofu.def --top ofu --out $@ \
	    > $(ZR_LAYOUT)/gds.log 2>&1 || { tail -20 $(ZR_LAYOUT)/gds.log; exit 1; }

zero-rule-layout: $(ZR_LAYOUT)/change.done

# ----------------------------------------------------------------------------
# Hand-off views of the changed block
# ----------------------------------------------------------------------------

$(ZR_VIEWS)/inputs.sha256: flow/views.tcl $(BACK_COMMON) $(ZR_LAYOUT)/change.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ZR_LAYOUT)/ofu.odb)

$(ZR_VIEWS)/views.done: $(ZR_VIEWS)/inputs.sha256 | back-check-tools
	$(call back_run,$(ZR_VIEWS),views,flow/views.tcl,IN_DB=$(abspath $(ZR_LAYOUT)/ofu.odb))

$(ZR_VIEWS)/%.done: $(ZR_VIEWS)/inputs.sha256 | back-check-tools
	$(call back_run,$(ZR_VIEWS),$*,flow/views.tcl,IN_DB=$(abspath $(ZR_LAYOUT)/ofu.odb) VIEW_CORNER=$*)

zero-rule-views: $(ZR_VIEWS)/views.done $(foreach corner,$(BACK_CORNERS) $(VIEWS_TYPICAL),$(ZR_VIEWS)/$(corner).done)

# ----------------------------------------------------------------------------
# The project's own checks on the changed block
# ----------------------------------------------------------------------------

# The checks of the frozen block, run on the patched RTL, the changed
# netlist and its chain list. Every check runs; the target fails at the end
# if any did.
zero-rule-checks: $(ZR_SRC)/applied $(ZR_LAYOUT)/change.done
	status=0; \
	SKID_RTL=$(abspath $(ZR_SRC)/rtl/ofu_ingress.sv) tests/run_skid_proof.sh $(abspath $(ZR_CHECKS))/skid_proof || status=1; \
	RTL_FILES="$(ZR_RTL)" tests/run_xprop.sh $(ZR_CHECKS)/xprop || status=1; \
	RTL_FILES="$(ZR_RTL)" tests/run_latency.sh $(ZR_CHECKS)/latency || status=1; \
	tests/run_scan_shift.sh $(ZR_LAYOUT)/ofu.v $(ZR_CHECKS)/scan_shift $(ZR_LAYOUT)/chains.txt || status=1; \
	$(MAKE) check-floorplan CHECK_PLACED_DEF=$(ZR_LAYOUT)/ofu.def CHECK_CHAINS=$(ZR_LAYOUT)/chains.txt || status=1; \
	$(BACK_PYTHON) scripts/rc_correlation.py --tech $(BACK_TECH)/tech.tcl --rc $(BACK_TECH)/rc.tcl \
	    --def $(ZR_LAYOUT)/ofu.def --work $(ZR_CHECKS)/rc_correlation || status=1; \
	$(MAKE) zero-rule-check-views || status=1; \
	grep -H . $(ZR_LAYOUT)/change_result.rpt; \
	overflow=$$(awk '$$1 == "overflow_gcells" {print $$2}' $(ZR_LAYOUT)/change_result.rpt); \
	if [ -z "$$overflow" ] || [ "$$overflow" -gt 0 ]; then \
	    echo "zero-rule: incremental global route left '$$overflow' gcells over capacity"; status=1; fi; \
	exit $$status

.PHONY: zero-rule-check-views
zero-rule-check-views: zero-rule-views $(ZR_LAYOUT)/ofu.gds
	$(BACK_PYTHON) scripts/check_views.py --design ofu --views $(ZR_VIEWS) \
	    --def $(ZR_LAYOUT)/ofu.def --gds $(ZR_LAYOUT)/ofu.gds \
	    --tech $(BACK_TECH)/tech.tcl --limits signoff/ofu.limits.toml \
	    --corners $(BACK_CORNERS) --spef-corners $(VIEWS_TYPICAL) \
	    | tee $(ZR_VIEWS)/check_views.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

zero-rule-signoff: $(ZR_SRC)/applied $(ZR_SYNTH)/ofu.v zero-rule
	signoff run $(ZR_SIGNOFF)

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

$(ZR_LAYOUT)/zero_rule.png: $(ZR_LAYOUT)/change.done eco/zero_rule/picture.py
	$(BACK_PYTHON) eco/zero_rule/picture.py --def $(ZR_LAYOUT)/ofu.def \
	    --lef $(BACK_TECH)/cells.lef $(BACK_TECH)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	          $(BACK_TECH)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	    --placement $(ZR_LAYOUT)/placement.rpt --area 100 380 430 1500 --width 300 --out $@

.PHONY: zero-rule-picture
zero-rule-picture: $(ZR_LAYOUT)/zero_rule.png
