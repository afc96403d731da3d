# ============================================================================
# tools.mk                   tool commands behind the make targets
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Place and route, batch: $(PNR) script.tcl
PNR      = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Pictures, which the router cannot draw: $(VIEWER) script.tcl
VIEWER   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# Routed parasitics, which the router extracts unlike sign-off (flow/extract.tcl)
EXTRACTOR = openroad -no_init -no_splash -exit -threads $(THREADS)

# Simulation: $(SIMULATOR) sim -f FILES.f --top TOP
SIMULATOR = poppy

TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null) $(shell laypnr -version 2>/dev/null) \
                $(shell eqcheck --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis: $(call run_synth,TECH_DIR,OUT_DIR,SDC,RTL)
# ----------------------------------------------------------------------------

# A constraint that synthesis cannot apply is only a warning there (SDC-002),
# so the run fails on it here.
run_synth = mkdir -p $(2) && gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
            || { tail -20 $(2)/synth.log; exit 1; }; \
            if grep 'SDC-002' $(2)/synth.log; then rm -f $(2)/ofu.v; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence: $(call run_equivalence,NETLIST,OUT_DIR,TECH_DIR,RTL)
# ----------------------------------------------------------------------------

run_equivalence = SYNTH_STAGES=$(SYNTH_DIR)/stages tools/eqcheck.sh $(1) $(2) $(3) $(4)
EQUIV_FILES = tools/eqcheck.sh tools/eqcheck_job.yaml

# ----------------------------------------------------------------------------
# Tools on PATH
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff tclsh python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
	@gatesyn --version; laypnr -version; poppy --version; eqcheck --version
