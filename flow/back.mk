# ============================================================================
# back.mk                    clock tree, routing, finishing, ECO and views
# ============================================================================

# PNR and VIEWER come from the tools' make include.
BACK_DESIGN   := ofu
BACK_RESULTS  ?= build/$(BACK_DESIGN)
BACK_TECH     ?= build/tech
BACK_SDC      ?= constraints/$(BACK_DESIGN).sdc
BACK_PYTHON   ?= python3
BACK_CORNERS  := ss_100C_1v60 ff_n40C_1v95

# The SRAM views are named, not found by wildcard: in a clean build the
# wildcard is empty when make starts, and the stamps then change at the
# next call, which redid every stage from the clock tree on.
BACK_COMMON   := flow/settings_back.tcl flow/extract.tcl $(BACK_SDC) constraints/$(BACK_DESIGN)_layout.sdc $(BACK_TECH)/tech.tcl $(BACK_TECH)/rc.tcl \
                 $(BACK_TECH)/rc_min.tcl $(BACK_TECH)/rc_nom.tcl \
                 $(BACK_TECH)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                 $(BACK_TECH)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

CTS_DIR       := $(BACK_RESULTS)/cts
ROUTE_DIR     := $(BACK_RESULTS)/route
FINISH_DIR    := $(BACK_RESULTS)/finish
ECO_DIR       := $(BACK_RESULTS)/eco
VIEWS_DIR     := $(BACK_RESULTS)/views

.PHONY: cts route-global route finish gds eco views rc-correlation rc-classes stage-margins hold-floor \
        back-check-tools FORCE

cts:          $(CTS_DIR)/cts.done
route-global: $(ROUTE_DIR)/global.done
route:        $(ROUTE_DIR)/detail.done
finish:       $(FINISH_DIR)/finish.done $(FINISH_DIR)/$(BACK_DESIGN).png
gds:          $(ECO_DIR)/$(BACK_DESIGN).gds
eco:          $(ECO_DIR)/eco.done
views:        $(VIEWS_DIR)/views.done $(foreach corner,$(BACK_CORNERS),$(VIEWS_DIR)/$(corner).done)

back-check-tools:
	@test -n "$(PNR)" || { echo "back.mk: PNR is not set; the tools' make include sets it"; exit 1; }

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on content and never on a touch.
# $(call back_stamp,STAMP,FILES)
define back_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Runs one stage script and keeps its log, run time and peak memory. A
# stage that fails keeps its database for reading, but leaves no done mark,
# so nothing downstream takes it.
# $(call back_run,STAGE_DIR,LOG,SCRIPT,ENVIRONMENT)
define back_run
	@mkdir -p $(1)
	@rm -f $(1)/$(2).done
	@echo "back: $(3) in $(1)"
	@env STAGE_DIR=$(abspath $(1)) OFU_RESULTS=$(abspath $(BACK_RESULTS)) \
	    OFU_TECH=$(abspath $(BACK_TECH)) OFU_SDC=$(abspath $(BACK_SDC)) OFU_EXTRACTOR="$(EXTRACTOR)" $(4) \
	    /usr/bin/time -o $(1)/$(2).time -f "%e s %M kB" \
	    $(PNR) $(3) > $(1)/$(2).log 2>&1 \
	    || { tail -30 $(1)/$(2).log; exit 1; }
	@cat $(1)/$(2).time
	@touch $(1)/$(2).done
endef

$(CTS_DIR)/inputs.sha256: flow/cts.tcl $(BACK_COMMON) $(BACK_RESULTS)/place/$(BACK_DESIGN).odb FORCE
	$(call back_stamp,$@,$(filter-out FORCE,$^))

$(ROUTE_DIR)/global.sha256: flow/route.tcl $(BACK_COMMON) $(CTS_DIR)/cts.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(CTS_DIR)/$(BACK_DESIGN).odb)

$(ROUTE_DIR)/detail.sha256: flow/route.tcl $(BACK_COMMON) $(ROUTE_DIR)/global.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ROUTE_DIR)/$(BACK_DESIGN)_grt.odb)

$(FINISH_DIR)/inputs.sha256: flow/finish.tcl $(BACK_COMMON) $(ROUTE_DIR)/detail.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ROUTE_DIR)/$(BACK_DESIGN).odb)

