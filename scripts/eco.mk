# ==========================================================================
# eco.mk : spare-cell patch of the routed block from changed RTL
# ==========================================================================

.PHONY: eco-synth eco-patch

# ==========================================================================
# Inputs
# ==========================================================================

# The changed RTL is listed in the order of the design description
ECO_RTL     ?= $(RTL_FILES)
ECO_DIR     ?= $(BUILD_ROOT)/eco
ECO_OLD     ?= $(BUILD_ROOT)/flow/final.v
ECO_DEF     ?= $(BUILD_ROOT)/flow/final.def
ECO_SPARES  ?= $(BUILD_ROOT)/flow/spares.tsv
ECO_VECTORS ?= 8192
ECO_SYNTH   ?= $(SYNTH_TOOL) tools/eco_synth.tcl

# ==========================================================================
# Synthesis
# ==========================================================================

# The reference netlist is synthesized as for sign-off and is what the
# patched netlist must match. The spare netlist uses the spare kinds alone
# and gives the cones that the patch builds.
eco-synth: $(ECO_DIR)/reference/hau.v $(ECO_DIR)/spare/hau.v

$(ECO_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/eco_synth.tcl,$(SYNTH_VERSION))

$(ECO_DIR)/reference/hau.v: $(ECO_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	$(SYNTH) $(WINDOW) $(@D) constraints/func.sdc $(SYNTH_THREADS) $(ECO_RTL) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO_DIR)/spare/hau.v: $(ECO_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	$(ECO_SYNTH) $(WINDOW) $(@D) constraints/func.sdc $(SYNTH_THREADS) $(ECO_RTL) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# ==========================================================================
# Patch
# ==========================================================================

eco-patch: $(ECO_DIR)/reference/hau.v $(ECO_DIR)/spare/hau.v
	scripts/eco_patch --old $(ECO_OLD) --def $(ECO_DEF) --spares $(ECO_SPARES) \
	    --new $(ECO_DIR)/spare/hau.v --reference $(ECO_DIR)/reference/hau.v \
	    --liberty $(EQUIV_LIBS) --vectors $(ECO_VECTORS) --out $(ECO_DIR) \
	    --patched $(ECO_DIR)/patched.v
