# ==========================================================================
# flow.mk : layout stages from floorplan to placement
# ==========================================================================

FLOW_BUILD   ?= build/flow
FLOW_SYNTH   ?= build/synth/hau.v
FLOW_SDC     ?= constraints/func.sdc
export FLOW_BUILD FLOW_SYNTH FLOW_SDC

# Netlist and layout that later checks take from the flow
FLOW_NETLIST  = $(FLOW_BUILD)/placed.v
PLACED_DEF    = $(FLOW_BUILD)/placed.def

FLOW_STAGES  = floorplan macros pins pdn scan_swap slices
FLOW_COMMON  = flow/config.tcl flow/kit.tcl

.PHONY: $(addprefix flow-,$(FLOW_STAGES)) flow-place flow-picture flow-clean

# ==========================================================================
# Stages
# ==========================================================================

# Each stage reads the database of the one before, so a run starts again
# from the first stage whose script or input changed
$(FLOW_BUILD)/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SYNTH)
$(FLOW_BUILD)/macros.odb:    flow/macros.tcl    $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb:      flow/pins.tcl      $(FLOW_COMMON) $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/pdn.odb:       flow/pdn.tcl       $(FLOW_COMMON) $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/slices.odb:    flow/slices.tcl    $(FLOW_COMMON) $(FLOW_BUILD)/scan_swap.odb

$(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,$(FLOW_STAGES))):
	@mkdir -p $(FLOW_BUILD)
	@rm -f $@
	/usr/bin/time -f "$(basename $(notdir $@)): %e s, %M kB" -o $(basename $@).time \
		$(LAYOUT) -log $(basename $@).log flow/$(basename $(notdir $@)).tcl > /dev/null
	@cat $(basename $@).time

$(addprefix flow-,$(FLOW_STAGES)): flow-%: $(FLOW_BUILD)/%.odb

# Placement saves its database as placed
$(FLOW_BUILD)/placed.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/slices.odb $(FLOW_SDC)
	@rm -f $@
	/usr/bin/time -f "placed: %e s, %M kB" -o $(FLOW_BUILD)/placed.time \
		$(LAYOUT) -log $(FLOW_BUILD)/placed.log flow/place.tcl > /dev/null
	@cat $(FLOW_BUILD)/placed.time

flow-place: $(FLOW_BUILD)/placed.odb

# ==========================================================================
# Picture and clean-up
# ==========================================================================

# The run records keep the picture of the placed design
flow-picture: $(FLOW_BUILD)/placed.odb
	python3 scripts/pictures $(FLOW_BUILD)/placed.def runs/img/placed.png --slices $(FLOW_BUILD)/slices.tsv --width 800

flow-clean:
	rm -f $(addprefix $(FLOW_BUILD)/,*.odb *.def *.v *.log *.time *.rpt *.tsv)