$(FINISH_DIR)/gds.sha256: flow/gds.py $(BACK_TECH)/tech.tcl $(FINISH_DIR)/finish.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(FINISH_DIR)/$(BACK_DESIGN).def)

$(ECO_DIR)/inputs.sha256: flow/eco.tcl $(BACK_COMMON) $(FINISH_DIR)/finish.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(FINISH_DIR)/$(BACK_DESIGN).odb)

$(VIEWS_DIR)/inputs.sha256: flow/views.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ECO_DIR)/$(BACK_DESIGN).odb)

FORCE:

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(CTS_DIR)/cts.done: $(CTS_DIR)/inputs.sha256 | back-check-tools
	$(call back_run,$(CTS_DIR),cts,flow/cts.tcl,)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The global route stops the flow when it overflows or misses setup by more
# than the stage's limit; its database and reports stay for reading.
$(ROUTE_DIR)/global.done: $(ROUTE_DIR)/global.sha256 | back-check-tools
	$(call back_run,$(ROUTE_DIR),global,flow/route.tcl,ROUTE_STEPS=global)

$(ROUTE_DIR)/detail.done: THREADS = 8
$(ROUTE_DIR)/detail.done: $(ROUTE_DIR)/detail.sha256 | back-check-tools
	$(call back_run,$(ROUTE_DIR),detail,flow/route.tcl,ROUTE_STEPS=detail ROUTE_THREADS=8)

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

$(FINISH_DIR)/finish.done: $(FINISH_DIR)/inputs.sha256 | back-check-tools
	$(call back_run,$(FINISH_DIR),finish,flow/finish.tcl,)

$(FINISH_DIR)/$(BACK_DESIGN).gds: $(FINISH_DIR)/gds.sha256
	$(BACK_PYTHON) flow/gds.py --tech $(BACK_TECH)/tech.tcl \
	    --def $(FINISH_DIR)/$(BACK_DESIGN).def --top $(BACK_DESIGN) --out $@ \
	    > $(FINISH_DIR)/gds.log 2>&1 || { tail -20 $(FINISH_DIR)/gds.log; exit 1; }

# The ECO stage gives the final layout.
$(ECO_DIR)/gds.sha256: flow/gds.py $(BACK_TECH)/tech.tcl $(ECO_DIR)/eco.done FORCE
	$(call back_stamp,$@,$(filter-out FORCE %.done,$^) $(ECO_DIR)/$(BACK_DESIGN).def)

$(ECO_DIR)/$(BACK_DESIGN).gds: $(ECO_DIR)/gds.sha256
	$(BACK_PYTHON) flow/gds.py --tech $(BACK_TECH)/tech.tcl \
	    --def $(ECO_DIR)/$(BACK_DESIGN).def --top $(BACK_DESIGN) --out $@ \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

$(ECO_DIR)/$(BACK_DESIGN).png: $(ECO_DIR)/eco.done
	OFU_RESULTS=$(abspath $(BACK_RESULTS)) OFU_PICTURE_STAGE=eco $(VIEWER) flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

$(FINISH_DIR)/$(BACK_DESIGN).png: $(FINISH_DIR)/finish.done
	OFU_RESULTS=$(abspath $(BACK_RESULTS)) OFU_PICTURE_STAGE=finish $(VIEWER) flow/picture.tcl > $(FINISH_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

$(ECO_DIR)/eco.done: THREADS = 8
$(ECO_DIR)/eco.done: $(ECO_DIR)/inputs.sha256 | back-check-tools
	$(call back_run,$(ECO_DIR),eco,flow/eco.tcl,ROUTE_THREADS=8)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session for the abstract, netlists and SDC, and one for each corner.
# The typical corner serves the power analysis and gets SPEF only.
VIEWS_TYPICAL := tt_025C_1v80

views: $(VIEWS_DIR)/$(VIEWS_TYPICAL).done

$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/inputs.sha256 | back-check-tools
	$(call back_run,$(VIEWS_DIR),views,flow/views.tcl,)

$(VIEWS_DIR)/%.done: $(VIEWS_DIR)/inputs.sha256 | back-check-tools
	$(call back_run,$(VIEWS_DIR),$*,flow/views.tcl,VIEW_CORNER=$*)

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

.PHONY: check-views
check-views: views $(ECO_DIR)/$(BACK_DESIGN).gds
	$(BACK_PYTHON) scripts/check_views.py --design $(BACK_DESIGN) --views $(VIEWS_DIR) \
	    --def $(ECO_DIR)/$(BACK_DESIGN).def --gds $(ECO_DIR)/$(BACK_DESIGN).gds \
	    --tech $(BACK_TECH)/tech.tcl --limits signoff/$(OUTLINE_DESIGN)_72fps.limits.toml \
	    --corners $(BACK_CORNERS) --spef-corners $(VIEWS_TYPICAL) \
	    | tee $(VIEWS_DIR)/check_views.log

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

CLOCKS_DIR    := $(BACK_RESULTS)/clocks

.PHONY: clock-report
clock-report: $(CLOCKS_DIR)/clock_report.txt

# One session a corner, each with its own SPEF
$(CLOCKS_DIR)/%.done: scripts/clock_report.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(CLOCKS_DIR),$*,scripts/clock_report.tcl,CLOCK_CORNER=$*)

