# ============================================================================
# Makefile                   build, checks and sign-off of ofu
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN    := ofu
TECH_DIR  := build/tech
SDC       := constraints/ofu.sdc

# The outline is a setting: the wide 3:2 block by default, or another
# outline under flow/outline. Each has its own build folder and sign-off
# configurations, and one synthesis serves them all. Each block is closed
# and handed off at 72 fps, and the same layout is also signed off as the
# 60 fps grade.
OFU_OUTLINE ?= wide
export OFU_OUTLINE
OUTLINE_DIR := flow/outline/$(OFU_OUTLINE)
include $(OUTLINE_DIR)/outline.mk

# Another placement draw of the outline builds in a folder of its own,
# beside the committed draw's
OFU_DRAW ?=
export OFU_DRAW
BUILD        := build/$(OUTLINE_DESIGN)$(if $(OFU_DRAW),_draw$(OFU_DRAW))
BACK_RESULTS := $(BUILD)
SIGNOFF      := signoff/$(OUTLINE_DESIGN)_72fps.toml
SIGNOFF_60   := signoff/$(OUTLINE_DESIGN).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR     := build/ofu/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ofu.v

# Last netlist and DEF of the placed flow, set by the stage rules
PLACED_NETLIST ?= $(BUILD)/place/ofu.v
PLACED_DEF     ?= $(BUILD)/place/ofu.def

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the sums of its inputs. The stamp is
# rewritten only when a sum changes, so a stage is redone for new content and
# never for a new date. Extra words (settings, versions) go in as $(1).
define stamp
mkdir -p $(@D)
{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_INPUTS  := $(sort $(wildcard flow/tech/*))
TECH_OUTPUTS := $(addprefix $(TECH_DIR)/, tech.tcl setup.tcl tech.lef cells.lef tracks.tcl \
                  rc.tcl rc_min.tcl rc_nom.tcl dont_use.txt synth_dont_use.txt \
                  clock_cells.txt manifest.txt \
                  sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                  sky130_sram_1kbyte_1rw1r_32x256_8.lef sky130_sram_1kbyte_1rw1r_32x256_8.lib)

# The kit is an input too: its files' sums go into the stamp. The kit files
# are known from the manifest that the set-up writes, so the stamp is written
# again after the set-up, or the next call would see it change and redo
# every stage.
TECH_KIT_SUMS = "$$(awk '{print $$2}' $(TECH_DIR)/manifest.txt 2>/dev/null | xargs -r sha256sum)" "PDK_ROOT=$$PDK_ROOT"

$(TECH_DIR)/inputs.stamp: $(TECH_INPUTS) FORCE
	@$(call stamp,$(TECH_KIT_SUMS))

$(TECH_OUTPUTS) &: $(TECH_DIR)/inputs.stamp
	tclsh flow/tech/make_tech.tcl $(TECH_DIR)
	@{ sha256sum $(TECH_INPUTS); printf '%s\n' $(TECH_KIT_SUMS); } > $(TECH_DIR)/inputs.stamp
	@touch $(TECH_OUTPUTS)

.PHONY: tech
tech: $(TECH_OUTPUTS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk \
                $(filter-out %/manifest.txt %/tracks.tcl, $(TECH_OUTPUTS))

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_INPUTS) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call run_synth,$(TECH_DIR),$(SYNTH_DIR),$(SDC),$(RTL_FILES))
	@cat $(SYNTH_DIR)/counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equivalence

$(EQUIV_DIR)/inputs.stamp: $(PLACED_NETLIST) $(RTL_FILES) $(TECH_OUTPUTS) $(EQUIV_FILES) FORCE
	@$(call stamp,"$(TOOL_VERSIONS)")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp
	rm -f $@
	$(call run_equivalence,$(PLACED_NETLIST),$(EQUIV_DIR),$(TECH_DIR),$(RTL_FILES))
	touch $@

.PHONY: equivalence
equivalence: $(EQUIV_DIR)/passed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Constraints and taps on the placed DEF; the run writes to its own folder.
.PHONY: early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

.PHONY: check-design check-design-60
check-design: tech
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci

# The 60 fps grade's bench, at its own clk_pix period
check-design-60: tech
	signoff run $(SIGNOFF_60) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-ci-60

# Whole rebuild from the committed files: every outline's block, both
# grades' sign-off of each side by side, and the project's own checks,
# which run even where sign-off fails.
OUTLINES := wide $(filter-out wide,$(notdir $(wildcard flow/outline/*)))
outline_design = $(shell sed -n 's/^OUTLINE_DESIGN *:= *//p' flow/outline/$(1)/outline.mk)

.PHONY: signoff
signoff:
	rm -rf $(foreach outline,$(OUTLINES),build/$(call outline_design,$(outline))) build/checks $(TECH_DIR)
	$(foreach outline,$(OUTLINES),$(MAKE) gds views OFU_OUTLINE=$(outline);)
	status=0; \
	for design in $(foreach outline,$(OUTLINES),$(call outline_design,$(outline))); do \
	    logs="build/$${design}_72fps.log build/$${design}.log"; \
	    signoff run signoff/$${design}_72fps.toml -j 7 > $${logs%% *} 2>&1 & first=$$!; \
	    signoff run signoff/$${design}.toml -j 7 > $${logs##* } 2>&1 & second=$$!; \
	    wait $$first || status=1; wait $$second || status=1; \
	    tail -n 1 $$logs; \
	done; \
	$(MAKE) design-checks || status=1; \
	for outline in $(OUTLINES); do \
	    $(MAKE) sram-power layout-checks OFU_OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

# Draws 1 to 4 of the outline, each routed in its own folder, with the
# flow's figures of each side by side and the stage margins judged on all
# four. draw-signoff adds sign-off's timing, clock and power items at the
# 72 fps grade (and 60 fps timing) for each draw.
DRAWS := 1 2 3 4
DRAW_ITEMS := parasitics,slack,corners,clocks,power,constrained

.PHONY: draws draw-signoff draw-table
draws:
	$(MAKE) tech synth
	$(foreach draw,$(DRAWS),$(MAKE) gds routed-timing OFU_DRAW=$(draw) || true;)
	$(MAKE) draw-table

draw-signoff:
	status=0; \
	for draw in $(DRAWS); do \
	    build=build/$(OUTLINE_DESIGN)_draw$$draw; \
	    signoff run $(SIGNOFF) -D build=$$build --only $(DRAW_ITEMS) -j 3 --out $$build/signoff-items \
	        > $$build/signoff-items.log 2>&1 || status=1; \
	    signoff run $(SIGNOFF_60) -D build=$$build --only parasitics,slack -j 3 --out $$build/signoff-items-60 \
	        > $$build/signoff-items-60.log 2>&1 || status=1; \
	    tail -n 1 $$build/signoff-items.log $$build/signoff-items-60.log; \
	done; \
	exit $$status

draw-table:
	python3 scripts/draw_table.py --outline $(OFU_OUTLINE) --margins $(OUTLINE_DIR)/margins.tcl \
	    $(foreach draw,$(DRAWS),build/$(OUTLINE_DESIGN)_draw$(draw))

# SRAM port clock duty and view power of both grades' sign-off, against
# Table 6.2 of the design specification and release 1.4's 41.9 mW
.PHONY: sram-power
sram-power:
	status=0; \
	python3 scripts/sram_power.py build/signoff/$(OUTLINE_DESIGN)_72fps --period 10.716 --expected-mw 17.7 \
	    --baseline-mw 41.9 --least-saving-mw 20 || status=1; \
	python3 scripts/sram_power.py build/signoff/$(OUTLINE_DESIGN) --period 12.86 --expected-mw 15.0 || status=1; \
	exit $$status

# The spare cells' leakage and clock power at both grades, from sign-off's
# power reports of the workload
.PHONY: spare-power
spare-power:
	python3 scripts/spare_power.py build/signoff/$(OUTLINE_DESIGN)_72fps build/signoff/$(OUTLINE_DESIGN) \
	    --def $(BUILD)/eco/ofu.def --tech $(TECH_DIR)

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------

CHECKS_DIR        := $(BUILD)/checks
DESIGN_CHECKS_DIR := build/checks

# Induction proof of the ingress skid buffer
.PHONY: proof
proof:
	tests/run_skid_proof.sh $(DESIGN_CHECKS_DIR)/skid_proof

# Proofs of the two mutants that the bench leaves alive, each task with a
# time limit; a task that runs out of time fails
.PHONY: mutant-proofs
mutant-proofs:
	PROOF_LIMIT=120 tests/run_mutant_proofs.sh $(DESIGN_CHECKS_DIR)/mutant_proofs

# Every check runs even when an earlier one fails; the target fails at the
# end if any did. The design's checks serve every outline, and the layout's
# checks run on the outline chosen.
.PHONY: checks design-checks layout-checks
checks:
	status=0; \
	$(MAKE) design-checks || status=1; \
	$(MAKE) layout-checks || status=1; \
	exit $$status

design-checks:
	status=0; \
	tests/run_skid_proof.sh $(DESIGN_CHECKS_DIR)/skid_proof || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	tests/run_xprop.sh $(DESIGN_CHECKS_DIR)/xprop || status=1; \
	tests/run_parked_port.sh $(DESIGN_CHECKS_DIR)/parked_port || status=1; \
	PIX_PERIOD=10.716 tests/run_latency.sh $(DESIGN_CHECKS_DIR)/latency_72fps || status=1; \
	PIX_PERIOD=12.86 tests/run_latency.sh $(DESIGN_CHECKS_DIR)/latency_60fps || status=1; \
	exit $$status

layout-checks: $(PLACED_NETLIST) $(BUILD)/eco/eco.done
	status=0; \
	tests/run_scan_shift.sh $(BUILD)/eco/ofu.v $(CHECKS_DIR)/scan_shift $(BUILD)/place/chains.txt || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) spare-reach || status=1; \
	$(MAKE) hold-floor || status=1; \
	$(MAKE) rc-correlation || status=1; \
	$(MAKE) stage-margins || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) port-slack || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: ci
ci: check-tools check-design check-design-60 proof
	$(foreach outline,$(OUTLINES),$(MAKE) place equivalence early check-floorplan OFU_OUTLINE=$(outline);)

.PHONY: clean
clean:
	rm -rf build/ofu* build/checks $(TECH_DIR)
