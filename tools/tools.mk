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