$(CLOCKS_DIR)/clock_report.txt: $(foreach corner,$(BACK_CORNERS),$(CLOCKS_DIR)/$(corner).done)
	cat $(foreach corner,$(BACK_CORNERS),$(CLOCKS_DIR)/clock_report_$(corner).txt) > $@

# Traces of a build: the clock tree at the tree stage and routed, the reset
# nets from pin to loads, the worst clk_pix ends with their cells' places,
# and the overflowed gcells of global route with their nets' source units
TRACE_DIR     := $(BACK_RESULTS)/trace

.PHONY: tree-trace reset-trace path-trace congestion-trace traces tree-plan reset-plan
tree-trace: $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(TRACE_DIR),tree_cts,scripts/tree_trace.tcl,IN_DB=$(abspath $(CTS_DIR))/ofu.odb)
	$(call back_run,$(TRACE_DIR),tree_routed,scripts/tree_trace.tcl,IN_DB=$(abspath $(ECO_DIR))/ofu.odb TRACE_PARASITICS=spef)

reset-trace: $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(TRACE_DIR),reset,scripts/reset_trace.tcl,)

path-trace: $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(TRACE_DIR),paths,scripts/trace_placement.tcl,OFU_MODE=func TRACE_DIR=$(abspath $(TRACE_DIR)))

congestion-trace: $(ROUTE_DIR)/global.done | back-check-tools
	$(call back_run,$(TRACE_DIR),congestion,scripts/trace_congestion.tcl,TRACE_DIR=$(abspath $(TRACE_DIR)))

traces: tree-trace reset-trace path-trace congestion-trace

# The design specification's derived trees and reset paths (sections 4.2
# and 4.5), from the placed DEF and the floorplan
tree-plan: $(BACK_RESULTS)/place/ofu.def
	$(BACK_PYTHON) scripts/tree_plan.py --def $(BACK_RESULTS)/place/ofu.def --tech $(BACK_TECH)/tech.tcl

reset-plan: | back-check-tools
	$(call back_run,$(TRACE_DIR),reset_plan,scripts/reset_trace.tcl,RESET_DERIVE=1)
	grep -A9 '^rst_' $(TRACE_DIR)/reset_plan.log

# Tree levels, cells and delay shares, one session a corner
DEPTH_DIR     := $(BACK_RESULTS)/clock_depth

.PHONY: clock-depth
clock-depth: $(foreach corner,$(BACK_CORNERS),$(DEPTH_DIR)/$(corner).done)

$(DEPTH_DIR)/%.done: scripts/clock_depth.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(DEPTH_DIR),$*,scripts/clock_depth.tcl,CLOCK_CORNER=$*)

# Hold buffers by class of the ends they serve, at the fast corner
HOLD_DIR      := $(BACK_RESULTS)/hold

.PHONY: hold-classes hold-trace census
hold-classes: $(HOLD_DIR)/hold.done

$(HOLD_DIR)/hold.done: scripts/hold_classes.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(HOLD_DIR),hold,scripts/hold_classes.tcl,)

# Hold buffers with the stage that put each in, its path and the clock
# branches at both ends, at the fast corner
hold-trace: $(HOLD_DIR)/hold_trace.done

