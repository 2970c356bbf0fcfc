# ==========================================================================
# patch.mk : metal-only change of a routed layout on its spare cells
# ==========================================================================

# The patch starts from the routed and filled database of a grade's flow and
# writes its layout, netlist and GDS into a folder of its own
ECO_FROM  ?= $(FLOW_BUILD)
ECO_BUILD ?= $(BUILD_ROOT)/eco
ECO_PATCH ?= $(ECO_BUILD)/patch.txt

# A grade of a changed design names the level whose layout it patches, so
# that the patch stage reads that level's settings (flow/levels)
ECO_LEVEL ?=

.PHONY: eco-apply

$(ECO_BUILD)/patch.sha256: FORCE flow/patch.tcl $(FLOW_COMMON) $(if $(ECO_LEVEL),$(wildcard flow/levels/$(ECO_LEVEL).tcl)) $(FLOW_SDC) $(ECO_PATCH) $(ECO_FROM)/final.sha256
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/patch.sha256
	@rm -f $@
	$(if $(ECO_LEVEL),GRADE=$(ECO_LEVEL) )ECO_START=$(ECO_FROM)/final.odb ECO_PATCH=$(ECO_PATCH) ECO_BUILD=$(ECO_BUILD) \
	/usr/bin/time -f "patch: %e s, %M kB" -o $(ECO_BUILD)/patch.time \
		$(LAYOUT) -log $(ECO_BUILD)/patch.log flow/patch.tcl > /dev/null
	@cat $(ECO_BUILD)/patch.time

$(ECO_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/klayout.lyt
	$(call def_to_gds,$(ECO_BUILD))

eco-apply: $(ECO_BUILD)/final.gds
