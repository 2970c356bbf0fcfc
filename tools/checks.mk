# ==========================================================================
# checks.mk : simulator and layout commands of the own checks
# ==========================================================================

# Netlists run in four states from X, with the kit's cell models and no
# timing. scripts/gate_sim fills in @TOP@ and @FILES@.
SIM_GATES    ?= $(SIM) sim -nospecify --threads 1 --top @TOP@ -f @FILES@

# Each layout check reads one database on one thread
CHECK_LAYOUT ?= $(LAYOUT_TOOL) -exit -no_splash -threads 1

export SIM_GATES CHECK_LAYOUT