$(HOLD_DIR)/hold_trace.done: scripts/hold_trace.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(HOLD_DIR),hold_trace,scripts/hold_trace.tcl,)

# Cells by function, synthesized against routed
census: $(ECO_DIR)/eco.done
	$(BACK_PYTHON) scripts/cell_census.py build/ofu/synth/$(BACK_DESIGN).v \
	    $(ECO_DIR)/$(BACK_DESIGN).v --csv $(BACK_RESULTS)/census.csv

# ----------------------------------------------------------------------------
# Port slack by port group
# ----------------------------------------------------------------------------

PORTS_DIR     := $(BACK_RESULTS)/ports
PORT_RUNS     := $(foreach mode,func shift,$(foreach corner,$(BACK_CORNERS),$(mode).$(corner)))

.PHONY: port-slack
port-slack: $(PORTS_DIR)/port_slack.txt

$(PORTS_DIR)/%.done: scripts/port_slack.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(PORTS_DIR),$*,scripts/port_slack.tcl,PORT_MODE=$(word 1,$(subst ., ,$*)) PORT_CORNER=$(word 2,$(subst ., ,$*)))

$(PORTS_DIR)/port_slack.txt: $(foreach run,$(PORT_RUNS),$(PORTS_DIR)/$(run).done)
	cat $(foreach run,$(PORT_RUNS),$(PORTS_DIR)/port_slack_$(subst .,_,$(run)).txt) > $@

# ----------------------------------------------------------------------------
# Correlation checks
# ----------------------------------------------------------------------------

rc-correlation: $(ECO_DIR)/eco.done
	$(BACK_PYTHON) scripts/rc_correlation.py --tech $(BACK_TECH)/tech.tcl \
	    --rc $(BACK_TECH)/rc.tcl --def $(ECO_DIR)/$(BACK_DESIGN).def \
	    --work $(BACK_RESULTS)/rc_correlation

# Error of the layer RC estimate by net class, from the correlation's files
rc-classes: rc-correlation
	$(BACK_PYTHON) scripts/rc_classes.py --tech $(BACK_TECH)/tech.tcl \
	    --rc $(BACK_TECH)/rc.tcl --def $(ECO_DIR)/$(BACK_DESIGN).def \
	    --spef $(BACK_RESULTS)/rc_correlation/rcx.spef

# Functional-mode timing of the routed block, one session with every
# corner's SPEF
ROUTED_DIR    := $(BACK_RESULTS)/routed

.PHONY: routed-timing
routed-timing: $(ROUTED_DIR)/routed.done

$(ROUTED_DIR)/routed.done: scripts/routed_timing.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(ROUTED_DIR),routed,scripts/routed_timing.tcl,OFU_MODE=func)

# Gate enables, SRAM read capture and SRAM input hold on the routed block
.PHONY: sram-paths
sram-paths: $(ROUTED_DIR)/sram_paths.done

$(ROUTED_DIR)/sram_paths.done: scripts/sram_paths.tcl $(BACK_COMMON) $(ECO_DIR)/eco.done | back-check-tools
	$(call back_run,$(ROUTED_DIR),sram_paths,scripts/sram_paths.tcl,OFU_MODE=func)

# Spare counts and reach of the routed DEF; the check must also fail on a
# copy without one cluster
.PHONY: spare-reach
spare-reach: $(ECO_DIR)/eco.done
	tests/run_spare_reach.sh $(ECO_DIR)/$(BACK_DESIGN).def $(BACK_RESULTS)/checks/spare_reach $(BACK_TECH)/cells.lef

hold-floor: $(ECO_DIR)/eco.done | back-check-tools
	PNR="$(PNR)" OFU_TECH=$(abspath $(BACK_TECH)) OFU_SDC=$(abspath $(BACK_SDC)) OFU_EXTRACTOR="$(EXTRACTOR)" \
	    tests/run_hold_floor.sh $(abspath $(BACK_RESULTS)) $(abspath $(BACK_RESULTS))/checks/hold_floor

stage-margins: $(ROUTED_DIR)/routed.done
	$(BACK_PYTHON) scripts/stage_margins.py --results $(BACK_RESULTS) \
	    --settings $(OUTLINE_DIR)/margins.tcl --synthesis build/ofu/synth/paths.txt \
	    --routed $(ROUTED_DIR)/routed_timing.rpt
