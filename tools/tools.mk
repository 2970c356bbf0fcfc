# ==========================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ==========================================================================

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

# Layout command
LAYOUT_THREADS ?= 8
LAYOUT         ?= $(LAYOUT_TOOL) -exit -no_splash -threads $(LAYOUT_THREADS)

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH_THREADS ?= 4
SYNTH         ?= $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION  = $(SYNTH_TOOL) --version

# ==========================================================================
# Simulation
# ==========================================================================

SIM ?= $(SIM_TOOL)

# RTL runs with probes bound in; scripts/load_counts fills in @TOP@ and @FILES@
SIM_RTL ?= $(SIM) sim --threads 1 --top @TOP@ -f @FILES@
export SIM_RTL

# ==========================================================================
# Equivalence
# ==========================================================================

empty :=
space := $(empty) $(empty)
comma := ,

EQUIV_THREADS ?= 4
EQUIV_VERSION  = $(EQUIV_TOOL) --version
EQUIV_JOB      = tools/eqcheck.yaml
EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                 $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                 $(EQUIV_LIB_DIR)/fakeram_256x128.lib \
                 $(EQUIV_LIB_DIR)/fakeram7_2048x39.lib

# Proof of $(EQUIV_NETLIST) against the RTL in $(EQUIV_WORK), which must be a real
# folder with the inputs one level below. A netlist with scan flops loses its
# scan outputs on both sides, and scan_en is held at 0. Values that the RTL
# leaves open are free only where the reference reports them.
define EQUIV
	@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
	@cp $(EQUIV_NETLIST) $(EQUIV_WORK)/in/hau.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_WORK)/in/stages
	@scan=$$(grep -c '^ *SDF' $(EQUIV_NETLIST) || true); \
	if [ "$$scan" -gt 0 ]; then \
	    perl -0pi -e 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+(\[16:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(EQUIV_WORK)/in/hau.v; \
	    ! grep -q 'output.*scan_out' $(EQUIV_WORK)/in/hau.v || { echo "scan_out is still an output of the netlist copy"; exit 1; }; \
	    removed="--remove-port scan_out"; constants="constants: {scan_en: 0}"; \
	fi; \
	$(SYNTH_TOOL) ref --top hau -G WINDOW=$(WINDOW) --threads $(EQUIV_THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $$removed \
	    --findings $(EQUIV_WORK)/in/reference.findings -o $(EQUIV_WORK)/in/reference.v \
	    $(RTL_FILES) > $(EQUIV_WORK)/reference.log 2>&1 || { cat $(EQUIV_WORK)/reference.log; exit 1; }; \
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_WORK)/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e 's|@LIBRARIES@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' \
	    -e "s|@CONSTANTS@|$$constants|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' $(EQUIV_JOB) > $(EQUIV_WORK)/job.yaml
	@cd $(EQUIV_WORK) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -3 run.log; exit $$status
endef
