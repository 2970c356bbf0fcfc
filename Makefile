# ==========================================================================
# Makefile : synthesis, equivalence and sign-off runs of hau
# ==========================================================================

# ==========================================================================
# Speed grade
# ==========================================================================

# Each grade is a sign-off configuration with its own design description and
# build folder: hau is the 1.0 GHz block, hau_1200 the 1.2 GHz grade, and
# hau_5x5 the derivative at WINDOW = 5. The core clock's period comes from
# the grade's design description, and the constraints read it as
# CORE_PERIOD_PS.
GRADE        ?= hau
GRADE_CONFIG  = signoff/$(GRADE).toml
GRADE_DESIGN := $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' $(GRADE_CONFIG))
BUILD_ROOT   := build$(if $(filter hau,$(GRADE)),,/$(GRADE))
CORE_PERIOD_PS := $(shell python3 -c 'import json; print(round(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"] * 1000))')
export GRADE CORE_PERIOD_PS

include tools/tools.mk
-include flow/flow.mk
-include flow/patch.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/eco.mk
-include drill/drill.mk

.DEFAULT_GOAL := synth
.PHONY: synth equiv test early FORCE

# ==========================================================================
# Design
# ==========================================================================

# The level's design description sets the window for every tool: its RTL
# define, the synthesis parameter, the bench's cases and the flow's slices
WINDOW_DEFAULT := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)")).get("defines", {}).get("HAU_WINDOW", 3))')
WINDOW         ?= $(WINDOW_DEFAULT)
LEVEL_WINDOW   := $(WINDOW_DEFAULT)
export LEVEL_WINDOW
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# Trial windows build beside the default one
SYNTH_DIR := $(BUILD_ROOT)/synth$(if $(filter $(WINDOW_DEFAULT),$(WINDOW)),,/window$(WINDOW))
EQUIV_DIR := $(BUILD_ROOT)/equiv$(if $(filter $(WINDOW_DEFAULT),$(WINDOW)),,/window$(WINDOW))

# The flow names its own netlist and placed DEF. They belong to the default
# window, and until they exist the synthesized netlist stands in for both.
FLOW_NETLIST ?=
PLACED_DEF   ?=
FLOW_WINDOW   = $(filter $(WINDOW_DEFAULT),$(WINDOW))

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage's stamp holds the hash of its inputs and is rewritten only when that
# hash changes, so a stage is redone on new content and never on a new date
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); echo "WINDOW=$(WINDOW)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH_INPUTS = $(GRADE_DESIGN) $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synth.tcl

synth: $(SYNTH_DIR)/hau.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_DIR)/hau.v: $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@echo "synthesis of WINDOW=$(WINDOW) into $(SYNTH_DIR)"
	@start=$$(date +%s); \
	$(SYNTH) $(WINDOW) $(SYNTH_DIR) constraints/func.sdc $(SYNTH_THREADS) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "wall_seconds $$(( $$(date +%s) - start ))" > $(SYNTH_DIR)/time.txt
	@cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/time.txt

# ==========================================================================
# Equivalence
# ==========================================================================

# The last netlist is the flow's once it exists, else the synthesized one
EQUIV_NETLIST = $(firstword $(if $(FLOW_WINDOW),$(wildcard $(FLOW_NETLIST))) $(SYNTH_DIR)/hau.v)
EQUIV_STAGES  = $(SYNTH_DIR)/stages
EQUIV_WORK    = $(realpath build)/$(patsubst build/%,%,$(EQUIV_DIR))/work
EQUIV_INPUTS  = $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk

equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_VERSION); $(SYNTH_VERSION))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256 $(filter $(SYNTH_DIR)/hau.v,$(EQUIV_NETLIST))
	@rm -f $@
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL"
	$(EQUIV)
	@echo "$(EQUIV_NETLIST)" > $@

# ==========================================================================
# Sign-off
# ==========================================================================

SIGNOFF     ?= signoff
SIGNOFF_DIR  = $(BUILD_ROOT)/signoff

# A whole sign-off on all cores took over half the memory, so two grades
# signed off side by side ran out of it; each run takes this many cores
SIGNOFF_JOBS ?= 6

# Bench, design, coverage and mutant checks, as run on every landing
TEST_CHECKS  = lock,design,bench,coverage,mutants
TEST_THREADS = 4

test:
	$(SIGNOFF) run $(GRADE_CONFIG) --only $(TEST_CHECKS) -j $(TEST_THREADS) --out $(SIGNOFF_DIR)/test

# Constraints before routing, on the placed layout once there is one
EARLY_INPUT = $(firstword $(if $(FLOW_WINDOW),$(wildcard $(PLACED_DEF))) $(SYNTH_DIR)/hau.v)

early: $(filter $(SYNTH_DIR)/hau.v,$(EARLY_INPUT))
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(EARLY_INPUT) --out $(SIGNOFF_DIR)/early
