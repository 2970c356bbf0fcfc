# ==========================================================================
# flow.mk : layout stages from floorplan to the GDS
# ==========================================================================

FLOW_BUILD   ?= $(BUILD_ROOT)/flow
FLOW_SYNTH   ?= $(BUILD_ROOT)/synth/hau.v
FLOW_SDC     ?= constraints/func.sdc
export FLOW_BUILD FLOW_SYNTH FLOW_SDC

# Netlist and layout that later checks take from the flow
FLOW_NETLIST  = $(FLOW_BUILD)/placed.v
PLACED_DEF    = $(FLOW_BUILD)/placed.def

FLOW_STAGES  = floorplan macros pins pdn scan_swap slices
FLOW_LATE    = cts route eco
FLOW_COMMON  = flow/config.tcl flow/kit.tcl tools/layout_hooks.tcl $(GRADE_DESIGN) $(wildcard flow/levels/$(GRADE).tcl)
FLOW_CHECKS  = flow/placed_checks.tcl flow/clock_checks.tcl

.PHONY: $(addprefix flow-,$(FLOW_STAGES) $(FLOW_LATE)) flow-place flow-finish flow-gds flow-picture flow-clean
.PHONY: signoff

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage's stamp holds the hash of its scripts, settings and constraints and
# of the stamp of the stage before, and is rewritten only when that hash
# changes. A stage is redone when its stamp changes, never for a date alone.
define flow_stamp
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

$(FLOW_BUILD)/floorplan.sha256: FORCE flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SYNTH)
$(FLOW_BUILD)/macros.sha256:    FORCE flow/macros.tcl    $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.sha256
$(FLOW_BUILD)/pins.sha256:      FORCE flow/pins.tcl      $(FLOW_COMMON) $(FLOW_BUILD)/macros.sha256
$(FLOW_BUILD)/pdn.sha256:       FORCE flow/pdn.tcl       $(FLOW_COMMON) $(FLOW_BUILD)/pins.sha256
$(FLOW_BUILD)/scan_swap.sha256: FORCE flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn.sha256
$(FLOW_BUILD)/slices.sha256:    FORCE flow/slices.tcl    $(FLOW_COMMON) $(FLOW_BUILD)/scan_swap.sha256
$(FLOW_BUILD)/placed.sha256:    FORCE flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_CHECKS) $(FLOW_SDC) $(FLOW_BUILD)/slices.sha256
$(FLOW_BUILD)/cts.sha256:       FORCE flow/cts.tcl       $(FLOW_COMMON) $(FLOW_CHECKS) $(FLOW_SDC) $(FLOW_BUILD)/placed.sha256
$(FLOW_BUILD)/route.sha256:     FORCE flow/route.tcl     $(FLOW_COMMON) $(FLOW_CHECKS) $(FLOW_SDC) $(FLOW_BUILD)/cts.sha256
$(FLOW_BUILD)/eco.sha256:       FORCE flow/eco.tcl       $(FLOW_COMMON) $(FLOW_CHECKS) $(FLOW_SDC) $(FLOW_BUILD)/route.sha256
$(FLOW_BUILD)/final.sha256:     FORCE flow/finish.tcl    $(FLOW_COMMON) $(FLOW_CHECKS) $(FLOW_SDC) $(FLOW_BUILD)/eco.sha256

$(addprefix $(FLOW_BUILD)/,$(addsuffix .sha256,$(FLOW_STAGES) placed $(FLOW_LATE) final)):
	$(flow_stamp)

# ==========================================================================
# Stages
# ==========================================================================

# Each stage reads the database of the one before, so a run starts again
# from the first stage whose stamp changed
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sha256
$(FLOW_BUILD)/macros.odb:    $(FLOW_BUILD)/macros.sha256    | $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb:      $(FLOW_BUILD)/pins.sha256      | $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/pdn.odb:       $(FLOW_BUILD)/pdn.sha256       | $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/scan_swap.sha256 | $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/slices.odb:    $(FLOW_BUILD)/slices.sha256    | $(FLOW_BUILD)/scan_swap.odb
$(FLOW_BUILD)/cts.odb:       $(FLOW_BUILD)/cts.sha256       | $(FLOW_BUILD)/placed.odb
$(FLOW_BUILD)/route.odb:     $(FLOW_BUILD)/route.sha256     | $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/eco.odb:       $(FLOW_BUILD)/eco.sha256       | $(FLOW_BUILD)/route.odb

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES) $(FLOW_LATE))):
	@mkdir -p $(FLOW_BUILD)
	@rm -f $@
	/usr/bin/time -f "$(basename $(notdir $@)): %e s, %M kB" -o $(basename $@).time \
		$(LAYOUT) -log $(basename $@).log flow/$(basename $(notdir $@)).tcl > /dev/null
	@cat $(basename $@).time

