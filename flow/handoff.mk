# ==========================================================================
# handoff.mk : hand-off views of the routed block and their read-back
# ==========================================================================

HANDOFF        = $(BUILD_ROOT)/handoff
HANDOFF_MODES  = func shift
HANDOFF_VIEWS  = $(addprefix $(HANDOFF)/hau,.gds .lef _ss.lib _ff.lib .v _placed.v .spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/hau_$(mode).sdc)

# Open tools read the views back, as the receiver's integration would
HANDOFF_TIMER  ?= sta -no_splash -exit
HANDOFF_READER ?= openroad -no_splash -exit -threads 1
HANDOFF_PYTHON ?= $(PYTHON_EXE)
export HANDOFF_TIMER HANDOFF_READER HANDOFF_PYTHON

.PHONY: handoff handoff-check handoff-faults

# ==========================================================================
# Layout and netlists
# ==========================================================================

# The GDS holds the kit's cell layouts. The kit has no layout of the
# memories, so they stay empty cells of their own names.
$(HANDOFF)/hau.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Routed netlist, and the scan-stitched netlist of placement
$(HANDOFF)/hau.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

$(HANDOFF)/hau_placed.v: $(FLOW_BUILD)/placed.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/placed.v $@

# The kit's one set of extraction rules serves every corner
$(HANDOFF)/hau.spef: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.spef $@

# ==========================================================================
# Abstract, timing and constraints
# ==========================================================================

# Each view takes a session of its own, one corner or mode to a session
HANDOFF_SESSION = FLOW_HANDOFF=$(HANDOFF) $(LAYOUT) -log $(FLOW_BUILD)/view_$(1).log flow/views.tcl > /dev/null

$(HANDOFF)/hau.lef: flow/views.tcl $(FLOW_COMMON) $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	FLOW_VIEW=lef $(call HANDOFF_SESSION,lef)

$(HANDOFF)/hau_%.lib: flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	FLOW_VIEW=$* $(call HANDOFF_SESSION,$*)

$(HANDOFF)/hau_%.sdc: flow/views.tcl $(FLOW_COMMON) constraints/%.sdc $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	FLOW_VIEW=sdc FLOW_MODE=$* $(call HANDOFF_SESSION,sdc_$*)

handoff: $(HANDOFF_VIEWS)

# ==========================================================================
# Read-back
# ==========================================================================

HANDOFF_CHECK = $(BUILD_ROOT)/checks/handoff

# The chain lengths come from the placement's chain report
handoff-check: $(HANDOFF_VIEWS)
	HANDOFF_CHAINS=$(FLOW_BUILD)/placed.log scripts/handoff_check $(HANDOFF) $(HANDOFF_CHECK)

# Each read-back once on a spoiled view, where it must fail
handoff-faults: $(HANDOFF_VIEWS)
	HANDOFF_CHAINS=$(FLOW_BUILD)/placed.log tests/faults/handoff $(HANDOFF) $(HANDOFF_CHECK)_faults