$(addprefix flow-,$(FLOW_STAGES) $(FLOW_LATE)): flow-%: $(FLOW_BUILD)/%.odb

# Placement saves its database as placed
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.sha256 | $(FLOW_BUILD)/slices.odb
	@rm -f $@
	/usr/bin/time -f "placed: %e s, %M kB" -o $(FLOW_BUILD)/placed.time \
		$(LAYOUT) -log $(FLOW_BUILD)/placed.log flow/place.tcl > /dev/null
	@cat $(FLOW_BUILD)/placed.time

flow-place: $(FLOW_BUILD)/placed.odb

# The finish stage saves the final database, DEF, netlist, SDC and SPEF
FLOW_FINAL = $(addprefix $(FLOW_BUILD)/final.,odb def v sdc spef)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sha256 | $(FLOW_BUILD)/eco.odb
	@rm -f $(FLOW_FINAL)
	/usr/bin/time -f "final: %e s, %M kB" -o $(FLOW_BUILD)/final.time \
		$(LAYOUT) -log $(FLOW_BUILD)/final.log flow/finish.tcl > /dev/null
	@cat $(FLOW_BUILD)/final.time

flow-finish: $(FLOW_BUILD)/final.odb

# ==========================================================================
# GDS
# ==========================================================================

# KLayout reads the DEF with the LEFs named in its technology file, relative
# to the DEF's folder, and puts the kit's cell layouts in. The memories have
# no layout and stay empty cells.
FLOW_PLATFORM  = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS      = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
                 $(FLOW_PLATFORM)/lef/fakeram7_2048x39.lef
FLOW_CELL_GDS  = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
FLOW_EMPTY     = fakeram.*

$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(FLOW_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)

# The final DEF of a folder, streamed there with its own technology file
define def_to_gds
	@rm -f $(1)/final.gds
	cd $(1) && GDS_ALLOW_EMPTY='$(FLOW_EMPTY)' /usr/bin/time -f "gds: %e s, %M kB" -o gds.time \
		klayout -zz -rd design_name=hau -rd in_def=final.def -rd in_files="$(FLOW_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@! grep -q 'ERROR' $(1)/gds.log || { grep 'ERROR' $(1)/gds.log; rm -f $(1)/final.gds; exit 1; }
	@cat $(1)/gds.time
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.sha256 $(FLOW_BUILD)/klayout.lyt | $(FLOW_BUILD)/final.odb
	$(call def_to_gds,$(FLOW_BUILD))

flow-gds: $(FLOW_BUILD)/final.gds

# ==========================================================================
# Sign-off
# ==========================================================================

# From a clean checkout: synthesis, every layout stage, the GDS, then every
# check of the sign-off in both modes and the project's own checks.
# SIGNOFF_FLAGS=--release applies the release bars in the same run, since
# the derivative's whole sign-off needs half the machine's memory and two
# of them side by side were killed for it.
SIGNOFF_FLAGS ?=

signoff: $(FLOW_BUILD)/final.gds
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) --no-print-directory checks

# ==========================================================================
# Pictures and clean-up
# ==========================================================================

# The run records keep pictures of the placed design, with the gcells that
# global routing left in the reserve, and of the routed design
PICTURE_PREFIX = $(if $(filter hau,$(GRADE)),,$(GRADE)_)

flow-picture: $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/final.gds
	python3 scripts/pictures $(FLOW_BUILD)/placed.def runs/img/$(PICTURE_PREFIX)placed.png --slices $(FLOW_BUILD)/slices.tsv \
		--congestion $(FLOW_BUILD)/route_congestion.rpt --width 800
	python3 scripts/pictures $(FLOW_BUILD)/final.def runs/img/$(PICTURE_PREFIX)routed.png --gds $(FLOW_BUILD)/final.gds --width 800

flow-clean:
	rm -f $(addprefix $(FLOW_BUILD)/,*.odb *.def *.v *.log *.time *.rpt *.tsv *.gds *.spef *.sdc *.guide klayout.lyt)
